port-eco-1: buffers and Vt swaps on the routed partition
========================================================

``make port-eco`` (``flow/port_eco.tcl``) on the routed database of run
port-route-1, 4 threads, then ``signoff run signoff/llr_port_eco.toml -j 4``
(verdict FAIL). The ECO reads ``build/llr_port/6_final.odb`` with its SPEF at
SS, TT and FF, and writes its own database, DEF, netlist, SPEF and GDS under
``build/llr_port_eco``. It took 74 minutes, 64 of them in detailed route.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - for
   * - buffer beside the pin of ``scan_clk`` (BUFx12f SLVT), ``scan_mode``
       (BUFx8) and ``scan_en`` (BUFx2)
     - 3
     - port buffers, and the slew of ``scan_mode`` at the south test mux
   * - two BUFx2 in series ahead of the six scan flops next to ``scan_en``
     - 2
     - hold in scan shift
   * - one BUFx4 SLVT ahead of the enable flop and both synchronizer flops of
       each rate-mux side, with the AND gate left on the pin
     - 2
     - the built-tree check on ``clk_pf`` and ``clk_ph``
   * - ``repair_timing -setup -sequence vt_swap``
     - 768 swapped
     - setup, where a swap keeps footprint and wires
   * - ``repair_timing -hold``
     - 7
     - hold after the swaps

Only the 14 new cells were free to move in legalization, and none moved more
than 1.9 um.

Routing
-------

The first version of the script unrouted only the changed nets and the nets of
the cells beside them (187 nets). The router's first two passes still took
18.5 minutes each, as long as in a full route, and then it stopped in the
third::

    [INFO DRT-0199]   Number of violations = 2121.
    [INFO DRT-0199]   Number of violations = 292.
    [ERROR DRT-1231] Pin u_link_sync.u_ack_sync.g_bit\[7\].u_second/SE does not have access point
    [ERROR DRT-1231] Pin u_link_sync.credit_gray\[0\]$_SDFFE_PN0P_/SI does not have access point

These are the same two pins as in the ECO tried after port-route-1, in the
middle of the partition and far from every change. With the nets around them
unrouted too, the next attempt stopped on three other pins
(``u_link_sync.credit_count[0][16]``, ``u_rx_link.r0_data[169]``,
``u_rx_fifo.storage[0][115]``). In the version that ran, every signal net
loses its wires and keeps its guides, and the router starts afresh from them.
That route converged in six passes::

    [INFO DRT-0199]   Number of violations = 12027.
    [INFO DRT-0199]   Number of violations = 1684.
    [INFO DRT-0199]   Number of violations = 1149.
    [INFO DRT-0199]   Number of violations = 46.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Sign-off's frozen check counts 26,612 nets with new wiring, 14 cells added,
768 resized (all Vt swaps), and none moved or removed.

In this run each delay net of ``scan_en`` carried the name of its buffer, which
Yosys refused in the netlist (equiv stopped) and the SPEF reader took as that
buffer's pins. The two nets were renamed in the routed database by a
one-off OpenROAD session, which wrote the database, DEF and netlist and
extracted the SPEF again, and the GDS was streamed again, before the sign-off
run below. The script now names those nets apart from the start. That
change has not been run through the flow yet.

Results
-------

Sign-off figures against port-route-1, worst over modes unless a mode is
named:

.. list-table::
   :header-rows: 1

   * - item
     - port-route-1
     - port-eco-1
   * - electrical:port_buffers
     - fail (scan_clk, scan_en)
     - pass
   * - clocks:tree, func_full and func_half
     - fail (3 registers on clk_pf and clk_ph)
     - pass
   * - worst slew, SS (ps)
     - 329.8 on 4 scan_mode pins
     - 290.1, none over 320
   * - setup WNS / TNS, SS (ps)
     - -59.1 / -15,730, 523 endpoints
     - -60.4 / -12,350, 450 endpoints
   * - setup WNS, TT (ps)
     - -2.0
     - -2.8
   * - output setup, SS (ps)
     - -32.4
     - -32.0
   * - hold, func_full, SS / TT / FF (ps)
     - -19.3 / -16.9 / -17.9
     - -19.5 / -16.0 / -16.9
   * - hold, scan_shift, SS / TT / FF (ps)
     - -21.1 / -14.2 / -15.2
     - +4.1 / -2.2 / -10.1
   * - clock latency, latest register (ps)
     - 340.7
     - 308.8
   * - port skew, worst (ps)
     - 43.6
     - 45.0
   * - placed cells, utilization
     - 45,162, 65.0%
     - 45,176, 65.0%
   * - wire length, vias
     - 286,027 um, 458,015
     - 286,061 um, 457,651
   * - power, IR drop
     - 15.7 mW, 0.28%
     - 15.8 mW, 0.28%
   * - DRC, router markers
     - 0, 0
     - 0, 0

Equivalence, RTL comparison, gate-level simulation, crossings, LVS, DRC,
routing, grid, IR, power, bench, coverage and mutants pass as before. The
frozen check passed once its except list also named the cells that the new
clock buffers drive (``--only frozen`` on the same database, 8 of 8 items). The
record check has no row for ``llr_port_eco`` in ``runs/signoff.csv``.

Hold into the TX FIFO
---------------------

Hold repair inserted no buffer on the core-side inputs into the TX FIFO
entries, with a margin of 10 ps or of 0. The entries' clocks arrive up to
47 ps after the mean arrival that the input budget counts from, so each data
bit sees a narrow window. On the start database, for one data bit:

.. list-table::
   :header-rows: 1

   * - ``u_tx_fifo.storage[E][83]``, entry E
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup slack, SS (ps)
     - 29.4
     - 25.5
     - 38.1
     - 25.9
     - 34.9
     - 29.8
     - 39.9
     - 32.1
   * - hold slack, FF (ps)
     - -8.9
     - -5.4
     - -16.3
     - -6.7
     - -15.0
     - -8.9
     - -17.1
     - -10.4

A BUFx2 adds 13 to 21 ps at FF and 24 to 41 ps at SS, with the 5% derates on
top, so no chain of buffers closes entries 2, 4 and 6 at FF and keeps their
setup at SS. The window has to come from the clock tree, by moving the gated
branches of the TX FIFO entries towards the mean, which the ECO does not
touch.

Still open
----------

- Setup into the TX FIFO's header substitution (``core_tx_sop``, -60.4 ps)
  and ``core_tx_idle`` (-32.0 ps). The Vt swaps cut the failing endpoints from
  523 to 450, but the worst paths were SLVT already. The header substitution
  needs the RTL change that port-route-1 describes. The ``core_tx_idle`` path
  was not analysed further.
- Hold into the TX FIFO entries in both functional modes, as above.
- Hold in scan shift moved from ``scan_en`` to ``pcs_rate_req`` into
  ``u_link_sync.rate_req_port`` (-2.2 ps at TT, -10.1 ps at FF), one
  endpoint. Both the port buffer on ``scan_clk`` and the new routing change
  that path, and its cause has not been traced. Hold repair in this script
  runs only in a functional mode, so it could not see the path.
- Utilization stays at 65.0% against 58%.
- The script's last change (the delay nets' names) is not run yet.
