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

The detailed route was still running, in its iteration 25, when this record
was written. Markers by iteration so far::

    40124  10078  7735  2063  1064  864  584  458  419  348  196  81  57  56  56  42  42  42  35  35  35  3  3  3

``top-route-8`` went from 40,184 markers to none in 17 iterations. This route
has no iteration cap, so it runs to the router's default end (64 iterations) unless it
reaches no marker first. The final stage, the GDS and then ``make top-eco
THREADS=12`` are queued behind it in the same build folder.

Not run on this layout
----------------------

Sign-off, the project's final check, the scan flush, the four-state reset,
flat timing, the layout picture and the hand-off views: none of them has a
routed database to read yet.
