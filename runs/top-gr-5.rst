top-gr-5: setup repair on the route estimate, and what thirty congestion iterations cost
=======================================================================================

The top's global-route stage, run again on the hold-repaired database of run
``top-route-5`` (same RTL, floorplan, placement and partition views of
``port-route-4``), with the stage scripts of branch ``top6`` called directly at
6 threads in a build folder of their own. No detailed route and no sign-off
ran. A second trial widened the column under each bank channel by 5 um on
each side and ran from the floorplan at 4 threads.

Repair with the router following each change
--------------------------------------------

The first trial put ``repair_timing -setup`` inside the global-route session,
between ``global_route -start_incremental`` and ``-end_incremental``, as the
stock flow does. The router reroutes every changed net at once, and after 17
minutes one pass of 262 endpoints had not finished::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -116.419 |   -39906.7 |    -4921.2 |    262 | g_port\[0\].u_admission.tc_ready\[6\]$_SDFF_PN0_/D
       1* |       0 |       1 |        0 |      0 |     0 |    +0.0% | -111.402 |   -39844.0 |    -4900.7 |    262 | u_port2/core_tx_data[253]

It was stopped.

Repair in a session of its own
------------------------------

The stage now routes once and writes the route estimate as SPEF
(``estimate_parasitics -global_routing -spef_file``), and
``flow/top_route_repair.tcl`` reads it before the SDC, repairs setup and hold,
legalizes, and hands the database to the final route. The repair itself took
two minutes::

    [INFO RSZ-0051] Resized 212 instances: 83 up, 0 up match, 0 down, 129 VT
    [INFO RSZ-0049] Cloned 3 instances.
    [INFO RSZ-0032] Inserted 89 hold buffers.

It inserted no setup buffer. With the SPEF read, nets that a move changes have
no estimate (``EST-0027``, wire-load models), and rebuffering stops with
``RSZ-0075 makeBufferedNet failed``, so only sizing, Vt swaps and clones were
made.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-5``
     - repair session, on the first route
     - final route, 10 iterations
     - final route, 30 iterations
   * - setup WNS / TNS, SS (ps)
     - -116.4 / -4,921
     - -25.2 / -106
     - -96.8 / -5,121
     - -830.6 / -62,584
   * - hold WNS (ps)
     - -31.9
     - +5.0
     - -18.7
     - -222.9
   * - overflow M2 / M3 / M4 / M6 (edges)
     - 195 / 1 / 138 / 45
     - 
     - 198 / 3 / 114 / 70
     - 0
   * - overflow total
     - 379
     - 
     - 385
     - 0
   * - slew and capacitance violators
     - 391
     - 
     - 407
     - 1,626 (worst 1,440 ps)
   * - wire length (um)
     - 2,303,861
     - 
     - 
     - 2,403,065

The repair's gain does not survive the final route. With ten iterations the
router again leaves about 380 edges of overflow at the same place, and the
nets it moves there take new detours. With thirty iterations all overflow goes,
but on detours that add 4.3% of wire and put up to 1,440 ps of slew on the
staging nets of port 2, so that setup reads -830.6 ps. The stage keeps ten
iterations.

Wider bank columns
------------------

Every overflowing edge is horizontal, at x = 120 to 145 and 200 to 240 um and
y = 200 to 280 um, the columns under the channels of banks 1 and 2 where they
meet the staging band. Widening each column by 5 um on each side (the staging
regions shrink by the same) raised the first route's overflow to 1,257 edges
(M2 579, M4 469, M6 206), moved to the new edge of bank 2's column at
x = 200 to 220 um, with setup at -123.9 ps and TNS -9,030 ps. The change was
not kept.

Not run
-------

No detailed route, no sign-off, no clock-latency histogram. The cause of the
overflow at the two middle bank columns is not settled here.
