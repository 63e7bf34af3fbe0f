repairs-1: replay stop, rate after a port reset, AHB-Lite across the core reset, FIFO depth, restart tag
=====================================================================================================

Simulation against the Interface and the Protocol models showed eight
functional defects in the RTL of ``ed8d8b2`` and later. Each was mended in the
RTL, and each got a case in the project's own bench (or, for the FIFO depth, a
check of its own) that fails on the old RTL and passes on the new. The RTL
changes are the merges ``24c9bd3`` (replay engine), ``f114d0f`` (rescale
controller, rate mux, AHB registers, FIFO depth) and ``224bc85`` (restart
tag), with ``2a08559`` on top; the bench cases are ``5800891``, ``d6a2fb1``,
``528dabc`` and ``18e4822``.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - repair
   * - a covering ACK during a replay cut a new frame, which was lost and later sent with stale beats and a good FCS
     - the cut was judged from ``oldest_seq == end_seq``, which holds while a new frame is in admission, and the cut frame's ``eop`` was never accepted
     - a replay is cut only once it has read the frame table, which waits for admission to stop at a frame boundary; a replay still waiting ends with no cut
   * - a replay started at, and went on through, frames that an ACK had retired
     - the start frame was captured at the request and never moved, and read-ahead ignored ``oldest_seq``
     - the waiting start follows the ACK; a retired next frame restarts the replay from the oldest frame left once the staging entries drain
   * - after ``rst_portN_n`` the rate did not follow ``pcsN_rate_half``
     - the mux select and the controller took the level only in the core reset, and a pending change waited for an idle path that a down link never gives
     - either reset loads the select from ``pcsN_rate_half`` and ends a pending handshake; the controller acknowledges a request still high after the reset once the clock shows the rate
   * - an AHB read whose data phase met ``rst_core_n`` returned 0
     - the core answered the request toggle in its reset
     - the core answers only while out of reset, and a bus-side synchronizer of the bus reset aligns the handshake at power-up
   * - ``ahb_hreadyout`` changed at both edges of ``rst_core_n`` asynchronously to ``hclk``
     - the core domain's synchronized reset was ANDed into it
     - it comes from an ``hclk`` register, gated only by the bus reset, which AHB-Lite asserts asynchronously
   * - ``FIFO_DEPTH`` other than 8 lost beats or could not carry line rate
     - nothing rejected another depth
     - both FIFOs stop elaboration for any depth but 8
   * - the replay-latency assertion fired on a port reset
     - the property was disabled only by the core reset
     - it is skipped when a port reset or a restart is seen inside its window
   * - after ``rst_core_n`` a stale ANSWER of tag 0 lost a frame
     - the restart tag returned to 0 at every core reset, and an end in INIT took an ANSWER before sending its own INIT
     - the tag is cleared only when both resets are asserted together and stepped by every other link reset; an end in INIT takes an ANSWER only after its own first INIT has left

Tests
-----

Lines from the bench on the old RTL::

    CHECK FAIL 15447.2 ns: pcs0_tx: new frame 114 cut after 60 of its 76 beats
    CHECK FAIL 13271.2 ns: pcs0_tx: replay of frame 97 started 68 port cycles after ACK 100 covered every outstanding frame, over 36
    [17967000] %Error: port_replay.sv:479: Assertion failed in llr_tb.dut.g_port[0].u_replay: 'assert' failed.
    STATUS[0] = 0x1 after a reset to 100G, expected the link up at 100G with no rate change pending
    port 1: no pcs1_rate_ack within 4000 ns after a reset during a drop, with the request still high
    port 0: first frame after rst_core_n has type 2 op 2, expected INIT

.. list-table::
   :header-rows: 1

   * - defect
     - case
     - old RTL
     - new RTL
   * - covering ACK, retired frames, port reset at a replay start
     - ``test=replay_stop``
     - fails
     - passes
   * - rate after a port reset, with and without a pending request
     - ``test=reset_port``
     - fails
     - passes
   * - AHB access across ``rst_core_n``, ``ahb_hreadyout`` only at ``hclk`` edges
     - ``test=ahb``
     - fails (ID read as 0, ``ahb_hreadyout`` changed between edges)
     - passes
   * - stale ANSWER after a core reset
     - ``test=link_restart`` (partition)
     - fails
     - passes
   * - FIFO depth
     - ``tb/test_fifo_depth.py`` in ``make ci``
     - every depth elaborates
     - 4 to 7 stop on the depth check's message in Verilator and Yosys, 8 passes

On ``18e4822``, ``signoff run --only lock,design,bench`` passes on both
configurations (top 25 of 25 items, partition 18 of 18), with 21.2 s and
22.2 s of Verilator time over the twelve runs of each. ``--only
mutants,coverage`` on the top passes: mutants 28 of 30 and 15 of 20 in
control logic, lines 99.9% and branches 99.5%. The partition's mutants first missed
on the new draw (25 of 30 against 26, ``port-route-7``); a case for beats
without sop in ``test=link_restart`` (``9929919``) brought them to 26 of 30. ``bench_gbps_min`` stays 199 and the rescale figure 26 cycles.
The proofs ``formal/rescale_ctrl.sby`` and ``formal/ahb_regs.sby`` pass on the
branch RTL; ``make model-link`` passes (4,841,060 states, 291 s under load),
``make model-pipeline`` passes (899,845 states), ``make model-faults`` stops on
every seeded fault, and ``make model-overlap`` stops on finding 5.

Open
----

- A stale ANSWER of tag 0 after a reset with ``rst_core_n`` and
  ``rst_portN_n`` asserted together is still taken as current (Protocol
  models, finding 5). No bench case stages it.
- After ``rst_core_n`` with ``pcsN_rate_half`` at 1, the port logic leaves
  reset on ``clk_pf`` and runs two or three port cycles before the switch to
  ``clk_ph``.
- The bench's defect-2 case hits its timing at two ACK offsets on the seeds
  tried; another seed or RTL change may miss it.
- The replay judges "every outstanding frame" when ``core_ack_seq`` shows the
  ACK, so a frame completed between the control frame's arrival and then is
  replayed (Interface, "Transmit rules").
- The link model takes 291 s of its 300 s limit on a loaded machine.
- ``ahb_hreadyout`` is low during ``rst_ahb_n``, and a data phase that meets
  ``rst_core_n`` holds it low, which stalls the whole bus segment; AHB-Lite
  slaves usually hold HREADYOUT high in reset. The Interface states the
  present behaviour.
- The FIFO depth check stops Verilator's lint and Yosys; the bench's own
  Verilator build uses ``-Wno-fatal``, under which the check only warns.
- ``test=reset_min`` sweeps a core reset over ``ID`` reads without checking
  the value read; ``test=ahb`` checks it.
- ``make sim-reset`` (four-state reset on the final netlists) has not run on
  this RTL, since the top is not yet routed.
