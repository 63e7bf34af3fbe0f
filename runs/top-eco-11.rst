top-eco-11: the top rebuilt to its global route, and its ECO started from there
==============================================================================

``make top-eco THREADS=12`` on commit ``4045973`` (flow of ``53cc5be``),
from an empty top build folder, started as soon as ``port-route-11`` had
ended. The top's RTL and SDC are those of ``top-route-10``; the global-route
stage also writes its parasitic estimate as SPEF, and the ECO starts from
that stage's database and estimate, so the top's own detailed route did not
run. The top's stages are new on this machine, which is about twice as slow
as ``top-route-10``'s. The ECO's route of every net was stopped soon
after it started (see below): the ECO has not run to its end, and nothing of
it was signed off.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - partition views (LEF, 9 Liberty views by mode, 3 by corner), from
       ``port-route-11``'s ECO
     - 13, 51 to 96 each
     - 
   * - synthesis, scan, floorplan, power grid
     - 59, 178, 11, 268
     - 61,723 synthesized cells, as in ``top-route-10``
   * - placement
     - 1,558
     - 
   * - clock tree, hold (func_half, scan_shift)
     - 1,362, 452, 499
     - after hold: ``worst slack min 13.2`` ps
   * - route estimate and repair, twice
     - 1,226, 264, 1,498, 260
     - setup at SS on the estimate -125.7 ps (TNS -4,807.9 ps), then
       -106.4 ps (TNS -2,594.9 ps) at the second estimate
   * - global route
     - 2,068
     - no overflow on any layer (25.82% of the resources), 2,153,828 um;
       -82.8 ps (TNS -349.6 ps) before the last repair, then on the final
       route's own parasitics ``worst slack max 0.3``, ``worst slack min
       5.1``, ``tns max 0.0``

The route estimates and the global route differ from ``top-route-10``'s
(-142.6 and -72.0 ps, 2,163,433 um), so this is a new layout again. The
congestion map of the global route is ``runs/top-eco-11_congestion.png``
(highest use 175% of a 2 um tile's tracks, 931 tiles at full use); its hot
spots are those of ``top-route-10``, in the channels between the bank
columns and along the north edge.

The two SPEF files that the stage writes, for SS and FF, differ only in
their date line (``cmp`` with the ``*DATE`` lines taken out), as the
platform's layer resistances and capacitances have no corner; the ECO reads
the SS file for TT.

ECO repair
----------

``flow/top_eco.tcl`` on the global route's database and estimate, SS, TT and
FF loaded, 341 s:

- switch-core credit feedthroughs rebuffered: 48 nets, 92 buffers moved and
  100 added; 2 hclk leaf buffers added;
- setup: ``RSZ-0098 No setup violations found``, so no Vt swap;
- hold with 5 ps of margin: 4 endpoints, 5 hold buffers;
- 107 cells added, 92 changed otherwise, 253 nets changed; the global route
  leaves no wire, so none was removed.

.. list-table::
   :header-rows: 1

   * - point in the stage
     - setup, worst
     - hold, worst
     - slew and capacitance violator lines
   * - start, on the global route's estimate
     - +3.1 ps
     - +3.4 ps
     - none
   * - after the repairs, and after legalization
     - +4.3 ps
     - +5.0 ps
     - none

Not run on this layout
----------------------

The ECO's route of every net (``flow/top_eco_route.tcl``) started at 20:08
and was stopped at 20:12, in its global route: it takes about 95 minutes on
``top-eco-9``'s machine and would have taken about twice that here, past the
end of the session, which ends every run; the cores went to a CI trial. The
build folder holds the repaired database (``6_eco_placed.odb``), from which
``make top-eco`` goes on at the route if the folder is kept. Its rip-up, fill and extraction, the
post-route fixes, the Vt swaps and the GDS did not run, nor did
``make top-eco-final-check``, the four-state reset and scan flush on the
ECO's netlist, flat timing, the hand-off views and their check, or
``signoff/llr_top_eco.toml``. The top's own detailed route (``make
top-gds``) and ``signoff/llr_top.toml`` did not run either.
