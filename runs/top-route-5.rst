top-route-5: the top with balanced clk_core branches, routed on the partition of port-route-4
=============================================================================================

The top on the stage scripts of ``7810dc8`` (the clock-tree and shift changes
of ``top-gr-4`` and the placement and hold changes of ``top-gr-3``), from
placement to GDS, called directly in ``build/llr_top`` at 8 threads. Synthesis,
scan, floorplan and power grid are those of ``top-route-4`` (the same RTL and
scripts). The partition views come from the routed partition of run
``port-route-4``; its abstract is the same as that of ``port-route-3``.

The tree stage's session stopped with ``invalid command name "eport_tns"``
after it had written ``6_1_cts.odb``: ``flow/cts.tcl`` was edited for the
partition (``85b1e58``) while the session ran. Everything up to the clock
latency report had run, and only the stage's closing timing report is
partial. The hold stages were started on that database.

Global route
------------

The stage's own report on the route estimate::

    worst slack max -116.4
    worst slack min -31.9
    tns max -4921.2
    Total         13236441       3683674           27.83%             9 /  0 / 379

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - setup WNS / TNS, func_full SS (ps)
     - -74.2 / -7,226
     - -116.4 / -4,921
   * - hold WNS (ps)
     - -25.6
     - -31.9
   * - overflow M2 / M3 / M4 / M6 (edges)
     - 95 / 0 / 83 / 48
     - 195 / 1 / 138 / 45
   * - overflow total
     - 226
     - 379
   * - slew and capacitance violators
     - 287
     - 391
   * - clk_core sinks of the top, min to max (ps)
     - 441.7 to 574.9 (133.2)
     - 475.9 to 587.6 (111.7)

The branch balance brought the top's sinks from 387.0 to 528.4 ps up to
463.3 to 539.4 ps on placement parasitics with 27 delay buffers
(``runs/top-route-5_clock_tree.txt``). On the route estimate the staging
group spreads again to 111.7 ps (``runs/top-route-5_global_route.txt``), where
``top-gr-4`` had 80.7 ps on its own placement. The setup loss is the one that
``top-gr-4`` traced: with the branches balanced, the replay engine's read
issue from the north band to a far bank's access stage has no clock skew in
its favour (853 ps of data path).

The detailed route was started with this overflow and these misses, because
no routed top of this RTL existed and the grid, DRC, LVS, IR and port-buffer
checks need one.

Detailed route
--------------

The route runs at 8 threads without an iteration cap. Markers after each
iteration, at 15:26 after 107 minutes::

    44570  13748  10870  5381  4317  3758  3407  3071  2724

``top-route-2``, held to two iterations after 1,860 edges of overflow, had
38,853 and 13,538. This route keeps falling, by about 10% an iteration over
the last five, and had not converged when the records were written, so there
is no routed database, GDS or sign-off run of this RTL. The next run should
start from a global route without overflow.

Also run on this placement
--------------------------

``make sim-reset`` on the top's scan netlist of this run with the routed
partition of ``port-route-5`` passes: 98 of 98 watched signals are never
unknown after the resets of 20.48 ns (core and port) and 32.00 ns (AHB-Lite).
It does not stand for a routed top.
