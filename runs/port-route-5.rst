port-route-5: write pointer one tree level early, and an ECO that makes no edit
=============================================================================

``make port-route-report THREADS=4`` and ``make port-gds THREADS=6`` on commit
``85b1e58``, rebuilt by make from the clock tree on the placement of run
``port-route-4``, then ``make port-eco THREADS=4`` on ``41d0c26`` and
``signoff run`` with ``signoff/llr_port.toml`` and ``signoff/llr_port_eco.toml``
(``-j 3`` each, beside the top's detailed route). The one change against
``port-route-4`` is the write pointer, clocked one tree level early instead of
two.

Global route
------------

Read as sign-off reads it (parasitics first, SS alone), the worst setup at
global route is +0.8 ps (``core_rx_ready`` into the RX FIFO output register
+6.4 ps, ``core_tx_free`` +5.5 ps), against -19.7 ps for ``port-route-4``. The
stage's own report, whose reference register is picked before any parasitics,
reads -4.7 ps on ``core_tx_valid`` into the write pointer and +2.2 ps of hold
at FF. Overflow is 0.

Detailed route converged to 0 markers in 3,078 s at 6 threads beside the top's
detailed route. The final layout holds 59.5% utilization and 8.0% SLVT::

    pass utilization  (59.5% of 13122 um2)
    pass scan chains  (chains of 1336, 1335, 1335, 1312, 1312, 1311, 1311, 1311 flops)
    pass threshold voltages  (8.0% SLVT)
    6 passed, 0 failed

Sign-off
--------

Setup now meets at every corner and in every mode, and sign-off asks to
remove the setup row. Hold misses at FF on the write pointer::

    fail pending/setup/*: nothing fails under the pending row llr_port:slack:setup/*: remove the row
    fail hold/func_full/TT: -0.001716 ns (at least 0), core_tx_valid to u_tx_fifo.write_bin[3]$_SDFFE_PN0P_/D; 1 of 20861 endpoints miss
    fail hold/func_full/FF: -0.009589 ns (at least 0), core_tx_valid to u_tx_fifo.write_bin[3]$_SDFFE_PN0P_/D; 24 of 20861 endpoints miss, by 0.04579 ns in all

.. list-table::
   :header-rows: 1

   * - check
     - port-route-3
     - port-route-4
     - port-route-5
   * - setup, SS
     - -2.5 (9)
     - -25.1 (87), ECO -13.9 (7)
     - met
   * - hold, TT / FF
     - -5.8 / -13.0 (862)
     - met
     - -1.7 (1) / -9.6 (24)
   * - ``scan_mode`` slew
     - 329.6 ps
     - met
     - met
   * - utilization, SLVT
     - 59.5%, 8.6%
     - 59.6% at global route
     - 59.5%, 8.0%

The write pointer captures ``core_tx_valid`` 700 ps into the cycle and
launches ``core_tx_free``. Two tree levels early it missed setup by 13.8 ps
at SS with its hold met, and one level early it misses hold by 9.6 ps at FF
with its setup met. A pad that mends 9.6 ps at FF costs about 24 ps at SS, so
the pointer has no clock arrival that meets both, and the flow's hold repair
did not see the miss, since its sessions pick the reference register before
reading parasitics and load several corners at once. The causes left for the
next run are the flow's reference and corners and the width of this window
(a ``core_tx_valid`` budget of about 670 ps, which the top reached in run
``top-route-4`` with 600 ps, would open it).

The ECO read setup at SS as +0.1 ps with hold met at SS and wrote the
database unchanged (``setup and hold violations at the start: none``). It
loads the slow corner alone, so it does not see the hold miss at FF, and the
ECO configuration's sign-off fails on the same 24 endpoints.

The rate-mux pulse simulation on this netlist with its extracted delays at
SS, TT and FF (``make sim-mux-sdf``) passes, and so does the scan flush
through all 8 chains (``make sim-scan-port``: 1,392 shift cycles, no chain
failed).

Verdicts::

    SIGNOFF FAIL llr_port (not signed off): 24 passed; failed: slack, electrical, record; open: goals
    SIGNOFF FAIL llr_port_eco (not signed off): 25 passed; failed: frozen, slack, goals, record

``electrical`` fails only on the slew row that this run made empty, and
``record`` because the figures moved since they were recorded (die and core
area, the half-rate throughput of 81 then and 100 now, and others). ``goals``
is the workload's 199 Gb/s. In the ECO configuration ``frozen`` stops with
``frozen.start is the final layout itself``, since the ECO made no edit.

A further trial
---------------

A trial on branch ``port6`` gave ``core_tx_valid`` 670 ps and put the write
pointer back two tree levels early, rebuilt from placement in a folder of its
own. At global route, read as sign-off reads it, setup was -41.9 ps at the
write pointer (its flops placed anew and sized to ``SDFHx4`` in RVT) and
-11.0 ps on ``core_rx_ready`` into the RX FIFO output register, with hold at
FF -2.4 ps on ``core_rx_credit_tc`` into ``u_rx_credit``. It was stopped in
detailed route and is not on ``main``. The three runs show that these two
core-side families move by 20 to 40 ps from one placement to the next, which
points at their structure (a 287-bit enable fan-out from ``core_rx_ready``, a
valid that reaches the pointer through its increment) more than at their
clocks.
