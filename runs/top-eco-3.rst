top-eco-3: the top's ECO, repaired on top-route-6 and routed again in full
==========================================================================

``make top-eco THREADS=12`` on the routed top of run top-route-6, with the
scripts of commit ``885337b``. The repair
session (``flow/top_eco.tcl``, ``flow/top_eco_ports.tcl``) writes the
legalized database, and a second session (``flow/top_eco_route.tcl``) routes
every signal net again with the top's own global and detailed route settings,
then fills, extracts and writes the final views. The stage took 5,931 s.

The ECO routes clean but times worse than the database it started from, so
it mends nothing. The repair is made on top-route-6's extracted parasitics,
and the full route that follows gives every net new wires, so the repair's
gains are lost and new misses appear.

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - credit feedthroughs
     - 48 nets, 84 buffers placed again, 108 added; repeaters that fell in the
       macro row moved to its edge
   * - buffers at the pins
     - 79 ports whose net reached a cell more than 60 um away
   * - hclk leaves
     - 4 buffers on the two leaves of the register file
   * - tie cells
     - 54 TIEHI, 67 TIELO
   * - ``repair_design``
     - 44 buffers in 80 nets
   * - ``repair_timing -setup``
     - 64 cells resized (51 Vt swaps), 3 pin swaps
   * - ``repair_timing -hold``
     - 805 hold buffers on 795 endpoints
   * - legalization
     - 1,161 cells added, 132 changed, 2,356 nets changed, largest move 38.6 um

Route
-----

The global route converged with no overflow after 13 of its 20 congestion
iterations (11 min, 2,142,739 um). The detailed route took 70 minutes at 12
threads and followed top-route-6's own route closely::

    iteration   0     1     2     3    4    5   6   7   8   9  10  11  12 to 63
    markers 39,412 9,296 6,769 1,214  523  158  86  59  38  28  20  20      1

One marker is left, an M2 spacing between ``bank_data[91]`` and the pin
shapes of bank 0's second macro at (57.01, 281.33) um.

Timing
------

From the ECO session's own three-corner timing, ``func_full``, after
extraction (``6_eco_final.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - start (top-route-6 in the session)
     - after repair, estimate
     - after the route
   * - setup WNS (ps)
     - -68.9
     - -39.5
     - -76.2
   * - setup TNS (ps)
     - -1,745.7
     - -274.9
     - -2,883.5
   * - hold WNS (ps)
     - -8.4
     - +10.0
     - -14.1
   * - pins over the slew limit
     - 83
     - 17
     - 146, worst 509.9 ps

The credit input ``sw1_rx_credit_beats[4]`` now leaves its pin through a
buffer 4 um away, and the wire from the pin costs 12.7 ps in place of 76 ps.
The run across the macro row, 92 um between the repeaters above and below
it, still costs 73.4 ps, and the chain reaches the partition pin 182 ps after
the pin against 200 ps before. The clock tree's new wires moved the launch
reference by +4.9 ps and the partition's ``clk_core`` pin by -4.4 ps, so the
slack is -69.7 ps, as before::

    440.0  969.4 v input external delay
     73.4 1110.8 v feed_sw1_rx_credit_beats_4__250807/Y (BUFx12f_ASAP7_75t_SL)
    186.4 1075.3   clock network delay (propagated)
     46.2 1094.8   library setup time
                    -69.7   slack (VIOLATED)

The 440 ps budget counts from the mean arrival at the top's registers
(529.4 ps), while the partition's pin is clocked at 186.4 ps and its
registers about 70 ps ahead of the top's (top-route-6, flat). No buffering of
a 245 um run in 150 ps closes that. The partitions' ``clk_core`` pins must
be clocked later by the top's tree, which is also the flat skew miss.

The worst path is a new one, from ``g_port[3].u_staging.write_bank[2]``
across the bank channel to bank 0, where an ``AO21x1`` now drives 24.3 fF of
new wire with 319.5 ps of slew. The repair never saw that wire.

Checks
------

``signoff run signoff/llr_top_eco.toml -j 8 --record --only
slack,electrical,drc,lvs,frozen,equiv``, the checks that the ECO can change,
beside the flat runs and the hand-off (run handoff-2)::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  frozen       5 of 5 items passed, 292 s
    PASS  drc          3 of 3 items passed, 1839 s
    FAIL  electrical   10 of 19 items passed, 1852 s
            fail slew/func_full/SS: 138 pins over; worst g_bank[2].u_bank.cell_2003/B 0.5099 ns (at most 0.32)
    FAIL  slack        62 of 66 items passed, 1853 s
            fail setup/func_full/SS: -0.089427 ns (at least 0), sw1_rx_credit_beats[4] to u_port1/core_rx_credit_beats[4]; 133 of 34289 endpoints miss, by 3.788 ns in all
            fail hold/func_full/FF: -0.014113 ns (at least 0), g_port[0].u_staging.data[1][11]$_DFFE_PP_/QN to g_bank[1].u_bank.stage_data[11]$_DFF_P_/D; 27 of 34229 endpoints miss, by 0.1263 ns in all
    PASS  lvs          7 of 7 items passed, 1978 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL llr_top_eco (not signed off): 4 passed; failed: slack, electrical

Sign-off's own extraction reads the credit path 19.7 ps worse than the ECO
session's. The router's one marker is not a DRC error in sign-off's deck.

The project's checks on the ECO's netlists:

.. list-table::
   :header-rows: 1

   * - check
     - top-route-6
     - top-eco-3
   * - flat setup at SS, ``func_full``
     - -131.5 ps
     - -97.0 ps on 783 endpoints
   * - flat hold at FF, ``func_full``
     - -17.6 ps
     - -14.1 ps on 39
   * - flat shift hold at FF
     - -32.9 ps
     - -31.9 ps on 8
   * - ``rst_core_n`` bound
     - -33.8 ps
     - -9.8 ps
   * - ``clk_core`` skew / insertion, flat, SS
     - 178.0 / 600.4 ps
     - 194.5 / 616.5 ps
   * - hclk clock-pin slew, flat, TT
     - 154.8 ps
     - 52.2 ps
   * - four-state reset (``make sim-reset``)
     - 98 of 98
     - 98 of 98
   * - scan flush (``make sim-scan-top``)
     - 40 of 40
     - 40 of 40

Not run on this run: the other sign-off checks (``routing``, ``clocks``,
``ir``, ``crossings``, ``rtl``, the bench and gate-level bench, coverage,
mutants and the rest), since a full run takes about 2.4 hours.

Next
----

The repair has to follow the route: extraction, a repair on the extracted
parasitics, and an incremental route of the few nets it changes, as the
top's global-route stage does on its own route. That is not built yet.

The placement after the ECO, coloured by unit, is ``runs/llr_top_eco_top-eco-3.png``.
