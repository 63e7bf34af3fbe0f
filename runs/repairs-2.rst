repairs-2: restart tag across resets asserted together, replay reads at the ACK's cycle, replay-latency assertion at a cut
==========================================================================================================================

Simulation of ``72e900c`` against the Interface showed two defects left after
``repairs-1``, and the new bench case for the second showed a third. Each was
mended in the RTL and each has a bench case that fails on the old RTL and
passes on the new. The RTL changes are ``723133f`` (restart tag, assertion)
and ``90e5144`` (replay reads); the bench cases are ``dddd243``, ``9d73174``
and ``14f4b3c``.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - repair
   * - after ``rst_core_n`` and ``rst_port_n`` asserted together, a stale ANSWER of the earlier epoch's tag was taken, the old frame 0 was delivered, and the partner's new frame 0 was dropped as a duplicate (7 of 8 new frames out)
     - such a reset cleared the tag to 0, the value of the epoch before it when that also began with both resets; nothing in the block tells such a reset from power-up
     - the tag has no reset and steps at the start of every reset of the link, whichever pins are asserted; its power-up value is arbitrary
   * - the replay-latency assertion fired when a covering ACK cut a replay before its first TX FIFO write
     - ``served`` did not count the cut, because ``active`` stays high through the flush
     - the cut request counts as served
   * - a replay read a frame in the cycle in which the engine took the ACK that retires it, and sent it; with the ACK crossing in four steps, frames 98 and 99 went out 43 and 61 port cycles after the ACK that covered them, against 32 + J = 36
     - a read was dropped only when the ACK had passed the frame after the one read
     - a read of a frame that the same cycle's ACK retires is dropped when it lands, and the replay starts again from the oldest frame left; the latency assertion counts that restart as served

Tests
-----

Lines from the bench on the old RTL::

    CHECK FAIL 6735.0 ns: port 0: 7 of 8 new frames delivered, 8 frames at sw0_rx, 1 lost, 0 waiting
    CHECK FAIL 2113.7 ns: pcs0_tx: INIT with tag 0 after 1 resets of the link since the INIT with tag 0
    %Error: port_replay.sv:564: Assertion failed in llr_tb.dut.g_port[0].u_replay: 'assert' failed.
    CHECK FAIL 13425.1 ns: pcs0_tx: replay of frame 99 started 61 port cycles after ACK 100 covered every outstanding frame, over 36

.. list-table::
   :header-rows: 1

   * - defect
     - case
     - old RTL
     - new RTL
   * - stale ANSWER after both resets
     - ``test=link_restart`` (partition), first case after bring-up; a tag-step check on every INIT of every run
     - fails on seeds 1 to 16 (also ``test=reset_min`` on the tag step)
     - passes on seeds 1 to 16, and from a random power-up state
   * - latency assertion at a cut
     - ``test=replay_stop`` (top), sweep of a covering ACK over a replay's table read
     - fails on 40 of 40 seeds
     - passes on 40 of 40
   * - read at the ACK's cycle
     - ``test=replay_stop`` (top and partition), a covering ACK released 40 to 59 core cycles after a new frame's sop, so that its steps reach the engine in the cycles of a waiting replay's start read and prefetch
     - fails at the default plusargs (frame 160 started 56 port cycles after ACK 161, over 36) and on 31 of 40 seeds
     - passes at the default plusargs (latest covered replay 24 port cycles after the ACK) and on 40 of 40 seeds

The seeds of the third row were first run on ``test=replay_stop`` as it
stood at ``04ed62a``: seeds 10, 21, 23, 25, 26, 32 and 39 failed as above
(38 to 61 port cycles against 36), and on ``90e5144`` all 40 pass. In a copy
in which each replayed frame's first bank read was held back four more
cycles, the assertion still failed in seven runs, so the new exemptions do
not hide a late write.

On ``14f4b3c`` (RTL of ``90e5144``), ``signoff run --only design,bench``
passes on both configurations, with 35.8 s (top) and 32.9 s (partition) of
Verilator time over the twelve runs, taken four runs at a time on a loaded
machine. ``--only mutants,coverage`` on the top passes: mutants 28 of 30 and
15 of 20 in control logic, lines 99.85% and branches 99.68%. The partition's
mutants on ``dddd243`` pass at 26 of 30 and 16 of 20, and its whole sign-off on
this RTL is in ``port-route-8.rst``. ``bench_gbps_min`` stays 199 and the
rescale figure 26 cycles.

``make model-overlap`` now seeds the old rule (the overlapping reset clears
the tag) and stops on "ACK beyond the last frame sent" after 233,138 states in
5 s. With the repair the overlapping reset steps the tag as a core reset does,
which the ``CORE_RESET`` run covers; that run takes over five minutes and was
not run again.

The four-state reset check leaves out the tag field and FCS of an INIT, which
the tag without reset makes unknown there; it was not run on this RTL, since
the top is not routed (below).

Open
----

- The tag's power-up value is arbitrary, so a four-state simulation cannot
  show the first INIT's tag and FCS.
- A frame whose eop is accepted while an ACK crosses is still replayed
  (Interface, "Transmit rules").
- At the pins, a start read that meets the ACK that retires its frame is not
  told from a legal read one cycle earlier, so the third case is caught only
  where a prefetch also meets an ACK step (delays 48 and 49 of the sweep at
  the default plusargs, not 47), and it misses on 9 of 40 seeds of the old
  RTL.
- A prefetch one core cycle before the ACK step that retires its frame is
  kept, as the Interface allows for a frame read before its ACK. Behind a long
  replayed frame that frame could start later than 32 + J port cycles after
  the ACK; no run has shown it (the worst in the sweep is 25), and nothing
  shows that it cannot happen.
- The top's bench takes 35.8 s of its 40 s under load.
