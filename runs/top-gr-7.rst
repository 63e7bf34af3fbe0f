top-gr-7: the write bus per port through make
==============================================

``make top-global-route THREADS=5`` on commit ``929c39f`` (the write bus of
``top-gr-5b`` merged), in ``build/llr_top``, on the partition views of
``port-route-6``. Make rebuilt the top from synthesis. The partition's
sign-off ran beside it, then a CI trial. No detailed route and no sign-off of
the top ran.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-gr-6`` (sixteen write buses)
     - ``top-gr-7`` (a write bus per port)
   * - route estimate, setup WNS / TNS (ps)
     - -138.6 / -7,758
     - -107.9 / -7,988
   * - route estimate, overflow (edges)
     - not kept
     - 43
   * - repair session, setup before and after (ps)
     - -130.1 to -50.3
     - -98.9 to -40.5 (TNS -4,595 to -317)
   * - final route, setup WNS / TNS (ps)
     - -153.5 / -3,699
     - -82.8 / -1,510
   * - final route, hold (ps)
     - -26.9
     - -18.7
   * - final route, overflow M2 / M4 / M6 (edges)
     - 167 / 107 / 48 (323, M5 1)
     - 18 / 24 / 9 (51)
   * - slew and capacitance violators
     - 374
     - 121
   * - clk_core sinks of the top, min to max (ps)
     - not kept
     - 503.3 to 614.3 (111.0)

Stage times at 5 threads: place 589 s, hold 235 s and 230 s, route estimate
532 s, route repair 137 s, global route 654 s.

The overflow that is left is in the channels of banks 1 and 2 and along
the staging band below them (``runs/top-gr-7_congestion.png``). The clock
arrivals by group are in ``runs/top-gr-7_global_route.txt``: the bank
channels reach 614.3 ps, 19 ps over the 595 ps insertion target, and the top's
sinks span 111 ps against 100.

Not run: detailed route, sign-off, flat timing, and the top's netlist checks
on the new RTL. CI on ``be58eab`` ran the top's bench, coverage and mutants on
it: lines 99.7%, branches 99.3%, mutants 29 of 30 and 15 of 20 in control.
