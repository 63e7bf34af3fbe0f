top-gr-8: the top's global route without overflow, repaired on its own parasitics
=================================================================================

The final global route of ``top-gr-7`` left 51 edges of overflow and
-82.8 ps of setup. We ran the global-route stage again from the repaired
database of ``top-gr-7`` in scratch build folders, at 4 threads, with
``flow/top_global_route.tcl`` changed one step at a time, and read the worst
paths of each. The RTL, the placement, the tree and the hold stages are those
of ``top-gr-7`` (commit ``929c39f``). The stage as committed in ``3674e91`` is
variant g below, and its database is the one that the top's detailed route
starts from.

Cause
-----

Twenty congestion iterations clear the overflow, but setup falls to
-138.4 ps. The worst paths all end at the bank channels' row select
(``g_bank[k].u_bank.stage_row``), from the staging entries' write flags or
the bank's owner registers, with two long nets on the way::

    g_bank[2].u_bank.cell_1058/Y (AOI211x1_ASAP7_75t_SL)   slew 354.4   138.7
    clone50484/A (BUFx4_ASAP7_75t_R)                       slew 390.0    62.2
    place31136/Y (BUFx3_ASAP7_75t_L)                       slew 108.2    36.6
    g_bank[2].u_bank.cell_1126/B2 (OA22x2_ASAP7_75t_SL)    slew 417.9   138.9
                                                           slack       -143.0

Both repair sessions before the final route read a route estimate, but every
net that they change falls back to a placement estimate. Some of those nets
detour in the final route, so a second estimate and repair pass brings the
estimate to -29.1 ps and still ends at -143.0 ps once the final route has
been run (variant e). The stage now repairs once more on the final route's own
parasitics, with the incremental router following each change. With no
overflow left this takes about two minutes, where ``top-route-3`` had not
finished one pass in 30 minutes with 554 edges.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - flow of the stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - overflow (edges)
     - slew and cap violators
   * - b
     - as ``top-gr-7``, ten iterations
     - -82.8 / -1,510
     - -18.7
     - 51
     - 121
   * - a
     - twenty iterations (thirty gave the same route)
     - -138.4 / -2,920
     - -13.5
     - 0
     - 294
   * - d
     - second estimate and repair, ten iterations
     - -88.1 / -2,081
     - -5.0
     - 47
     - 129
   * - e
     - second estimate and repair, twenty iterations
     - -143.0 / -1,104
     - -14.9
     - 0
     - 246
   * - f
     - a, then repair on the final route's parasitics
     - -33.3 / -156
     - +5.1
     - 0 before the repair
     - 0
   * - g
     - e, then repair on the final route's parasitics
     - -20.1 / -54.5
     - +5.2
     - 0 before the repair
     - 0

In g the repair's design pass takes setup from -143.0 to -20.7 ps, its
timing pass to -12.3 ps, and the hold pass and the second legalization leave
-20.1 ps. Five endpoints miss, all partition credit pins fed straight from
the switch-core ports::

    sw1_rx_credit_valid (in)          input external delay 440.0   977.2
    input1482/Y (BUFx12f_ASAP7_75t_SL)                     41.4   1092.7
    u_port1/core_rx_credit_valid (llr_port)   slew 193.8   64.2   1157.0
                                                           slack  -20.1

The clk_core sinks of the top span 495.4 to 596.6 ps on this route (101.2 ps,
bank channels latest), against 503.3 to 614.3 ps in ``top-gr-7``. The
congestion map (``runs/top-gr-8_congestion.png``) is drawn from the guides of
the full route, written before the incremental reroutes. The incremental
router prints no overflow figure, so whether those reroutes left any is for
the detailed route to show.

Stage times at 4 threads: second route estimate 727 s, second repair 135 s,
final route with its repair 1,080 s.

Not run
-------

No detailed route had ended when this record was written. Variants a to f
are not kept.
