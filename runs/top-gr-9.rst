top-gr-9: the top on the repaired RTL, through global route
=============================================================

``make top-gds THREADS=6`` from an empty build folder on commit ``18e4822``,
on the views of ``port-route-7``, beside the partition's sign-off and the
bench runs. The run reached global route in this session. Its detailed route
was started and did not finish before the session ended, so there is no routed
top, GDS or sign-off of this RTL yet.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 34, 86, 4, 152
   * - placement
     - 1,145
   * - clock tree, hold (func_half, scan_shift)
     - 676, 246, 285
   * - route estimate and repair, twice
     - 805, 145, 997, 145
   * - global route
     - 1,371

Synthesis counts 61,745 cells (60,730 in ``top-route-7``). The global route
has no overflow on any layer (25.8% of the resources used, 2,153,118 um of
wire on 94,917 nets). On the route estimate, setup at SS went from -75.8 ps
(TNS -757 ps) to +0.7 ps after the two repair passes, and the final global
route's own parasitics read::

    worst slack max 0.0
    worst slack min -3.0
    tns max 0.0

The hold miss is a scan hop into ``g_port[2].u_staging.eop[0]`` (SI pin),
-3.0 ps at SS, and ``row[0][0]`` at -2.3 ps. ``top-route-7`` on the old RTL
went through the same stages; its routed sign-off read -77.1 ps, so the
estimate here says nothing yet about the routed result.

Not run: detailed route, the ECO, sign-off, flat timing, hand-off views and
the four-state reset on this RTL.
