top-route-10: the top rebuilt on port-route-10, stages to global route at 8 threads
====================================================================================

``make top-global-route THREADS=8`` and then ``make top-gds THREADS=12`` on
commit ``4541fe6``, from an empty build folder after ``port-route-10``: the
command that ``runs/top-route-9.rst`` names for rebuilding ``top-route-8``.
The top's RTL, SDC and scripts are those of ``top-route-8`` and
``top-route-9``, and the partition views come from ``port-route-10``, whose
layout files equal ``port-route-9``'s figures.

The rebuild did not give ``top-route-8``'s layout. Synthesis gives the same
61,723 cells, but the route estimates read -142.6 ps (TNS -4,814.3 ps) and
-72.0 ps (TNS -2,061.6 ps) at SS, where ``top-gr-10`` read -61.7 ps at its
first, and the global route has 2,163,433 um against 2,158,060 um. The same
stages at the same thread count diverged between the two machines; the
partition, a third of the size, did not. Where they first part was not
traced, since ``top-gr-10`` left no earlier figure. This is a new layout,
and no sign-off of ``top-route-8`` or ``top-route-9`` stands for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - partition views (LEF, 9 Liberty views by mode, 3 by corner)
     - 5, 45 to 58 each
     - 
   * - synthesis, scan, floorplan, power grid
     - 43, 69, 4, 164
     - 61,723 synthesized cells
   * - placement
     - 827
     - 
   * - clock tree, hold (func_half, scan_shift)
     - 812, 308, 290
     - 
   * - route estimate and repair, twice
     - 667, 150, 917, 129
     - setup at SS on the estimate -142.6 ps (TNS -4,814.3 ps), then
       -72.0 ps (TNS -2,061.6 ps) at the second estimate
   * - global route
     - 1,310
     - no overflow on any layer (25.91% of the resources), 2,163,433 um;
       -86.3 ps (TNS -883.4 ps) before the last repair, then on the final
       route's own parasitics ``worst slack max -0.0``, ``worst slack min
       5.5``, ``tns max -0.0`` (``top-gr-10``: -10.9, +5.9, -10.9;
       ``top-route-9``: -19.0, +5.3, -50.4)

The congestion map of the global route is
``runs/top-route-10_congestion.png`` (highest use 184% of a 2 um tile's
tracks, 963 tiles at full use); it shows the hot spots of
``top-route-9``'s map, in the channels between the bank columns and along
the north edge.

Detailed route and final stage
------------------------------

The detailed route ran 8,433 s to the router's default end, iteration 64,
and left 2 M2 spacing markers (DRT-0199, ``Metal Spacing 2``), as
``top-route-9`` did; their place was not read before this record. Markers
went from 39,445 at the first iteration to 65 at the 17th and 2 at the 28th.
The route has 1,972,186 um of wire and 1,095,652 vias (peak memory 28 GB).
The final stage took 404 s. The layout picture is
``runs/llr_top_route_top-route-10.png`` (``scripts/layout_image.py`` on
``build/llr_top/6_final.def``). MD5 sums of the files without a date::

    cdaa12f01deace8cb31b1ae0ebc2f54a  build/llr_top/6_final.def
    270303a656b670aaa1cf5911c1ee742c  build/llr_top/6_final.v

Project checks
--------------

- ``make top-final-check``: 7 of 7, chains of 1,473 to 1,474 and 54 flops,
  2.2% SLVT, channels of 8.21 um.
- ``make sim-reset`` (``SIM_TOP_NETLIST=build/llr_top/6_final.v``, the
  partition's ECO netlist of ``port-route-10``): ``98 of 98 watched signals
  never unknown, faults 0``.
- ``make sim-scan-top`` on the same netlists: ``SCAN FLUSH PASS: 43 chains,
  1530 shift cycles``.
- ``make flat -j2 THREADS=1`` with ``FLAT_TOP_NETLIST`` and
  ``FLAT_TOP_SPEF`` set to this top (``flat-5``): 12 of the 15 runs (6 timing, 9
  clock-tree) end FAIL. ``func_full`` at SS: ``clk_core``
  setup -127.3 ps on 4,239 endpoints (TNS -101,215.8 ps), hold -19.3 ps on 1;
  at FF, ``clk_core`` hold -19.3 ps on 544 (TNS -2,952.2 ps); ``scan_shift``
  at FF, hold -35.6 ps on 10 (``pcs0_rate_half`` into
  ``u_port0/u_link_sync.rate_half_port``), removal -16.0 ps on 2. Flat
  ``clk_core`` at SS: skew 153.7 ps against 100, insertion 608.0 ps against
  595.

Hand-off views (handoff-7)
--------------------------

``make handoff handoff-check HANDOFF_TOP_DB=build/llr_top THREADS=2``: the
partition's views from ``port-route-10``'s ECO database, the top's from this
run's routed database, which has had no ECO. Every view was written, and the
nine checks that the views agree pass (abstracts of 1,285 and 4,679 signal
pins, 9 Liberty views per level, netlist ports, pin orders, 1,285 partition
pins on each of the 4 partitions). The check of the top's timing at the
partition pins against the partition's budgets fails in both functional
modes: 3,379 pins late at SS (worst ``u_port1/core_tx_data[6]``, 741.1 ps
after the partition's mean against 500) and 85 pins at FF (worst
``u_port0/core_credit_ret[1]``, which must hold 33.3 ps past the mean against
a budget of 0).

Sign-off
--------

``signoff run signoff/llr_top.toml -j 9 --record`` started after the GDS,
with the top's pending rows of ``top-route-8``. It had not ended when the
session's work landed, and it ends with the session; these checks had ended,
with their lines::

    PASS  lock, size, design, structure, equiv, bench, coverage, rtl, grid,
          gatesim, mutants, power, placement, macros, parasitics, corners,
          crossings, lvs, drc
    OPEN  electrical   10 of 19 items passed
    OPEN  slack        60 of 66 items passed

Not ended, so not judged: routing, clocks, ir, exceptions, sdc,
constrained, levels, goals. Slack: setup -106.3 ps at SS in func_full and
func_half on 185 endpoints (TNS -3,390 ps), worst
``g_bank[1].u_bank.owner[0]`` into ``stage_row[0]``; hold -0.6 ps at TT on 1
(``scan_in3`` into a staging register's scan input) and -12.4 ps at FF on 37
(TNS -172.8 ps), scan hops between a bank's ``macro_data`` registers.
Slew: 56 pins over 320 ps at SS (worst 373.4 ps at
``g_bank[0].u_bank.cell_1351/A2``), 17 at TT, 10 at FF; 19, 5 and 3 in
``scan_shift``. The router's 2 markers would be judged by ``routing``, which
had not ended.

Not run on this layout: the top's ECO and its sign-off.
