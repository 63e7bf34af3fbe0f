top-route-9: the top rebuilt from an empty build folder on a new machine, at 12 threads throughout
==================================================================================================

``make top-gds THREADS=12`` on commit ``3a808e5`` after ``port-route-9``,
from an empty build folder (the machine had been replaced, and no database of
``top-route-8`` was left). The top's RTL, SDC and scripts are those of
``top-route-8`` (no change between ``922d245`` and ``3a808e5`` but the
simulation makefile), and the partition views come from ``port-route-9``,
which ended on the figures of ``port-route-8``.

``top-route-8`` was not made by one thread count: its stages up to the
global route are those of ``top-gr-10`` (``THREADS=8``), and its detailed
route ran at 12 threads. This run took every stage at 12 threads, and it
diverged from ``top-gr-10`` by the first route estimate at the latest
(earlier stages left no figure in ``top-gr-10``'s record to compare). It is
a new layout, not a copy of ``top-route-8``, whose sign-off does not stand
for it. Whether the thread count alone makes the difference was not tried. The command that
would rebuild ``top-route-8`` is ``make top-global-route THREADS=8`` and
then ``make top-gds THREADS=12``; it was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, scan, floorplan, power grid
     - 35, 56, 4, 146
     - 61,723 synthesized cells, as in ``top-gr-10``
   * - placement
     - 757
     - 
   * - clock tree, hold (func_half, scan_shift)
     - 682, 271, 248
     - 
   * - route estimate and repair, twice
     - 679, 155, 1,093, 183
     - setup at SS on the estimate -204.0 ps (TNS -3,586 ps), then
       -141.5 ps (TNS -4,738 ps) at the second estimate; ``top-gr-10`` read
       -61.7 ps (TNS -1,867 ps) at its first
   * - global route
     - 1,615
     - no overflow on any layer (25.88% of the resources), 2,147,783 um;
       -107.1 ps (TNS -531.8 ps) before the last repair, then on the final
       route's own parasitics ``worst slack max -19.0``, ``worst slack min
       5.3``, ``tns max -50.4`` (``top-gr-10``: -10.9, +5.9, -10.9)

The congestion map of the global route is
``runs/top-route-9_congestion.png``; beside ``runs/top-route-8_congestion.png``
it shows the same hot spots, in the channels between the bank columns and
along the north edge.

Detailed route
--------------

The detailed route ran 6,764 s to the router's default end, iteration 64,
and left 2 markers. It logged ``Skipping iteration`` (DRT-0200) for
iterations 36, 47, 48, 54, 55, 56, 61, 62, 63, 64.
Markers by iteration, as logged::

    40124 10078 7735 2063 1064 864 584 458 419 348 196 81 57 56 56 42 42
    42 35 35 35 3 3 3 3 3 3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
    2 2 2 2 2

Both markers are M2 spacing to the west edge of
``g_bank[0].u_bank.u_macro1`` at x = 57.011 to 57.024 um, on
``bank_data[118]`` (y = 287.96 um) and ``net42296`` (y = 313.42 um): the edge
where ``top-eco-6`` kept its marker. ``top-route-8`` went from 40,184 markers
to none in 17 iterations. The route has 1,970,586 um of wire and 1,065,996
vias. The top's ECO, which routes every net again and has rip-up passes and
a routing obstruction for markers at that edge, started on this database
after the GDS (``top-eco-10``).

Final stage and project checks
------------------------------

The final stage (fill, supplies, extraction) took 456 s, and the GDS holds
212 cells. ``make top-final-check`` passes 7 of 7: keep-out, channels of
8.21 um, pin sides, macro orientation (16 macros), scan chains of 1,473 to
1,474 flops and one of 54, 2.1% SLVT, routing layers. The layout picture is
``runs/llr_top_route.png`` (``scripts/layout_image.py`` on
``build/llr_top/6_final.def``).

On its netlist with the partition's ECO netlist (``SIM_TOP_NETLIST``
set to ``build/llr_top/6_final.v``), beside the ECO: ``make sim-reset``
reads ``98 of 98 watched signals never unknown, faults 0`` and ``make
sim-scan-top`` ``SCAN FLUSH PASS: 43 chains, 1530 shift cycles``.

``signoff run signoff/llr_top.toml --only slack -j 3`` beside the ECO, with
the top's pending rows of ``top-route-8`` (2,322 s)::

    OPEN  slack        60 of 66 items passed, 2322 s

Setup at SS, func_full and func_half: -72.3 ps on 342 endpoints, 6,467 ps in
all, worst ``sw0_rx_credit_beats[5]`` into ``u_port0/core_rx_credit_beats[5]``
(top-route-8: -93.9 ps on 197). Hold: -0.1 ps at TT on 1 (``scan_in3`` into a
staging register's scan input) and -13.2 ps at FF on 32 (worst
``g_port[1].u_staging.row[3][6]`` into ``send_index[0]``'s scan input). The
pending rows still carry top-route-8's figures.

Not run on this layout
----------------------

The full sign-off, flat timing and the hand-off views.
