Integration notes
=================

``llr_top`` is delivered as one hardened block for each four-port group. It
contains four placed copies of the hardened ``llr_port`` partition
(``u_port0`` to ``u_port3``), so the chip instantiates only ``llr_top``. The
block faces its four PHYs on the south edge, the switch core on the north edge
and the AHB-Lite fabric on the west edge. Pins, protocols and registers are
given in the Interface document, and this note covers what the chip floorplan,
clock tree, power grid and test need from it.

The block is not signed off. The top is routed to GDS as run top-route-7,
rebuilt from synthesis with the partition of run port-route-6 after its ECO,
and its sign-off, run to its end, reads ``SIGNOFF FAIL`` (24 checks pass).
The top's ECO on top-route-7 (run top-eco-8, the route of run top-eco-6 with
post-route fixes and Vt swaps) is its best database: its sign-off, run to its
end, reads ``SIGNOFF FAIL`` (not signed off; 24 checks pass) only because the
routing check's pending row had nothing left under it, with no router
marker; every miss stands in the pending file: setup -26.3 ps at SS on the
credit inputs and hold -5.2 ps at FF, 16 pins over the slew limit at SS,
and port registers and clock-pin slew over their limits. The hand-off views
come from run top-eco-8 (run handoff-6). These runs are of the RTL before
its repairs for functional defects (the README's status), and still have
those defects; the present RTL's top has no ECO that ran to its end. Every
figure names the run that made it, and figures that no later run has
measured keep the name of their older run.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - outline (um)
     - routing and supply layers
     - signal pins
   * - ``llr_top``
     - 352.944 x 424.710 (run top-route-6, 352.944 x 407.430 in top-route-2), origin at the lower left
     - M1 to M7, supply pins on M7
     - 4,673, on M4 (west edge) and M5 (north and south edges)
   * - ``llr_port``
     - 79.92 x 170.91 (run port-route-6), placed R0 at x = 4.32, 92.448, 180.576 and 268.704 um, y = 8.64 um (run top-route-6, 79.92 x 153.9 at y = 4.32 um in top-route-2)
     - M1 to M6, supply pins on M6
     - 1,285, on M5

The partitions stand in a row along the south edge with 8.21 um channels
between them and 8.64 um above the die edge (run top-route-6). The lower
4.32 um of that holds the PCS port buffers below each partition. The chip must
keep its own routing out of the block's area on M1 to M7, because the abstract
blocks every layer that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - level
     - edge
     - pins
   * - ``llr_top``
     - south
     - ``pcsN_*``, ``clk_pfN``, ``clk_phN`` and ``rst_portN_n``, each group directly below partition N's own pins
   * - ``llr_top``
     - north
     - ``swN_*`` above port column N, ``clk_core``, ``rst_core_n``, and ``scan_inK`` and ``scan_outK`` of the partitions' chains (K = 8 to 39)
   * - ``llr_top``
     - west
     - ``ahb_*``, ``hclk``, ``rst_ahb_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, and ``scan_inK`` and ``scan_outK`` of the top's own chains (K = 0 to 7)
   * - ``llr_port``
     - south
     - ``pcs_tx_*`` in the west half and ``pcs_rx_*`` in the east half, with ``clk_pf``, ``clk_ph`` and ``rst_port_n`` between them
   * - ``llr_port``
     - north
     - ``core_*`` in the same halves, link-sync signals in the middle, ``clk_core`` and ``rst_core_n``

The PHYs should be placed so that each port's PCS pins face their own
partition, because the top gives those paths only the few microns of wire
between its edge and the partition.

The pin orders list each pin with its edge, its offset along that edge in um
and its layer, sorted along the edge:

- ``llr_top``: ``pin_order_pcs.csv`` (PCS, port clocks and port resets) and
  ``pin_order_switch_core.csv`` (``sw*``).
- ``llr_port``: ``pin_order_pcs.csv`` and ``pin_order_core.csv``.

They are written by the floorplan stage of each level. Both ECO stages keep
every pin, and the hand-off check compares each order with the abstract.

Keep-out
--------

The group's process monitor is placed in a 12 x 12 um keep-out in the north
band of ``llr_top``, at x = 84.281 to 96.281 um and y = 362.160 to
374.160 um in the floorplan of run top-route-6. That is above the gap between
banks 0 and 1, 6 um above the macro row. The block places no cells there and keeps its routing off M1 to M4
over it, so those layers are left to the monitor and its wiring. M5 to M7
carry the block's own signal wires and supply straps across it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - pin
     - source
     - period
     - requirement
   * - ``clk_core``
     - chip core PLL
     - 888.889 ps
     - main clock of both levels
   * - ``clk_pfN``
     - PHY N
     - 1,280 ps
     - 50% duty, asynchronous to every other clock
   * - ``clk_phN``
     - PHY N
     - 2,560 ps
     - 50% duty, rising edges on those of ``clk_pfN``
   * - ``hclk``
     - fabric
     - 4,000 ps
     - asynchronous
   * - ``scan_clk``
     - tester
     - 10,000 ps
     - scan shift only, held low otherwise

The 50% duty of the PHY clocks is needed for the rate mux to keep every output
pulse at 640 ps or longer. In ``func_full`` every rate mux selects
``clk_pfN``, and in ``func_half`` every one selects ``clk_phN``. The two modes
together cover any mix of port rates, because the ports are asynchronous to
each other.

Insertion is the latest arrival at a register clock pin from the block's clock
pin, and skew the spread of those arrivals. The figures below come from flat
timing of both routed netlists with their extracted SPEF (``make flat``), which
counts the partitions' registers as well. Run top-route-6 records only the
``clk_core`` figures at SS, so the other rows keep those of run top-route-2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 20 20 22

   * - clock
     - mode
     - corner
     - insertion / skew, target (ps)
     - top-route-2 (ps)
     - top-route-6 (ps)
   * - ``clk_core``
     - both functional
     - SS
     - 595 / 100
     - 704.7 / 223.8 (missed)
     - 600.4 / 178.0 (missed)
   * - ``clk_core``
     - both functional
     - TT
     -
     - 580.2 / 200.3
     - not recorded
   * - ``clk_core``
     - both functional
     - FF
     -
     - 513.2 / 191.5
     - not recorded
   * - ``clk_pfN``
     - ``func_full``
     - SS
     - 420 / 80
     - 365.6 / 43.5
     - not recorded
   * - ``clk_pfN``
     - ``func_full``
     - TT
     -
     - 279.0 / 39.2
     - not recorded
   * - ``clk_pfN``
     - ``func_full``
     - FF
     -
     - 233.9 / 37.9
     - not recorded
   * - ``clk_phN``
     - ``func_half``
     - SS
     - 420 / 80
     - 365.4 / 43.5
     - not recorded
   * - ``clk_phN``
     - ``func_half``
     - TT
     -
     - 278.7 / 39.2
     - not recorded
   * - ``clk_phN``
     - ``func_half``
     - FF
     -
     - 233.3 / 37.9
     - not recorded
   * - ``hclk``
     - both functional
     - SS / TT / FF
     -
     - 172.7 / 8.8, 126.1 / 2.7, 104.3 / 4.3
     - not recorded
   * - ``scan_clk``
     - ``scan_shift``
     - SS / TT / FF
     -
     - 1,091.2 / 871.6, 896.3 / 735.7, 779.3 / 650.6
     - not recorded

In top-route-6 the partitions' registers reach ``clk_core`` 422.4 to
524.8 ps after the pin at SS and the top's own registers 495.1 to 600.4 ps, so
the partitions' registers lie about 70 ps ahead of the top's (means of 472 and
543 ps). The port-path registers are 86.1 ps from the mean against a limit
of 40 ps. The 12 SRAM clock pins are on the ``clk_core`` tree too, 577.6 to
765.6 ps after the pin at SS (top-route-2). Their views are typical only, so
those figures are estimates. In ``scan_shift`` every tree is driven from
``scan_clk`` through the test muxes. Flat shift setup was met there with
20.5 ps to spare (top-route-2). Flat shift hold misses by 15.8 ps at SS and
32.9 ps at FF on 8 endpoints (top-route-6, listed under open items).

Interface budgets
-----------------

Every budget below is an input or output delay that the block's sign-off
takes, and the chip must close its own side of each path within it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - pins
     - budget
     - counted from
     - reference
   * - ``pcsN_*``, ``func_full``
     - 500 ps
     - the port clock at the block's ``clk_pfN`` pin
     - 0 ps (the pin itself)
   * - ``pcsN_*``, ``func_half``
     - 1,000 ps
     - the port clock at the block's ``clk_phN`` pin
     - 0 ps (the pin itself)
   * - ``swN_*``
     - 440 ps
     - the mean ``clk_core`` arrival at the top's own registers
     - about 543 ps after the ``clk_core`` pin at SS (flat, top-route-6), 554.9 / 440.6 / 380.4 ps at SS / TT / FF in top-route-2
   * - ``ahb_*``
     - 1.8 ns
     - the mean ``hclk`` arrival at the top's own registers
     - 168.4 / 125.0 / 102.2 ps after the ``hclk`` pin at SS / TT / FF (top-route-2)

The PHY launches and captures on the port clock as it arrives at our pin, so
the PCS budgets need no insertion figure. The switch core's budget counts from
the mean arrival inside the block. The chip tree must therefore deliver the
block's ``clk_core`` pin early, against the switch core's registers, by the
reference figure of the corner (about 543 ps at SS in top-route-6), and
``hclk`` likewise by 168.4 ps (top-route-2). A tree that delivers the pin later
eats into the 440 ps and 1.8 ns on the chip's side.

Inside the block the partitions' registers are clocked 422.4 to 524.8 ps
(mean 472 ps, SS) after the top's ``clk_core`` pin, and their port registers
about 352 ps (mean, SS) after the ``clk_pfN`` pin (flat, top-route-6). The
partition counts its core-side budgets from its mean ``clk_core`` arrival
(Specification, "Top to partition") and its PCS budgets from its port clock
pin. The hand-off check below holds the top's timing at every partition pin to
those budgets. The partition's registered core-side inputs (``core_tx_valid``,
the beat fields and ``core_rx_ready``) also carry a 25 ps minimum input delay
from the mean ``clk_core`` arrival, which the top's hold check against the
partition view must meet. The credit inputs have 0 ps. On the placed top the
smallest margin is 40.5 ps at FF (run core-input-min-1).

Resets
------

Every reset is active low, asserts asynchronously and is released through a
reset synchronizer in each domain that it clears. Any reset can start and end
at any time, alone or together. The clocks listed for a reset must run for the
whole of its minimum length (Interface, "Clocks and resets").

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - pin
     - clears
     - minimum length
   * - ``rst_core_n``
     - the top and every partition's core side except the restart tag, and with the replay buffer lost, every port's link
     - 8 ``clk_core`` cycles and 8 cycles of every running port clock
   * - ``rst_portN_n``
     - port N's link state (PHY link down). The core side flushes that port's FIFOs, frame table and region
     - 8 cycles of port N's clock and 8 ``clk_core`` cycles
   * - ``rst_ahb_n``
     - the AHB-Lite interface and its handshake. Configuration is kept
     - 8 ``hclk`` cycles and 8 ``clk_core`` cycles

While any logic behind a port is in reset, that port's ready outputs are low.
The AHB-Lite slave's bus side is cleared by ``rst_ahb_n`` alone, so during
``rst_core_n`` it takes an address phase and holds the data phase with
``ahb_hreadyout`` low until the core domain is out of reset.
``scan_mode`` must be held at 0 in functional operation, because it bypasses
every reset synchronizer. ``pcsN_rate_half`` must be valid and stable at least
10 ns before ``rst_portN_n`` or ``rst_core_n`` rises, because the rate after
reset follows its level. At power-up ``rst_core_n`` and every ``rst_portN_n``
must be asserted for at least their minimum lengths.

Rate change with the PHY
------------------------

The PHY changes rate only through the ``pcsN_rate_req`` and ``pcsN_rate_ack``
handshake (Interface, "Rate change"):

1. The PHY raises ``pcsN_rate_req`` with ``pcsN_rate_half`` set to the new
   rate and keeps both clocks running.
2. The block stops admission at the next frame boundary, waits until its
   transmit path is empty, switches the port's rate mux and raises
   ``pcsN_rate_ack``.
3. The PHY then presents its interface on the new clock and lowers
   ``pcsN_rate_req``. The block lowers ``pcsN_rate_ack``.

Both clocks of the port must run from step 1 until ``pcsN_rate_ack`` rises,
because the mux needs the old clock to end its pulse and the new one to start.
Frames lost on the link during the switch are recovered by replay. The block
resumes new frames within 64 core cycles of its window draining (at most 26 in
the partition's sign-off bench, run port-route-6).

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``).

.. list-table::
   :header-rows: 1
   :widths: 14 42 14 30

   * - level
     - grid
     - static drop limit
     - measured
   * - ``llr_port``
     - M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um pitch, supply pins on the M6 straps
     - 1%
     - 0.28% on ``VDD`` and 0.27% on ``VSS`` (port-route-6)
   * - ``llr_top``
     - the same rails and M5 and M6 straps, M7 straps (0.544 um) at a 10.8 um pitch that cross the partitions' M6 pins, M5 straps over the SRAMs' M4 supply pins, supply pins on the M7 straps
     - 2%
     - 1.22% on ``VDD`` and 1.28% on ``VSS`` (top-route-7), 1.35% and 1.34% in top-route-6, 2.976% in top-route-2

The limit is 3% per rail from the chip's feed points to the cells, and the
drops of the levels add, so it is shared as 1% inside a partition and 2% at the
top. The drop in the chip's grid above M7 is not part of either share. Our
figures assume that the chip feeds the block from M8 straps that cross every
M7 strap once every 21.6 um (``signoff/llr_top.sources.toml``). The chip must
give its real feed points to repeat the analysis. The figures take 6 mW for
each 256x256 and 2 mW for each 256x32 SRAM, so they are estimates.

The drop check of the top-route-6 sign-off did not run, because one committed
``VDD`` feed point lay on no wire of the present grid. The feed points were
then written again from the grid (``make power-sources``), and the
top-route-7 sign-off reads the figures above from them. Power on the sign-off
workload was 16.1 mW for one partition (port-route-6), and 215.7 mW for the
top with its partitions (top-route-7, recorded in ``runs/signoff.csv``).

Scan
----

The top has chains 0 to 42 on ``scan_inK`` and ``scan_outK``. Chains 0 to 10 are
the top's own, and chains ``8p+11`` to ``8p+18`` are those of partition ``p``.
``scan_mode`` and ``scan_en`` serve every chain, and ``scan_clk`` clocks all of
them through the test mux at each clock root.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - chains
     - level
     - clock tree
     - flops
   * - 0 to 9
     - ``llr_top``
     - ``clk_core``
     - 1,467 to 1,468 each (top-route-7)
   * - 10
     - ``llr_top``
     - ``hclk``
     - 54 (top-route-7)
   * - ``8p+11`` to ``8p+13``
     - partition ``p``
     - ``clk_core``
     - 1,335 to 1,336 each (port-route-6)
   * - ``8p+14`` to ``8p+18``
     - partition ``p``
     - port clock
     - 1,311 to 1,312 each (port-route-6)

- Each chain stays inside one clock tree of one level. The limit is 1,600
  flops. Up to top-route-6 the top had seven ``clk_core`` chains of 2,104
  flops, and top-route-7 has ten.
- Only shift is timed (``scan_shift``, ``scan_clk`` at 100 MHz). Capture is
  not signed off.
- ASAP7 scan flops have only an inverting output, so a chain inverts once per
  flop. The pattern tool must take each chain's polarity from the netlist.
- Reset synchronizers and the rate-mux flops are in no chain.
- Every chain of both routed netlists passes a flush simulation: 8 of 8 in
  1,392 shift cycles on the partition (port-route-6) and 43 of 43 in 1,524
  shift cycles on the top (top-route-7).

The chain orders are written by each level's scan stage
(``build/llr_top/reports/2_scan.rpt`` and its partition twin) and are not yet
part of the hand-off.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``, 32-bit accesses only, and
never answers with an error. The register map, reset values and access times
are in the Interface document ("Registers").

Views and the hand-off check
----------------------------

``make handoff`` writes every view into ``build/handoff/llr_port`` and
``build/handoff/llr_top`` from the databases after both ECOs
(``build/llr_port_eco`` and ``build/llr_top_eco``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``llr_port``
     - ``llr_top``
   * - GDS
     - ``llr_port.gds``
     - ``llr_top.gds``, with the partitions merged
   * - LEF
     - ``llr_port.lef``, the abstract that the top is placed and timed with
     - ``llr_top.lef``
   * - Liberty
     - ``llr_port_MODE_CORNER.lib`` for ``func_full``, ``func_half`` and ``scan_shift`` at ss, tt and ff
     - ``llr_top_MODE_CORNER.lib``, likewise
   * - netlist
     - ``llr_port.v``, with scan
     - ``llr_top.v``, with scan, instantiating ``llr_port``
   * - SPEF
     - ``llr_port_CORNER.spef``
     - ``llr_top_CORNER.spef``, the top's own nets
   * - SDC
     - ``llr_port_MODE.sdc``
     - ``llr_top_MODE.sdc``
   * - pin order
     - ``pin_order_pcs.csv``, ``pin_order_core.csv``
     - ``pin_order_pcs.csv``, ``pin_order_switch_core.csv``

- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
- Each Liberty view is written in a session with one corner loaded, from the
  level's SDC with ``set_driving_cell`` left out. With several corners loaded
  the fast view takes the slow clock-to-output, and a driving cell on the
  clock pin adds its delay to every arc.
- The SDC of a mode is written as the timer read it on the routed level, with
  the port delays resolved against its clock tree.
- Every view that includes the SRAMs rests on their typical-only models with a
  10% derate, so its timing and power are estimates.

``make handoff-check`` reads the views as integration would:

- The top's netlist is linked in OpenROAD with both abstracts and the Liberty
  views of one mode and corner, for each of the nine, and timed with the
  hand-off SPEF and SDC.
- The partition's own netlist, SPEF and SDC give its mean register clock
  arrivals in both functional modes at SS and FF.
- ``scripts/check_handoff.py`` then checks that each abstract has its supply
  pins and blocks every layer of its level, that every Liberty view, the
  netlist and the pin orders agree with the abstract, and that every partition
  pin in the top's netlist is connected.
- It also holds the top's timing at each partition pin to that pin's budget in
  the partition's own run (``signoff/llr_port.toml``), setup at SS and hold
  at FF, each counted from the partition's mean clock arrival as the top
  delivers it.
  Rate, reset and scan pins are left out, because they are asynchronous or
  static in the functional modes.

In run handoff-6 the views were written from the partition after its ECO
(port-route-6) and from the top after its ECO (top-eco-8). The abstracts, the
18 Liberty views, both netlists and the pin orders agree. The budget
comparison fails, as the row ``llr_handoff_budgets`` below gives: 3,344 beat
pins arrive up to 712.3 ps after the partition's mean against 500 ps, and 104
pins change less than 25 ps after it at FF. Timed from the views, the top
reads -26.3 ps of setup at SS in both functional modes, as its sign-off does,
-18.1 ps of hold at FF (sign-off: -5.2 ps, on the same endpoint, whose input
reference the views' SDC puts 12.6 ps earlier; not traced) and +36.4 ps of
shift hold at FF.
The hand-off SDC of
each mode ends with the OpenSTA variables that the mode's own SDC sets,
which ``write_sdc`` does not carry: in ``scan_shift``,
``set ::sta_cond_default_arcs_enabled 0``, which keeps the scan flops'
unconditional default D checks untimed while ``scan_en`` is held at 1. An
integrator timing shift with another tool must give it the same meaning.
Without it the views of run handoff-3 read -170.8 ps of shift hold.

Open items
----------

Integration inherits these misses, each listed in ``signoff/pending`` under
the row given here with its figure and cause. The ``llr_top`` rows come from
the sign-off of run top-route-7, run to its end, and the ``llr_top_eco`` rows
from the sign-off of the ECO on top-route-7 (top-eco-8), run to its end.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - pending row
     - figure
     - run
   * - ``llr_port:slack:setup/*``
     - -0.45 ps at SS on one ``clk_pf`` endpoint (``u_tx_link.out_data_frame``) of the partition before its ECO, mended by the ECO's one Vt swap (``u_tx_link.cell_3714`` to SLVT)
     - port-route-6
   * - ``llr_top:levels:*``
     - the partition's own run (``llr_port_eco``, port-route-6) is ``SIGNOFF OPEN`` on its throughput goal, so the top cannot pass
     - top-route-6
   * - ``llr_top_clock_tree``
     - ``clk_core`` flat at SS on the ECO: skew 127.6 ps against 100 ps, insertion 637.2 ps against 595 ps, port-path registers 51.7 ps from the mean against 40 ps (top-route-7: 123.4, 623.4 and 62.2 ps)
     - flat-4
   * - ``llr_top_flat_timing``
     - on the ECO: ``func_full`` setup -65.0 ps at SS on 399 endpoints (switch-core credit inputs into the partition's credit counter), hold -7.8 ps at FF on 2, ``scan_shift`` hold -23.8 ps at FF on 9 (``pcsN_rate_req`` and ``pcsN_rate_half``) and -27.9 ps on ``rst_core_n`` into ``u_core_reset``, the port clocks -0.8 to -1.6 ps at SS, and the ``rst_core_n`` bound -46.1 ps on 10 (top-route-7: setup -213.9 ps on 3,226)
     - flat-4
   * - ``llr_handoff_budgets``
     - the views agree, but 3,344 beat pins (``core_tx_data``) arrive up to 712.3 ps after the partition's mean against 500 ps at SS, and 104 pins (``core_tx_len``, ``core_tx_seq``, ``core_tx_data``) change less than 25 ps after it at FF (worst 8.0 ps). Shift hold from the views is met
     - handoff-6
   * - ``llr_top:slack:setup/*``
     - -77.1 ps at SS in ``func_full`` and ``func_half``, 197 endpoints, TNS -3,120 ps, on the write bus to a far bank's access stage and on the switch-core credit inputs into the partitions' ``core_rx_credit`` pins (-58.1 ps). TT and FF are met
     - top-route-7
   * - ``llr_top:slack:hold/*``
     - -16.8 ps at TT on 4 endpoints, -16.2 ps at SS on 3 and -10.2 ps at FF on 22, in ``func_full`` and ``func_half``, worst a scan path that the functional constraints time (``capture_available[11]`` into the scan input of ``capture_beats[0]``)
     - top-route-7
   * - ``llr_top:slack:removal/*``
     - -6.2 ps at SS in ``scan_shift`` on 2 endpoints, ``rst_ahb_n`` into the AHB reset synchronizer
     - top-route-7
   * - ``llr_top:electrical:slew/*``
     - 82 pins over 320 ps at SS (19 at TT, 11 at FF), worst ``u_port0/core_rx_credit_valid`` at 488 ps
     - top-route-7
   * - ``llr_top:clocks:slew/*``
     - clock-pin slew up to 116.1 ps at TT against 60 ps on 45 of 14,745 pins, worst ``u_ahb_reset.u_first`` on the ``hclk`` tree (154.8 ps on 23 pins in top-route-6)
     - top-route-7
   * - ``llr_top:clocks:port_skew/*``
     - ``clk_core`` port registers up to 61.2 ps from their mean at SS against 44.4 ps, on 36 of 4,489 registers, worst the admission's registered class-ready outputs (``g_port[0].u_admission.tc_ready[3]``); met in top-route-6
     - top-route-7
   * - ``llr_top:goals:bench_gbps_min``
     - 199 against 200 Gb/s: from the last new beat to the first replayed one the TX FIFO gets no beat for 7 to 11 core cycles, so one or two beats are lost at each replay start
     - bench-2, replay-start-1
   * - ``llr_port:goals:bench_gbps_min``
     - 199 against 200 Gb/s, the same lost beats
     - bench-2, replay-start-1
   * - ``llr_port_eco:goals:bench_gbps_min``
     - 199 against 200 Gb/s, the same lost beats. This is the one sign-off check that the partition fails
     - bench-2, replay-start-1, port-route-6
   * - ``llr_top_eco:slack:setup/*``
     - -26.3 ps at SS in ``func_full`` and ``func_half``, 4 endpoints, TNS -40.2 ps, all switch-core credit inputs into the ``core_rx_credit`` pins of ``u_port0``, ``u_port1`` and ``u_port3``, which cross 90 um beside the bank-0 macros with no buffer
     - top-eco-8
   * - ``llr_top_eco:slack:hold/*``
     - -5.2 ps at FF on 2 endpoints, ``sw3_tx_sop`` into one of port 3's skid registers, and a scan hop at -0.0 ps
     - top-eco-8
   * - ``llr_top_eco:electrical:slew/*``
     - 16 pins over 320 ps at SS (4 in shift; TT and FF met), worst ``eco_slew_951332/A`` at 356.7 ps, the input of one of the fix stage's own buffers (94 in top-eco-7, 82 in top-route-7)
     - top-eco-8
   * - ``llr_top_eco:clocks:port_skew/*``
     - ``clk_core`` port registers up to 47.0 ps from their mean at SS against 44.4 ps on 13 of 4,489, port 0's class-ready registers early
     - top-eco-8
   * - ``llr_top_eco:clocks:slew/*``
     - clock-pin slew up to 67.7 ps at TT against 60 ps on 3 ``clk_core`` pins, port 1's skid registers
     - top-eco-8

Sign-off takes one view of a hardened block per corner. The partition writes,
for each corner, one view that holds the arcs of both port clocks through the
rate mux, and the top's SDC keeps each port's two clocks apart, so
``func_half`` is timed on ``clk_phN``. Run top-route-6 is the first sign-off of
the top on these views (from port-route-6). Run top-route-2 was timed in
``func_half`` and ``scan_shift`` with the ``func_full`` views. The hand-off
views and the hand-off check use the view of each mode, and with the
partition's ``scan_shift`` view the top's shift hold read -680.4 ps at SS
(run handoff-1), which was not traced.

Final runs
----------

The final runs of both levels, with their ECOs, fill this table. The
partition's column holds run port-route-6 after its ECO, and the top's
column run top-eco-8, the ECO on top-route-7, with its sign-off run to its
end; figures that the ECO's sign-off does not give stay those of
top-route-7, as each cell names. The hand-off check ran on the views of
port-route-6 and top-eco-8 (handoff-6).

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - figure
     - ``llr_port``
     - ``llr_top``
     - hand-off check
   * - run
     - port-route-6 (ECO)
     - top-eco-8 (ECO on top-route-7)
     - handoff-6
   * - setup and hold, worst mode and corner (ps)
     - +4.9 (SS) and +2.7 (FF)
     - -26.3 (SS) and -5.2 (FF); top-route-7: -77.1 (SS) and -16.8 (TT)
     - -26.3 (SS) and -18.1 (FF), from the views
   * - ``clk_core`` insertion and skew, flat, SS (ps)
     - not flat: mean 239.9 ps after the partition's pin, port registers within 42.0 ps of it
     - 637.2 and 127.6 (flat-4 on top-eco-8; 623.4 and 123.4 on top-route-7)
     -
   * - port clock insertion and skew, flat, SS (ps)
     - not flat: ``clk_pf`` mean 322.6 ps after the pin, port registers within 48.5 ps of it
     - mean about 352 ps after the ``clk_pfN`` pin, insertion and skew not recorded
     -
   * - reference of the ``swN_*`` and ``ahb_*`` budgets, SS (ps)
     - (top only)
     - about 572 (flat mean of the top's registers, top-route-7), ``ahb_*`` not recorded
     -
   * - static drop on ``VDD`` and ``VSS``
     - 0.28% and 0.27%
     - within 2%: ``ir`` passes (top-eco-8); 1.22% and 1.28% in top-route-7
     -
   * - sign-off verdict
     - ``SIGNOFF OPEN``, not signed off: 27 checks pass (run again on the present sources at ``4760e00``), the throughput goal is open (199 against 200 Gb/s)
     - ``SIGNOFF FAIL``, not signed off: 24 checks pass, routing failed only on its stale pending row (no router marker), and slack, clocks, electrical, levels and the throughput goal are open under their pending rows (top-route-7: ``SIGNOFF FAIL``, 24 checks pass)
     - fails on the budgets at the partition pins (4 checks), the views agree (9 checks), handoff-6
