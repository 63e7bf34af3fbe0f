top-gr-6: the top through make on the partition of port-route-6
=================================================================

``make top-global-route THREADS=4`` on commit ``3e5c574``, in ``build/llr_top``,
after ``make top-views`` had written the partition's views from the ECO
database of run ``port-route-6``. Make rebuilt the top from synthesis, since
the views changed, and ran the global-route step as three sessions (route
estimate, route repair, global route). This is the first top run of the
current flow through make, and make left the partition as it was. The RTL is
the one before the write bus of ``top-gr-5b``. No detailed route and no
sign-off ran.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-gr-5`` (placement of ``top-route-5``)
     - ``top-gr-6`` (new placement)
   * - route estimate, setup WNS / TNS (ps)
     - -116.4 / -4,921
     - -138.6 / -7,758
   * - repair session, before and after (ps)
     - -102.4 to -25.2, hold -33.0 to +5.0
     - -130.1 to -50.3, hold -11.4 to +5.1
   * - final route, setup WNS / TNS (ps)
     - -96.8 / -5,121
     - -153.5 / -3,699
   * - final route, hold (ps)
     - -18.7
     - -26.9
   * - overflow M2 / M4 / M5 / M6 (edges)
     - 198 / 114 / 0 / 70 (385, M3 3)
     - 167 / 107 / 1 / 48 (323)
   * - slew and capacitance violators
     - 407
     - 374

Stage times at 4 threads beside the partition's sign-off and a CI trial:
place 618 s, clock tree 544 s, hold 231 s and 231 s, route estimate 642 s,
route repair 128 s, global route 771 s.

The overflow is at the same place as in ``top-route-5``, and the repair's
gain is again mostly lost in the final route. The write bus of ``top-gr-5b``
followed this run.
