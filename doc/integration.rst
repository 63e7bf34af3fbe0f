Integration notes
=================

``llr_top`` is delivered as one hardened block for each four-port group. It
contains four placed copies of the hardened ``llr_port`` partition
(``u_port0`` to ``u_port3``), so the chip sees only ``llr_top``. The block faces
its four PHYs on the south edge, the switch core on the north edge and the
AHB-Lite fabric on the west edge. Pins, protocols and registers are given in the
Interface document.

Views
-----

``make handoff`` writes every view into ``build/handoff/llr_port`` and
``build/handoff/llr_top`` from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - ``llr_port``
     - ``llr_top``
   * - GDS
     - ``llr_port.gds``, final layout, M1 to M6
     - ``llr_top.gds``, final layout with the partitions merged, M1 to M7
   * - LEF
     - ``llr_port.lef``, the abstract that the top is placed with
     - ``llr_top.lef``, abstract for the chip
   * - Liberty
     - ``llr_port_MODE_CORNER.lib`` for each mode and for ss, tt and ff, used by the top
     - ``llr_top_MODE_CORNER.lib`` for each mode and for ss, tt and ff
   * - netlist
     - ``llr_port.v``, with scan
     - ``llr_top.v``, with scan, instantiating ``llr_port``
   * - SPEF
     - ``llr_port.spef``, extracted once with the kit's single set of rules
     - ``llr_top.spef``, the top's own nets
   * - SDC
     - ``llr_port_MODE.sdc`` for func_full, func_half and scan_shift, written as
       read on the routed block, from ``sdc/llr_port_MODE.sdc``
     - ``llr_top_MODE.sdc``, likewise from ``sdc/llr_top_MODE.sdc``
   * - pin order
     - ``pin_order_pcs.csv`` and ``pin_order_core.csv``
     - ``pin_order_pcs.csv`` and ``pin_order_switch_core.csv``

A pin order file lists each pin with its edge, its offset along that edge in
um and its layer, in order along the edge. The floorplan scripts write them.

Each Liberty view is written in a session with one corner loaded, from an SDC
without ``set_driving_cell``. With several corners loaded the fast view would
take the slow clock-to-output and hide hold misses, and a driving cell would add
its delay to every arc. The slow corner is SS at 0.63 V and 100 C.

Every view that includes the SRAM macros rests on their typical-only models
with a 10% derate, so its timing and power figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - pin
     - source
     - frequency
     - requirement
   * - ``clk_core``
     - chip core PLL
     - 1.125 GHz
     - insertion inside the block is 595 ps from the pin, so the chip tree must deliver the pin early by that amount against the switch core's registers
   * - ``clk_pfN``
     - PHY N
     - 781.25 MHz
     - 50% duty, asynchronous to everything else
   * - ``clk_phN``
     - PHY N
     - 390.625 MHz
     - 50% duty, 1:2 synchronous to ``clk_pfN``
   * - ``hclk``
     - fabric
     - 250 MHz
     - asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift only

The 50% duty of the PHY clocks is needed for the rate mux to keep every output
pulse at 640 ps or longer. Port clock insertion is 420 ps from the pin through
both muxes. The switch-core and AHB-Lite budgets count from the mean clock
arrival at the block's registers, so the chip must close its side of each path
against that arrival (Specification, "Budgets").

Switch core and PHY
-------------------

- Every ``swN_*`` pin has 440 ps of the core cycle on the switch core's side,
  and every ``pcsN_*`` pin 500 ps at 200G and 1,000 ps at 100G on the PCS side.
- The switch core starts a frame of class ``c`` only when it sampled
  ``swN_tx_tc_ready[c]`` high in the previous cycle (Interface, "Credits").
- The switch core holds ``swN_rx_ready`` low only within the limit given in the
  Interface document ("Where requests meet"). Longer stalls cost replays.
- The PHY changes rate only through the ``pcsN_rate_req`` and ``pcsN_rate_ack``
  handshake (Interface, "Rate change").

Resets
------

Each reset may start and end at any time, alone or together. The minimum
lengths are given in the Interface document ("Clocks and resets"). The clocks
that a reset must clear must run for the whole of it.

- ``rst_core_n`` is the chip's core reset. It restarts every port's link.
- ``rst_portN_n`` is driven low by PHY N when its link goes down. It restarts
  only port N, and the partner block then discards and counts its outstanding
  frames.
- ``rst_ahb_n`` is the fabric reset. It keeps the configuration.

``scan_mode`` must be held at 0 in functional operation, because it bypasses
every reset synchronizer. ``pcsN_rate_half`` must be valid and stable before
``rst_portN_n`` or ``rst_core_n`` rises, because the rate after reset follows
its level.

Scan
----

The top has chains 0 to 39 on ``scan_inK`` and ``scan_outK``. Chains 0 to 7 are
the top's own, and chains ``8p+8`` to ``8p+15`` are those of partition ``p``.
``scan_mode`` and ``scan_en`` serve every chain.

- Each chain has at most 1,600 flops and stays inside one clock tree of one
  level.
- Only shift is timed (``scan_shift``, ``scan_clk`` at 100 MHz). Capture is not
  signed off.
- ASAP7 scan flops have only an inverting output, so a chain inverts once per
  flop. The pattern tool must take each chain's polarity from the netlist.
- Reset synchronizers and the rate mux flops are not in any chain.

The chain lengths and orders are written by the scan stage of each level. They
are not delivered yet.

Pin orders
----------

The pins of both levels are placed by the floorplan scripts
(``flow/port_floorplan.tcl`` and ``flow/top_floorplan.tcl``), by interface and
edge. The PCS and switch-core pin orders (edge, order, layer and position) will
be written with each level's floorplan reports under ``build/llr_port/reports/``
and ``build/llr_top/reports/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge of ``llr_top``
     - pins
   * - south
     - ``pcsN_*``, ``clk_pfN``, ``clk_phN`` and ``rst_portN_n``, each group directly below partition N's own pins
   * - north
     - ``swN_*``, above port column N
   * - west
     - ``ahb_*``, ``hclk``, ``rst_ahb_n`` and ``scan_clk``

The PHYs should be placed so that each port's PCS pins face their own
partition, because the top gives those paths only a few microns of wire.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Inside each
partition the grid has M1 and M2 rails and M5 and M6 straps, with the supply
pins on M6. The top adds M5 straps over the macros' M4 supply pins and M7 straps
that cross the partitions' M6 pins. The chip grid must connect to the top's M7
straps from M8. Those connections are the block's feed points.

The static drop limit is 3% per rail from the feed points to the cells, with 1%
inside a partition and 2% at the top. The top's figure depends on where the
chip feeds it, so the chip must give the feed-point positions (layer, x and y
on the M7 straps) for the sign-off drop analysis. The drop in the chip grid
above the block is not included.

The process monitor of the group is placed in the 12 x 12 um keep-out in the
north band of ``llr_top``, centred above the gap between banks 0 and 1. The
block places no cells there and routes only on M5 and above over it.

Not yet delivered
-----------------

Routing, GDS, SPEF and sign-off of both levels are later stages, so none of
these views exists yet. The Liberty and LEF of ``llr_top``, the pin-order
reports, the scan chain reports and the feed-point positions are not written
yet either. The timing and power figures in the Specification are estimates
until the routed views exist.
