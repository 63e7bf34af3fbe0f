Runs
====

Every run on the full design, in order. WNS and TNS are setup at SS on
``clk_core`` (the worst clock at both levels) with scan flops, 5% OCV and 3%
uncertainty in. Placement runs use placement parasitics with ideal clocks,
clock-tree runs placement parasitics with the tree, and routed runs sign-off's
own extraction. Hold is the worst hold at SS for placement and clock-tree runs,
and the worst at any corner for routed runs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - port-synth-1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,981 and 59,044
     - 7,102 and 7,275
     - ``port-synth-1.rst``
   * - port-place-1
     - llr_port
     - placement
     - -85.2
     - -63,788
     - 19.8
     - not run
     - not run
     - 52,458
     - 8,253
     - ``port-place-1.rst``
   * - port-place-2
     - llr_port
     - placement
     - -21.7
     - -3,277
     - 19.8
     - not run
     - not run
     - 39,746
     - 6,976
     - ``port-place-2.rst``
   * - port-place-3
     - llr_port
     - placement
     - -22.1
     - -3,265
     - 19.8
     - not run
     - not run
     - 40,669
     - 7,196
     - ``port-place-3.rst``

   * - port-cts-1
     - llr_port
     - clock tree, global route
     - -55.6
     - -16,186
     - -19.9
     - 312 edges, then 0
     - not run
     - 41,626
     - 
     - ``port-cts-1.rst``
   * - port-route-1
     - llr_port
     - GDS, sign-off in three modes
     - -59.1
     - -15,730
     - -21.1
     - 0
     - 0
     - 45,162
     - 7,615
     - ``port-route-1.rst``
   * - port-eco-1
     - llr_port
     - ECO on the routed partition, sign-off in three modes
     - -60.4
     - -12,350
     - -19.5
     - 0
     - 0
     - 45,176
     - 7,616
     - ``port-eco-1.rst``
   * - port-eco-2
     - llr_port
     - ECO run again to the end, sign-off in three modes with its record
     - -60.4
     - -12,350
     - -19.5
     - 0
     - 0
     - 45,176
     - 7,616
     - ``port-eco-2.rst``

   * - top-place-1
     - llr_top
     - placement
     - -292.4
     - -975,624
     - not reported
     - 16,951 cells (estimate)
     - not run
     - 89,500
     - 10,354
     - ``top-place-1.rst``
   * - top-place-2
     - llr_top
     - placement
     - -300.0
     - -219,636
     - not reported
     - not reported
     - not run
     - 77,658
     - 9,191
     - ``top-place-2.rst``
   * - top-place-3
     - llr_top
     - placement
     - -168.9
     - -55,597
     - not reported
     - not reported
     - not run
     - 80,207
     - 9,453
     - ``top-place-3.rst``

   * - top-cts-1
     - llr_top
     - clock tree, global route not finished
     - -195.3
     - -21,281
     - -181.0
     - not finished after 60 minutes
     - not run
     - 
     - 
     - ``top-cts-1.rst``
   * - top-route-1
     - llr_top
     - GDS (detailed route held to two iterations), sign-off in three modes
     - -840.3
     - -431,900
     - -262.1
     - 1,860 edges
     - 13,538 router markers
     - about 74,300
     - 9,955 (sign-off)
     - ``top-route-1.rst``
   * - top-route-2
     - llr_top
     - GDS (detailed route held to two iterations), sign-off in three modes
     - -298.9
     - -159,300
     - -180.4
     - 298 edges
     - 7,439 router markers
     - 
     - 
     - ``top-route-2.rst``
   * - ack-step-1
     - both
     - gate-level bench on the top-route-1 database, bad-copy bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ack-step-1.rst``
   * - port-rtl-1
     - llr_port
     - synthesis, function checks, rate-mux and reset simulations
     - 
     - 
     - 
     - 
     - 
     - 37,458
     - 6,032
     - ``port-rtl-1.rst``
   * - port-gr-1
     - llr_port
     - clock tree, stopped in global route
     - -65.6
     - -21,185
     - -9.4
     - not finished
     - not run
     - 
     - 
     - ``port-gr-1.rst``
   * - port-gr-2
     - llr_port
     - global route
     - -70.1
     - -20,559
     - +4.9
     - 0
     - not run
     - 42,845
     - 7,468
     - ``port-gr-2.rst``
   * - handoff-1
     - both
     - hand-off views of port-route-1 and top-route-2 and their check (budgets at the partition pins missed)
     - -298.9
     - 
     - -180.4
     - 
     - 
     - 
     - 
     - ``handoff-1.rst``
   * - port-gr-3
     - llr_port
     - global route
     - -10.2
     - 
     - -9.7
     - 0
     - not run
     - 43,569
     - 7,640
     - ``port-gr-3.rst``
   * - port-gr-4
     - llr_port
     - global route, one corner per session
     - -23.5
     - 
     - +0.5
     - 0
     - not run
     - 43,574
     - 7,641
     - ``port-gr-4.rst``
   * - port-gr-5
     - llr_port
     - global route, one corner per session
     - +0.1
     - 
     - -6.2
     - 0
     - not run
     - 45,189
     - 7,767
     - ``port-gr-5.rst``
   * - port-gr-6
     - llr_port
     - global route, one corner per session
     - -25.4
     - 
     - -13.8
     - 0
     - not run
     - 45,345
     - 7,794
     - ``port-gr-6.rst``
   * - port-route-3
     - llr_port
     - GDS, sign-off in three modes
     - -2.5
     - -7.8
     - -13.0
     - 0
     - 0
     - 45,424
     - 7,808
     - ``port-route-3.rst``
   * - port-route-4
     - llr_port
     - GDS, sign-off in three modes; ECO (Vt swaps) not signed off
     - -25.1 (ECO -13.9)
     - -1,021
     - met
     - 0
     - 0
     - 45,750
     - 7,757
     - ``port-route-4.rst``
   * - port-route-5
     - llr_port
     - GDS, sign-off in three modes; ECO wrote it unchanged
     - met
     - 0
     - -9.6
     - 0
     - 0
     - 45,629 (global route)
     - 7,809 (global route)
     - ``port-route-5.rst``
   * - port-route-6
     - llr_port
     - GDS, ECO (one Vt swap), sign-off in three modes: every check passes but the throughput goal
     - -0.45 (ECO met)
     - -0.45 (ECO 0)
     - met
     - 0
     - 0
     - 45,621
     - 7,744
     - ``port-route-6.rst``
   * - top-gr-5
     - llr_top
     - global route after a repair on the route estimate (no detailed route, no sign-off)
     - -96.8 (route estimate)
     - -5,121
     - -18.7
     - 385 edges
     - not run
     - 
     - 
     - ``top-gr-5.rst``
   * - top-eco-1
     - llr_top
     - ECO on top-route-2: repair done, detailed route stopped after 54 minutes
     - -205.5 (before routing)
     - 
     - -180.4
     - 
     - not finished
     - 
     - 
     - ``top-eco-1.rst``
   * - top-route-3
     - llr_top
     - global route (no detailed route, no sign-off)
     - -2,258.7
     - -211,537
     - -155.8
     - 554 edges
     - not run
     - 79,521
     - 10,438
     - ``top-route-3.rst``
   * - port-route-2
     - llr_port
     - GDS, sign-off in three modes
     - -48.1
     - -3,621
     - -22.3
     - 0
     - clean
     - 43,537
     - 7,553
     - ``port-route-2.rst``
   * - top-gr-1
     - llr_top
     - clock tree, stopped in legalization (74 hold buffers in the boundary-buffer strips)
     - -270.4 (placement parasitics)
     - -48,164
     - met
     - not run
     - not run
     - 65,324
     - 
     - ``top-gr-1.rst``
   * - top-gr-2
     - llr_top
     - global route (no detailed route, no sign-off)
     - -93.3 (stage report; -5.3 in the record, not on the route estimate)
     - -14,522
     - -15.2
     - 634 edges
     - not run
     - 91,972
     - 12,661
     - ``top-gr-2.rst``
   * - top-gr-3
     - llr_top
     - global route with bank regions, reverted (no detailed route, no sign-off)
     - -517.3 (route estimate)
     - -52,912
     - -26.2
     - 1,979 edges
     - not run
     - 
     - 
     - ``top-gr-3.rst``
   * - top-gr-4
     - llr_top
     - global route (no detailed route, no sign-off)
     - -116.3
     - -1,585
     - -15.5
     - 639 edges
     - not run
     - not counted
     - not counted
     - ``top-gr-4.rst``
   * - top-route-4
     - llr_top
     - global route; detailed route stopped in its first iteration
     - -74.2
     - -7,226
     - -25.6
     - 226 edges
     - not run
     - 
     - 
     - ``top-route-4.rst``
   * - top-route-5
     - llr_top
     - global route; detailed route at 2,724 markers after nine iterations, not converged
     - -116.4
     - -4,921
     - -31.9
     - 379 edges
     - 
     - 
     - 
     - ``top-route-5.rst``
   * - top-gr-5b
     - llr_top
     - global route (no detailed route, no sign-off)
     - -92.3
     - -2,023
     - -25.5
     - 43 edges
     - not run
     - not counted
     - not counted
     - ``top-gr-5b.rst``
   * - top-gr-6
     - llr_top
     - global route through make, on the views of port-route-6 (no detailed route, no sign-off)
     - -153.5 (route estimate)
     - -3,699
     - -26.9
     - 323 edges
     - not run
     - 
     - 
     - ``top-gr-6.rst``
   * - top-gr-7
     - llr_top
     - global route through make with a write bus per port (no detailed route, no sign-off)
     - -82.8 (route estimate)
     - -1,510
     - -18.7
     - 51 edges
     - not run
     - 
     - 
     - ``top-gr-7.rst``
   * - top-gr-8
     - llr_top
     - global route, second repair pass and repair on the route's own parasitics (detailed route started from it)
     - -20.1 (route estimate)
     - -54.5
     - +5.2
     - 0 edges before the incremental reroutes
     - not run
     - 
     - 
     - ``top-gr-8.rst``
   * - top-route-6
     - llr_top
     - GDS, sign-off in three modes (top ECO stopped in its detailed route)
     - -69.4
     - -2,281
     - -7.4
     - 0 (no router marker)
     - clean
     - 
     - 149,899
     - ``top-route-6.rst``
   * - top-eco-2
     - llr_top
     - ECO repair and legalization; incremental route stopped at 7,036 markers
     - -39.5 (estimate, stale parasitics on moved nets)
     - -317.9 (estimate)
     - +10.0 (estimate)
     - congestion (incremental)
     - 7,036 router markers
     - 
     - 
     - ``top-eco-2.rst``
   * - top-eco-3
     - llr_top
     - ECO repaired, every net routed again, GDS; sign-off of slack, electrical, DRC, LVS, equivalence, frozen
     - -89.4
     - -3,788
     - -14.1
     - 0
     - clean (one router marker, M2 spacing at a macro pin)
     - 
     - 149,899
     - ``top-eco-3.rst``
   * - handoff-2
     - both
     - hand-off views of port-route-6 and top-eco-3, and their check
     - -89.4 (from the views)
     - 
     - -14.1 (from the views)
     - 
     - 
     - 
     - 
     - ``handoff-2.rst``
   * - top-route-7
     - llr_top
     - GDS from synthesis with -nordff, seven-bit staging rows, ten scan chains and the partitions clocked at their mean; sign-off run to its end with --record (SIGNOFF FAIL, 24 checks pass)
     - -77.1
     - -3,120
     - -16.8
     - 0 (no router marker)
     - clean
     - 
     - 149,899
     - ``top-route-7.rst``
   * - top-eco-4
     - llr_top
     - ECO repaired on top-route-7's extraction, changed nets routed with the others' wires kept; no final database
     - -180.9 (ECO session, markers in place)
     - -3,395
     - -5.7 (ECO session)
     - 0 (global route of the open nets only)
     - 2,517 router markers
     - 
     - 
     - ``top-eco-4.rst``
   * - handoff-3
     - both
     - hand-off views of port-route-6 and top-route-7, and their check
     - -77.1 (from the views)
     - 
     - -16.8 (from the views)
     - 
     - 
     - 
     - 
     - ``handoff-3.rst``
   * - top-eco-5
     - llr_top
     - ECO repaired with Vt swaps and hold buffers on top-route-7; full route stopped in its detailed route
     - -26.0 (repair's view)
     - -79
     - +5.1 (repair's view)
     - 0
     - not routed
     - 
     - 
     - ``top-eco-5.rst``
   * - top-eco-6
     - llr_top
     - ECO of top-eco-5 routed again in full, rip-up passes, Vt swaps on its own extraction, GDS and sign-off
     - -29.0 (sign-off, SS)
     - -97
     - -9.8 (sign-off, FF)
     - 0
     - see ``top-eco-6.rst``
     - 
     - 149,899
     - ``top-eco-6.rst``
   * - handoff-4
     - both
     - hand-off views of port-route-6 and top-eco-6, and their check
     - -29.0 (from the views)
     - 
     - -17.3 (from the views, FF)
     - 
     - 
     - 
     - 
     - ``handoff-4.rst``
   * - top-eco-7
     - llr_top
     - post-route fixes on top-eco-6's routed ECO (clock leaves split, slew and hold repair) with only the changed nets routed again, Vt swaps on its extraction, GDS and sign-off
     - -24.4 (sign-off, SS)
     - -68
     - -7.4 (sign-off, FF)
     - 0
     - see ``top-eco-7.rst``
     - 
     - 149,899
     - ``top-eco-7.rst``
   * - handoff-5
     - both
     - hand-off views of port-route-6 and top-eco-7, and their check
     - -24.4 (from the views)
     - 
     - -5.1 (from the views, FF)
     - 
     - 
     - 
     - 
     - ``handoff-5.rst``
   * - flat-2
     - both
     - flat timing and clock trees on the ECO netlists of port-route-6 and top-eco-6
     - -65.5 (flat, SS)
     - -9,401
     - -9.8 (flat, FF)
     - 
     - 
     - 
     - 
     - ``flat-2.rst``
   * - flat-3
     - both
     - flat timing and clock trees on the ECO netlists of port-route-6 and top-eco-7
     - -64.2 (flat, SS)
     - -6,870
     - -10.3 (flat, FF)
     - 
     - 
     - 
     - 
     - ``flat-3.rst``
   * - top-eco-8
     - llr_top
     - post-route fixes on top-eco-6's routed ECO read from the extraction (slew at the driver, setup by sizing, port registers towards the clock mean, a routing obstruction at the marker), only the changed nets routed again, Vt swaps on its extraction, GDS and sign-off
     - -26.3 (sign-off, SS)
     - -40
     - -5.2 (sign-off, FF)
     - 0
     - see ``top-eco-8.rst``
     - 
     - 149,899
     - ``top-eco-8.rst``
   * - handoff-6
     - both
     - hand-off views of port-route-6 and top-eco-8, and their check
     - -26.3 (from the views)
     - 
     - -18.1 (from the views, FF)
     - 
     - 
     - 
     - 
     - ``handoff-6.rst``
   * - flat-4
     - both
     - flat timing and clock trees on the ECO netlists of port-route-6 and top-eco-8
     - -65.0 (flat, SS)
     - -4,143
     - -7.8 (flat, FF)
     - 
     - 
     - 
     - 
     - ``flat-4.rst``
   * - port-route-7
     - llr_port
     - GDS on the repaired RTL (ECO wrote it unchanged), sign-off in three modes: hold at TT and FF, removal in shift, port skew, clock-pin slew and mutants miss
     - +1.6
     - 0
     - -21.3 (shift removal, FF; functional hold -14.3 at FF)
     - 0
     - 0
     - 45,375
     - 7,728
     - ``port-route-7.rst``
   * - top-gr-9
     - llr_top
     - global route on the repaired RTL (detailed route not finished)
     - 0.0
     - 0
     - -3.0 (SS)
     - 0
     - not run
     - 61,745 (synthesis)
     - 
     - ``top-gr-9.rst``
   * - port-route-8
     - llr_port
     - GDS on the RTL of repairs-2, ECO of 4 Vt swaps, sign-off in three modes: hold at FF, port skew and clock-pin slew miss
     - +0.2
     - 0
     - -7.8 (FF; shift -0.6)
     - 0
     - 0
     - 37,615 (synthesis)
     - 7,759
     - ``port-route-8.rst``
   * - top-gr-10
     - llr_top
     - global route on the RTL of repairs-2 (detailed route stopped)
     - -10.9
     - -10.9
     - +5.9 (SS)
     - 0
     - not run
     - 61,723 (synthesis)
     - 
     - ``top-gr-10.rst``
   * - top-route-8
     - llr_top
     - GDS on the RTL of repairs-2 (detailed route of top-gr-10's global route), sign-off in three modes without the ECO
     - -93.9
     - -4,406
     - -9.3 (FF)
     - 0 (no router marker)
     - clean
     - 61,723 (synthesis)
     - 149,899
     - ``top-route-8.rst``
   * - port-route-9
     - llr_port
     - port-route-8 rebuilt from an empty build folder on a new machine: same ECO line, final check and utilization
     - +0.2 (ECO's own timing)
     - 0
     - 
     - 
     - 0 (no router marker)
     - 
     - 
     - ``port-route-9.rst``
   * - top-eco-9
     - llr_top
     - ECO on top-route-8, ended with its session in the fix stage's route (no database kept, not signed off)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-eco-9.rst``
   * - top-route-9
     - llr_top
     - rebuilt from an empty build folder with every stage at 12 threads (a new layout); detailed route to iteration 64, not signed off
     - -19.0 (global route)
     - -50.4 (global route)
     - +5.3 (global route, SS)
     - 0
     - 2 router markers
     - 61,723 (synthesis)
     - 
     - ``top-route-9.rst``
   * - top-eco-10
     - llr_top
     - ECO on top-route-9, repair ended, route running at the record (not signed off)
     - -44.4 (repair's own timing)
     - -267.1 (repair's own timing)
     - +5.0 (repair's own timing)
     - 
     - 
     - 
     - 
     - ``top-eco-10.rst``
   * - port-route-10
     - llr_port
     - port-route-8 rebuilt again from an empty build folder: same ECO line and final check; ECO sign-off to its end, SIGNOFF OPEN as port-route-8
     - +0.2
     - 0
     - -7.8 (FF)
     - 
     - 0 (no router marker)
     - 37,615 (synthesis)
     - 
     - ``port-route-10.rst``
   * - top-route-10
     - llr_top
     - rebuilt with stages to global route at 8 threads (a new layout); detailed route to iteration 64; sign-off ended with the session (slack, electrical, LVS and 15 more checks judged)
     - -106.3
     - -3,390
     - -12.4 (FF)
     - 0
     - 2 router markers
     - 61,723 (synthesis)
     - 
     - ``top-route-10.rst``
   * - port-route-11
     - llr_port
     - port-route-10 rebuilt from an empty build folder on a slower machine: DEF and netlist equal port-route-10's by MD5; ECO sign-off to its end, SIGNOFF OPEN, 25 passed, as port-route-10
     - +0.2
     - 0
     - -7.8 (FF)
     - 
     - 0 (no router marker)
     - 37,615 (synthesis)
     - 
     - ``port-route-11.rst``
   * - top-eco-11
     - llr_top
     - top rebuilt to its global route on port-route-11 (a new layout), ECO repair from the global route; the ECO's route did not end; WNS, TNS and hold on the global route's own estimate
     - +0.3
     - 0.0
     - +5.1
     - 0
     - 
     - 61,723 (synthesis)
     - 
     - ``top-eco-11.rst``
   * - port-route-12
     - llr_port
     - port-route-10 rebuilt from an empty build folder on a faster machine: DEF and netlist equal port-route-10's by MD5; ECO sign-off to its end, SIGNOFF OPEN, 25 passed, as port-route-11
     - +0.2
     - 0
     - -7.8 (FF)
     - 
     - 0 (no router marker)
     - 37,615 (synthesis)
     - 
     - ``port-route-12.rst``
   * - top-eco-12
     - llr_top
     - top rebuilt to its global route on port-route-12 (a new layout) and its ECO run to its end on the present RTL; sign-off in part (14 checks); WNS, TNS and hold from that sign-off
     - -54.6
     - -559.8
     - -6.6 (FF)
     - 0
     - 0 (routing check passes)
     - 61,723 (synthesis)
     - 149,899
     - ``top-eco-12.rst``
   * - flat-6
     - both
     - flat timing and clock trees on the ECO netlists of port-route-12 and top-eco-12
     - -72.2 (flat, SS)
     - -7,587
     - -13.7 (flat, FF)
     - 
     - 
     - 
     - 
     - ``flat-6.rst``
   * - handoff-8
     - both
     - hand-off views of port-route-12 and top-eco-12, and their check
     - -54.6 (from the views)
     - 
     - -6.6 (from the views, FF)
     - 
     - 
     - 
     - 
     - ``handoff-8.rst``

The bench runs are in ``bench-1.rst``, ``bench-2.rst``, ``bench-3.rst`` and
``replay-start-1.rst`` (the TX FIFO gap at a replay start), and the half-rate
region change is in ``half-1.rst``.

Area is the cell area with taps. ``cells`` is the synthesized count for
synthesis and the placed count (taps aside) for placement.
