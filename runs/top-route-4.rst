top-route-4: the top on the split core-side budget, stopped in detailed route
=============================================================================

The top on commit ``16dc037`` (the RTL with ``tx_sop`` formed without the room
check) and the partition views of run ``port-route-3``, from synthesis to
global route, with the stage scripts called directly in ``build/llr_top`` at 6
threads (5 for the detailed route). The clock-tree and placement scripts are
those of ``top-gr-2``.

Global route
------------

The stage's own report, on the route estimate::

    worst slack max -74.2
    worst slack min -25.6
    tns max -7225.9
    Total         13236192       3665413           27.69%             7 /  0 / 226

.. list-table::
   :header-rows: 1

   * - figure
     - top-gr-2 (stage report)
     - top-route-4
   * - setup WNS / TNS, func_full SS (ps)
     - -93.3 / -14,522
     - -74.2 / -7,226
   * - hold WNS (ps)
     - -15.2
     - -25.6
   * - overflow M2 / M4 / M6 (edges)
     - 350 / 195 / 88
     - 95 / 83 / 48
   * - overflow total
     - 634
     - 226
   * - slew and capacitance violators
     - 404
     - 287 (worst 518.7 ps, bank 0)
   * - clk_core sinks, min to max (ps)
     - 437.2 to 579.8
     - 441.7 to 574.9

The worst setup endpoints are port 3's replay engine and admission (the ICG
enable of ``g_port[3].u_replay``, ``timer``, ``charged``) and a staging ICG
enable of port 1. The congestion map (``runs/top-route-4_congestion.png``)
shows the hot tiles on the bank channels and across the staging band, and the
placement (``runs/top-route-4_place.png``) the staging of each port in its
band. The clock arrivals per group are in ``runs/top-route-4_global_route.txt``.

Detailed route
--------------

The detailed route was started on this global route, with overflow and setup
still open, to see the router on the new RTL. It was stopped at 12:02 in its
first iteration (17,328 markers at 40%) because the machine had 3 GB of its
47 GB left, with this route at 20.0 GB and the partition's route of run
``port-route-4`` at 15.9 GB beside it. Nothing of it was kept.

What was not run
----------------

No detailed route finished, so there is no sign-off, IR, DRC or LVS figure for
this RTL. The next run (``top-route-5``) takes the top's clock-tree changes of
``top-gr-4`` and the placement changes of ``top-gr-3`` and the partition views
of ``port-route-4``.
