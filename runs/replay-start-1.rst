replay-start-1: the TX FIFO gap at a replay start
=================================================

``signoff run signoff/llr_top.toml --only bench`` on the RTL of ``3090280``,
which registers the beat under the partition's ``core_tx`` pins before the TX
FIFO storage, gives ``bench_gbps_min=199`` against 200, and the figure run of
``make bench-figures`` gives ``bench_replay_latency_max=8``. Since ``3090280``
every port loses two beats in the workload's window, where ``bench-2`` lost one
on port 1 and two on port 3:

::

    LINE port 0: 1500 cycles, pcs0_tx 1498 beats (199 Gb/s at 200G scale), pcs0_rx 1500 beats (200)
    LINE port 1: 1500 cycles, pcs1_tx 1498 beats (199 Gb/s at 200G scale), pcs1_rx 1500 beats (200)
    LINE port 2: 1500 cycles, pcs2_tx 1498 beats (199 Gb/s at 200G scale), pcs2_rx 1500 beats (200)
    LINE port 3: 1500 cycles, pcs3_tx 1498 beats (199 Gb/s at 200G scale), pcs3_rx 1500 beats (200)
    FIGURE gbps_min 199

We rebuilt the sign-off bench with a probe (kept in the build folder, not
committed) bound into ``port_replay`` and ``llr_port``. It prints the start
conditions, the descriptor, the issue and the top's TX FIFO write in every
core cycle, the TX FIFO pointers, and ``read_valid`` and ``pcsN_tx_valid`` at
every port edge. The RTL was not changed.

Trace of port 1
---------------

Times are the core edges that end each cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ns
     - event
   * - 2118.3
     - last new beat at the top's ``tx_valid``, which leaves the TX FIFO full in the core's view
   * - 2119.2
     - staging entries seen empty through the registered view, but the FIFO was written in the previous cycle (``fifo_written``)
   * - 2120.1
     - no free entry in the previous cycle (``fifo_room`` 0, ``core_tx_free`` was 0)
   * - 2121.0
     - ``start_read``, the frame-table read (E0)
   * - 2121.9
     - table word returned, first beat 486, in bank 2
   * - 2122.8
     - descriptor valid, the port's slot is at bank 3
   * - 2125.4
     - ``read_issue`` in bank 2's slot, after three cycles
   * - 2128.1
     - first replayed beat at the top's ``tx_valid``, 8 cycles after ``start_read``
   * - 2129.0
     - first replayed beat written into the TX FIFO storage, 9 cycles after ``start_read``

On the port side the last beat written before the replay was read at
2126.48 ns, and ``read_valid`` was low at the port edges of 2127.76, 2129.04
and 2130.32 ns. The first replayed beat was read at 2131.60 ns. Six port
cycles later, after the transmit pipeline, ``pcs1_tx_valid`` was low in the
cycles ending at 2135.44 and 2138.00 ns, and a control frame filled the middle
one.

Cause
-----

The TX FIFO receives nothing from the last new beat until the first replayed
one. Each part of that gap is a rule of the present RTL:

.. list-table::
   :header-rows: 1

   * - port
     - gap (core cycles)
     - staging view
     - FIFO room wait
     - table read and descriptor
     - slot wait
     - access, macro, staging entry
     - beats lost
   * - 0
     - 10
     - 1
     - 2
     - 2
     - 2
     - 3
     - 2
   * - 1
     - 11
     - 1
     - 2
     - 2
     - 3
     - 3
     - 2
   * - 2
     - 10
     - 1
     - 1
     - 2
     - 3
     - 3
     - 2
   * - 3
     - 8
     - 1
     - 1
     - 2
     - 1
     - 3
     - 2

The beats already in the FIFO cover a gap of about 6 core cycles. The FIFO is
full in the core's view when the last new beat goes in, part of that count is
reads that the core has not seen yet, and a new write reaches the port side
only after the input register, the storage write and two port-clock
synchronizer stages. The gap therefore has to be at most 6 cycles, while the
start rules give 7 to 11. The wait for a free entry is never shorter than one
cycle here, because the last new beat was written in the cycle before the
staging entries are seen empty.

To find how far a local change in ``port_replay`` would go, we tried three
variants in a scratch copy of the RTL (not committed):

- direct issue: the first read of a replay is issued from the frame-table
  word in the cycle it returns when its bank's slot is there, which takes the
  three-cycle slot wait out
- no room wait: the start ignores ``fifo_room`` and ``fifo_written``. This is
  not safe, because the latency below then depends on the PCS taking beats.
- both together

.. list-table::
   :header-rows: 1

   * - RTL
     - gap, ports 0 to 3 (core cycles)
     - beats lost, ports 0 to 3
     - ``gbps_min``
     - latency at ``tx_valid``, max
   * - ``3090280``
     - 10, 11, 10, 8
     - 2, 2, 2, 2
     - 199
     - 8
   * - direct issue
     - 10, 7, 6, 8
     - 2, 1, 0, 2
     - 199
     - 7
   * - no room wait
     - 6, 7, 6, 8
     - 0, 1, 0, 2
     - 199
     - 7
   * - both
     - 6, 7, 6, 8
     - 0, 1, 0, 2
     - 199
     - 7

A gap of 6 loses nothing, 7 loses one beat and 8 or more loses two (one
port cycle of the three in port 1 carried a control frame). Even the unsafe
variant leaves ports 1 and 3 short, because the table read, the slot wait and
the bank read still take up to 7 cycles after a start that can come no
earlier than one cycle after the last new beat. No change local to the
replay start closes the gap at every bank phase, so the RTL is unchanged.
Line rate through a replay needs the frame-table read and the slot wait to
overlap the last new beats. The read would then come before those beats are in
the FIFO, and the latency could no longer be bounded from it while the PCS may
hold the FIFO full.

Replay latency
--------------

The monitor of ``make bench-figures`` counts from ``start_read`` to the top's
``tx_valid`` and measured 5 to 8 over all runs, 8 in the workload on ports 1
and 2 (first beat waiting three cycles for its slot). Since ``3090280`` the
partition writes the storage one cycle after ``tx_valid``, so these replays
reach the storage 9 cycles after the frame-table read, against the limit of
8. The figure check had kept its limit of 8 at ``tx_valid`` and passed; it now
holds 7 there and fails this run:

::

    bench_replay_latency_max              8  limit 7  FAIL
    bench_max_replay_latency_max          8  limit 7  FAIL
    bench_replay_count                    4  above 0  ok
    FAIL bench_replay_latency_max is 8, over 7

The direct issue above brings the maximum back to 7, and with it all twelve
bench runs pass with at most 7 (first seed, counted by the probe). It puts the
frame-table output on the path to the bank's access stage and to the staging
entries, which the replay engine has kept to registers for timing. The RTL
assertion ``replay_latency`` still allows 8 cycles to ``tx_valid``.

Figures
-------

All on the unchanged RTL of ``3090280``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``llr_top`` bench
     - 25 of 25 items, ``bench_gbps_min`` 199, ``bench_gbps_half_min`` 100, ``bench_rescale_cycles`` 26
   * - ``llr_port`` bench
     - 18 of 18 items, ``bench_gbps_min`` 199, ``bench_gbps_half_min`` 100, ``bench_rescale_cycles`` 26
   * - ``llr_top`` mutants
     - 29 of 30 over all modules (bar 26), 15 of 20 in control logic (bar 14)
   * - ``llr_top`` coverage
     - lines 99.7%, branches 99.3% (bar 90%)

The top's survivors are the withdrawn-request branch of ``rescale_ctrl``,
which no test at the pins can reach (``bench-2``), and the control survivors
``link_sync`` ``nack_toggle``, ``port_replay`` ``flushing_north``,
``port_staging`` ``out_open``, ``port_admission`` ``slow_ok`` and ``tail_next``,
the same as in ``bench-2``. They were not analysed further.

Not run
-------

The variants were run with the bench's first seed only, the direct issue in
all twelve runs and the others in test=workload alone, and on no netlist. The
timing of the direct issue was not estimated. The partition's mutants and coverage, the gate-level
bench and the layout flow were not run.

After this run
--------------

The TX FIFO input register of ``3090280`` was taken out again in ``2965adc``,
for the latency above. The storage is again written at the edge that ends the
top's ``tx_valid`` cycle, so the worst replay reaches it 8 cycles after the
frame-table read, at the limit, and the figure check keeps its limit of 8 at
``tx_valid``. Its change to 7 and the test input for it were not taken over.
Without the input register the beats in the FIFO cover about one cycle more,
and the workload of the same RTL lost one beat on port 1 and two on port 3
(``bench-2``). The start rules of the table above are unchanged by the revert,
so the throughput miss stands with the same cause.
