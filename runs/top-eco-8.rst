top-eco-8: post-route fixes read from the extraction, with sizing for setup and port registers moved towards the clock mean
===========================================================================================================================

``make top-eco THREADS=12`` at commit ``e6edbe5``, on the rerouted and filled
ECO of top-eco-6 (``6_eco_filled.odb`` and its extraction, as in top-eco-7;
the repair, route and rip-up stages matched their stamps and were not run
again). Two stages ran: the post-route fixes (``flow/top_eco_fix.tcl``,
rewritten) and the Vt swaps, then the GDS. A trial of the fix stage up to
its route, in a scratch folder, had shown that the timer names a cell with
plain brackets while the database escapes them, so that the draft's slew
repair found no driver with a bracket in its name; the stage now looks a cell
up both ways. Nothing else ran beside the stage's route.

What the fix stage does now
---------------------------

In this order, on the routed, filled and extracted ECO, with SS, TT and FF
loaded:

- The net that the rip-up stage's last marker report names (``net43399``)
  is taken off its driver and put back, so that the global router gives it a
  new route, and each of its markers against a macro becomes an M2 routing
  obstruction for the fix route: a strip from 0.1 um outside the macro's
  edge to the edge, over the markers' span and 10 um beyond
  (56.924 to 57.024 um by 313.532 to 336.394 um). The strip is taken out
  once the route has ended.
- Seven ``clk_core`` leaves with a sink over 72 ps at SS get a second buffer;
  their slow sinks move to it where they are at most half of the leaf (1 to
  12 of 15 to 22 sinks), else the farther half does.
- New nets get a wire capacitance from their pins' bounding box
  (0.173 fF/um), so that the repairs after it see them.
- Port registers on the ``swN_*`` ports against the mean of the early
  ``clk_core`` arrivals at SS (482.8 ps over 13,621 registers): one register
  more than 40 ps early (``g_port[1].tx_skid_open``, -49.2 ps) moved behind a
  new buffer after its leaf; eight of port 2's TX skid registers, 41.1 to
  47.9 ps late on ``clknet_leaf_129_core_clock_regs``, moved to a new buffer
  beside that leaf.
- Slew read from ``report_check_types`` on the extraction: 153 violator lines
  at the start; 94 drivers sized up in four rounds, then 15 nets split by a
  ``BUFx12f``, and none left in the stage's own estimate.
- Setup by sizing only (``repair_timing -setup``, no buffers, clones, pin or
  Vt swaps): 541 cells sized up, worst setup from -112.6 to -26.4 ps in the
  stage's view.
- Hold at three corners with 5 ps of margin: 119 buffers.
- 143 cells added and 296 changed, 906 nets changed; largest move in
  legalization 8.2 um.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - post-route fixes, route of the changed nets, fill, extraction
     - 3,536 s
     - the detailed router kept every other wire and went from 6,050
       markers in iteration 0 to 95 by iteration 7, 6 by iteration 11 and
       none in iteration 18; no rip-up pass was needed
   * - Vt swaps on the fixed ECO's extraction
     - 360 s
     - 9 swaps chosen, none undone for hold
   * - GDS
     - about 5 min
     - 223 cells

Timing in the ECO's own sessions
--------------------------------

Three corners loaded, ``func_full``, on OpenROAD's own extraction (not
sign-off's). Slew counts the violator lines of ``report_check_types`` over
all corners loaded.

.. list-table::
   :header-rows: 1

   * - database
     - setup, worst (SS)
     - setup TNS
     - hold, worst
     - slew lines over 320 ps
   * - the start, top-eco-6's rerouted and filled ECO
     - -112.6 ps
     - -2,690.7 ps
     - -9.8 ps (FF)
     - 153
   * - after the fixes and their route (``6_eco_fixed.odb``)
     - -23.4 ps
     - -372.7 ps
     - -9.5 ps
     - 16
   * - after the Vt swaps (``6_final.odb``)
     - -24.9 ps on 3 endpoints, all credit inputs into ``u_port0`` and
       ``u_port3``
     - -35.9 ps
     - -5.5 ps (FF), ``sw3_tx_sop`` into
       ``g_port[3].u_tx_skid.control[0][0]``
     - 16
   * - top-eco-7 after its Vt swaps, for comparison
     - -24.4 ps
     - -74.5 ps
     - -8.0 ps (FF)
     - 112

The worst setup path left is ``sw0_rx_credit_beats[3]`` into
``u_port0/core_rx_credit_beats[3]``: 440 ps of input delay from the mean,
then four ``BUFx12f`` from the pin at y = 424.4 um down the channel west of
bank 0 to the partition's pin at y = 179.5 um. The stage from ``wire50290``
(y = 361.3 um) to ``feed_sw0_rx_credit_beats_3__251151`` (y = 270.8 um)
takes 75.7 ps, most of it on the 90 um of wire between them, past the bank
macros where no buffer stands. The hold miss is one of port 3's skid
registers, clocked 71 ps after the input's reference at FF, after four hold
buffers.

The ECO's final placement, coloured by unit, is ``runs/llr_top_eco_top-eco-8.png``
(``scripts/layout_image.py`` on ``build/llr_top_eco/6_final.def``); the
picture of top-eco-7 is ``runs/llr_top_eco_top-eco-7.png``.

Sign-off
--------

``signoff run signoff/llr_top_eco.toml -j 12 --record --out
build/signoff/llr_top_eco`` at commit ``e6edbe5``, 8,185 s, reads
``SIGNOFF FAIL``: 24 checks pass, and routing failed only on its pending
row, since nothing failed under it any more (``remove the row``). The
router marker at the west edge of ``g_bank[0].u_bank.u_macro1`` that
top-eco-6 and top-eco-7 had is gone. The row was removed, and
``signoff run signoff/llr_top_eco.toml --only routing --out
build/signoff/llr_top_eco_routing`` on the same database, at the same
commit with the row removed, then passed 6 of 6 items (891 s, ``SIGNOFF
PARTIAL``, since only that check ran).
Every other item that fails stands in ``signoff/pending`` (slack, clocks,
electrical, levels, goals). Check lines are in ``runs/top-eco-8_signoff.txt``;
the figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - top-eco-7
     - top-eco-8
   * - verdict
     - ``SIGNOFF OPEN``, 24 checks pass
     - ``SIGNOFF FAIL`` on the stale routing row, 24 checks pass; open:
       slack, clocks, electrical, levels, goals
   * - setup, SS, func_full and func_half
     - -24.4 ps on 4, TNS -68.4 ps
     - -26.3 ps on 4, TNS -40.2 ps: the credit inputs alone
       (``sw0_rx_credit_beats[3]`` into ``u_port0``, then ``sw3 [3]``,
       ``sw0 [4]`` and ``sw1 [4]``); the bank paths meet it
   * - hold, FF
     - -7.4 ps on 6, TNS -14.1 ps
     - -5.2 ps on 2, TNS -5.2 ps: ``sw3_tx_sop`` into
       ``g_port[3].u_tx_skid.control[0][0]``, and a scan hop at -0.0 ps
   * - slew over 320 ps, SS / TT / FF / shift
     - 94 / 52 / 64 / 9
     - 16 / 0 / 0 / 4, worst ``eco_slew_951332/A`` at 356.7 ps, the input
       of one of the fix stage's own slew buffers
   * - clock-pin slew at TT
     - 70.2 ps on 4 pins
     - 67.7 ps on 3 pins, port 1's skid registers, still on
       ``clknet_leaf_92_core_clock_regs``
   * - ``clk_core`` port registers from their mean, SS
     - 46.3 ps on 13
     - 47.0 ps on 13, port 0's class-ready registers early (476.3 ps
       against 523.3 ps)
   * - routing
     - 1 marker
     - no marker
   * - IR drop, DRC, LVS, equivalence, registers against the RTL, frozen,
       SDC, constraints, exceptions, crossings, gate-level bench, mutants,
       coverage, macros, power, grid
     - pass
     - pass

The project's checks on the netlists of top-eco-8: ``make
top-eco-final-check`` passes 7 of 7 (chains of 1,467 to 1,468 and 54 flops,
2.5% SLVT), ``make sim-reset`` 98 of 98 watched signals, and ``make
sim-scan-top`` 43 of 43 chains in 1,524 shift cycles. Flat timing is
``flat-4`` and the hand-off views are ``handoff-6``.

Not done
--------

- The credit inputs' 90 um unbuffered run beside bank 0 has no repeater in
  the fix stage.
- The port-register moves were judged against this session's mean of the
  early arrivals at SS, which is not sign-off's figure (523.3 ps in
  top-eco-7's sign-off against 482.8 ps here); the mean that sign-off takes
  was not reproduced.
