port-route-8: the partition on the RTL of repairs-2
====================================================

``make port-eco THREADS=8`` from an empty build folder on commit ``723133f``
(the partition's RTL, SDC and flow are the same at ``90e5144`` and later, since
the later RTL change is in the top's replay engine), then ``signoff run
signoff/llr_port_eco.toml -j 4 --record`` and ``signoff run
signoff/llr_port.toml -j 3 --record`` on ``14f4b3c``, beside the top's flow.
Against ``port-route-7`` the RTL has the restart tag without reset and
without the port-reset synchronizer that only the tag read.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, scan, floorplan, power grid
     - 26, 24, 5, 22
   * - placement, clock tree, hold (func_half, scan_shift)
     - 133, 128, 62, 59
   * - global route, detailed route, final
     - 332, 2,533, 78

The detailed route ended with no marker. ``make port-final-check``::

    pass utilization  (59.6% of 13122 um2)
    pass scan chains  (chains of 1336, 1335, 1335, 1312, 1312, 1312, 1312, 1311 flops)
    pass threshold voltages  (8.3% SLVT)
    6 passed, 0 failed

Setup at SS missed by 3.8 ps on 4 outputs (worst ``core_clk_is_half``), and
the ECO stage mended it with 4 Vt
swaps on the routed wires::

    final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.220 |        0.0 |        0.0 |      0 | core_ack_seq[6]
    Vt swaps made: 4

Sign-off of the ECO
-------------------

::

    FAIL  slack        54 of 57 items passed, 337 s
    FAIL  clocks       16 of 21 items passed, 1493 s
    PASS  mutants      2 of 2 items passed, 2544 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL llr_port_eco (not signed off): 25 passed; failed: slack, clocks; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record

Equivalence, registers against the RTL, crossings (16 of 16), frozen, DRC,
LVS, routing, IR drop (0.33% on VDD, 0.36% on VSS), the gate-level bench (24 of
24), coverage (lines 100%, branches 99.7%) and mutants (26 of 30, 16 of 20 in
control logic) pass. The slack and clocks misses had no pending rows for the
ECO configuration; rows were added with the figures below.

.. list-table::
   :header-rows: 1

   * - check
     - port-route-7
     - port-route-8 (ECO)
   * - setup, SS (ps)
     - +1.6
     - +0.2 (-3.8 before the ECO)
   * - hold, FF, functional (ps)
     - -14.3 on 5
     - -7.8 on 1 (``core_rx_credit_beats[6]``)
   * - shift hold, FF (ps)
     - -12.7 on 2
     - -0.6 on 1 (``scan_en``)
   * - removal, scan_shift, FF (ps)
     - -21.3 on 2
     - met
   * - ``clk_core`` port registers from the mean, SS (ps)
     - 48.0 on 148 (RX FIFO output register late)
     - 51.3 on 3 of 2,734 (TX FIFO entry 6 early, 188.4 against a mean of 239.7)
   * - clock-pin slew, TT (ps)
     - 68.3 on 8
     - 61.5 on 7 (``u_tx_fifo.u_read_sync``)

The hold miss is the credit input path, whose 0 ps minimum input delay leaves
no margin. The global-route stage had repaired it to +3.0 ps on its own
parasitics, so the routed clock took 10.8 ps from it. The early entry registers
sit behind the SLVT version of the entry's clock gate.

Not run on this layout: ``make sim-mux-sdf``. The four-state reset and the
scan flush, which need the routed top, ran later with ``top-route-8`` (see its
record).

Trials that are not in the flow
-------------------------------

- The ECO was run again on this layout with the eight TX FIFO entry gates
  that were SLVT (three were found) swapped to their RVT twins, wires kept,
  and ``--only slack,clocks`` read the port registers 54.3 ps from their mean
  on 1 register, against 51.3 ps on 3 without it: ``storage[6][84]`` stayed at
  188.2 ps and the mean moved to 242.5 ps. Its gate is not one of those
  swapped, so the swap does not close the miss, and it was left out of the
  flow. Setup stayed at +0.2 ps and hold as above.
- A global-route hold margin of 20 ps instead of 10, for the credit inputs,
  was run from this layout's hold stage through detailed route (no marker),
  final stage and ECO, in a separate build folder. ``signoff run
  signoff/llr_port_eco.toml --only slack,clocks`` on it read FF hold -5.7 ps
  on the same credit input (against -7.8 ps), setup +0.1 ps, and the port
  registers 51.1 ps from their mean on 1 register: the margin does not close
  the hold miss, and the flow keeps 10 ps.

Added later: the partition before its ECO
-----------------------------------------

``make port-gds`` then wrote ``build/llr_port/6_final.gds``, and ``signoff run
signoff/llr_port.toml --only drc,lvs -j 2`` at commit ``922d245`` passed both:
LVS 7 of 7 items (89 s), DRC 3 of 3 (823 s, the deck on 36 of the die's 144
windows). The whole run of ``signoff/llr_port.toml`` was not repeated.

Added later: the ECO's sign-off with its pending rows
-----------------------------------------------------

``signoff run signoff/llr_port_eco.toml -j 3 --record`` on commit ``a15283c``,
beside the top ECO's route, on the same ECO database: ``SIGNOFF OPEN`` with 25
checks passing, in 3,504 s. Slack, clocks and goals are open on their pending
rows with the figures above (hold -7.8 ps at FF, shift hold -0.6 ps, port
registers 51.3 ps from their mean, clock-pin slew 61.5 ps at TT, 199 against
200 Gb/s); every other check passes as before, mutants 26 of 30. The record's
figures equal those of the first run, so ``runs/signoff.csv`` is unchanged.
The verdict lines are in ``runs/port-route-8_eco_signoff.txt``.
