Design review
=============

The plan was reviewed against the requirements before design work began. Each
case below was worked through the plan step by step and shown to fail, and the
plan was then fixed. Rows 1 to 11 are the review's findings. Rows 12 to 17 are
further cases found in the plan afterwards, which also held for it and are
fixed in the Interface document. Rows 18 to 21 come from the protocol models,
and rows 22 to 24 from placement and clock-tree runs. Rows 25 to 29 are the
second review, of the corrections after the first full pass. Rows 30 to 40 are
a third review of the changed plan by one reviewer with no part in it, which
took in rows 22 to 24, the switch-core boundary buffers, the top's port
buffers, the PCS budgets across levels and the half-rate region. Rows 41 to 43
are reviews of later changes to the partition's transmit input, each by a
reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The ACK sequence crosses as Gray code but jumps. ACK 8 to 13 is Gray 1100 to 1011, and a sample of 1000 decodes as 15, so frames 14 and 15 are retired unacknowledged. A later NACK(14) finds their rows reused and the frame is lost.
     - high
     - A port-side counter steps by one per port cycle towards the received ACK, and that counter crosses as Gray.
     - ``test=replay_stop`` (coalesced ACKs, jumps of 2 or more), and an RTL assertion that the core-side ACK never moves back or by more than one per step
   * - 2
     - With a register on each side of the boundary, the TX FIFO loop is 7.0 to 9.2 ns against 6 x 1.28 = 7.68 ns, so a port moves 168 to 190 Gb/s.
     - high
     - No register on the loop, flags straight from the synchronizers, and ``FIFO_DEPTH`` = 8 (Specification, "FIFO crossings").
     - ``test=workload`` with ``gbps_min`` 200 at several clock phase offsets
   * - 3
     - The RX writer sees 5.1 entries occupied at line rate. At depth 6, ``swN_rx_ready`` low for 3 core cycles drops a frame, and go-back-N then resends up to 512 beats.
     - high
     - Depth 8 leaves 2.9 entries. The Interface document states how long ``swN_rx_ready`` may stay low, and an overflow is cut, NACKed and counted.
     - ``test=rx_ready``, at the limit (no drop) and beyond it (drop, replay, no loss)
   * - 4
     - The replay latency table left out the boundary registers and lane contention. With separate boundary registers the worst case is 9 to 10 cycles, and 12 if a lane write takes the first read's slot.
     - high
     - The staging entry is the top's boundary register and the TX FIFO storage the partition's input register. The frame table is read only once the staging entries are empty, which gave 4 to 7 cycles, and 5 to 8 since the bank access stage of row 22.
     - RTL assertion on the frame-table-read to FIFO-write latency, with NACKs mid-frame and at a frame's end, in ``test=errors`` and ``test=replay_stop``
   * - 5
     - A 128-beat class-3 frame ends with ``err``. Our switch core frees 128 credits, the partner replays the frame uncharged, and the good copy returns 128 more. With 12-bit counters the class blocks for good, or the partner overruns our buffer by 128 beats.
     - high
     - Receive counts per class the beats of every frame it ends with ``err`` and leaves them out of the returned credit.
     - ``test=errors``, with injected CRC errors and a cut frame, the partner checking that outstanding credit never exceeds its limit and returns to zero
   * - 6
     - Two facing blocks each wait for an empty window before switching rate. Their frames in flight can only be acknowledged over the new-rate link, so neither switches.
     - high
     - Switch once admission has stopped and the transmit path is empty, drain at the new rate in the old rows, then resize and resume. The 64-cycle limit starts at the drain.
     - ``test=rate_change`` (live drop and return with frames outstanding both ways), ``model/link.m``
   * - 7
     - After ``rst_core_n`` alone our frame 0 reaches a partner that expects 1234. It reads as behind and is dropped, and the partner's ACK of 1233 retires our whole window.
     - high
     - An INIT exchange after any reset of a port's link state. The other end discards its outstanding frames (counted), and both restart sequence numbers and credits together.
     - ``test=reset_core``, ``test=reset_port``
   * - 8
     - At depth 6 the FIFO pointer wraps from 11 to 0 (Gray 1110 to 0000) in three bits. A sample of 0110 reads as 4, and four stale beats leave with a valid CRC.
     - high
     - ``FIFO_DEPTH`` = 8, and every other value is rejected at elaboration (depth 4 holds neither loop, and any depth other than 4 or 8 would need a code that changes one bit through the wrap).
     - ``formal/gray_pointer.sby``, a property that consecutive pointer codes differ in exactly one bit, wrap included, and ``tb/test_fifo_depth.py`` (depths 4 to 7 stop at elaboration in Verilator and Yosys, 8 passes)
   * - 9
     - The first plan held 13,584 flops at the top. With muxes and about 11,500 hold buffers for the SRAMs' 50 ps hold on about 2,300 inputs, that is about 35,000 cells against 19,000.
     - medium
     - One set of staging entries per port serves as write lanes, reorder buffer and switch-core input register, so no return mux is needed. There are no extra boundary or pin registers, and negative-edge macro input registers replace the hold buffers. The new estimate is 21,000.
     - the first synthesis count, against each unit's estimate in the run record
   * - 10
     - Sign-off holds each register on a port path within max(5% x 888.9, 30) = 44 ps of its level's mean arrival. The 100 ps skew target allows such a register at +50 ps.
     - medium
     - The ``clk_core`` branches that reach port registers are balanced to within 40 ps.
     - the sign-off clocks check at both levels, and the project's skew script
   * - 11
     - In ``func_full`` the ``clk_pf`` side's ICG in the rate mux has its enable held at 1. OpenSTA passes no rising edge, and the flow repairs none of the roughly 4,500 port registers.
     - medium
     - AND2 and OR2 cells behind negative-edge enable flops, with case analysis on the flops' outputs.
     - placed timing in ``func_full`` and ``func_half`` with every port register timed, and the mux pulse-width simulation
   * - 12
     - A repeated INIT, when the round trip exceeds the INIT repeat interval, restarts the partner a second time after it has begun sending. It reuses sequence numbers, its new frames read as duplicates, and they are lost without notice.
     - high
     - The three-state INIT, ANSWER and RUN exchange, with no data until RUN. The link keeps order, so an INIT seen in RUN is always a new reset (Interface, "Link states"). This is in the RTL and passes ``test=reset_port``, but the link model shows that it is not enough when both ends restart close together (rows 18 and 19), so the case stays open.
     - ``test=reset_port`` (passes), ``model/link.m`` (fails without the fixes of rows 18 and 19)
   * - 13
     - Restarting credit counts at 0 ignores the beats that our switch core still holds, so the partner can overrun its buffer once they are freed.
     - high
     - The epoch base is carried in INIT and ANSWER (Interface, "Credits").
     - ``test=reset_port``
   * - 14
     - A second rate request during the drain can hang the port, because the clock no longer matches the PHY and the window never drains.
     - high
     - The request is accepted. The clock is switched again, the old rows are kept, and the port is resized for the latest rate (Interface, "Rate change").
     - ``test=rate_cross``, ``formal/rescale_ctrl.sby``
   * - 15
     - Credit that the switch core frees while a frame is being delivered is returned before the frame fails its CRC, and is then spent twice.
     - high
     - Credit freed during a frame's delivery is held back until its ``eop``, released if the frame is good and absorbed if it ends with ``err`` (Interface, "Credits").
     - ``test=errors``
   * - 16
     - A replay that is no longer needed runs on to the end of its frame and breaks the 64-cycle rescale limit.
     - medium
     - The replay stops at once when an ACK covers every outstanding frame, and the frame on the way out is cut with a wrong FCS (Interface, "Transmit rules").
     - ``test=replay_stop``
   * - 17
     - A class-ready flag that is stale by the cycles before the switch core sees it lets a frame start without credit, and that blocked class then stops all eight.
     - medium
     - The flag is high only with at least 131 beats available (Interface, "Credits").
     - ``test=credits``

   * - 18
     - An ANSWER sent before a second reset of one end is taken in INIT as the answer to its new INIT. The partner then receives an ACK beyond its next sequence number, and its next new frame is dropped as a duplicate and acknowledged, so it is lost (found by ``model/link.m``).
     - high
     - A restart tag in INIT that ANSWER echoes, with an end in INIT running only on an ANSWER of its own tag that follows its own first INIT since its last reset (Interface, "Restart tag"). The tag has no reset and is stepped at the start of every reset of the link, with ``rst_core_n``, ``rst_portN_n`` or both asserted, so its power-up value is arbitrary (Protocol models, "Findings", finding 5).
     - ``model/link.m`` (fault ``stale_answer``), ``make model-overlap`` (overlapping resets, and the seeded fault that clears the tag), ``test=link_restart`` (partition bench: the model's trace replayed, a stale ANSWER held at ``pcs_rx`` through a core reset, and a stale ANSWER behind the first INIT after both resets asserted together)
   * - 19
     - With a round trip longer than the INIT interval, an end that takes the partner's INIT while in INIT goes to ANSWER and can run without the partner having restarted for its own reset, so new frames are lost (found by ``model/link.m``).
     - high
     - Such an end stays in INIT, answering the partner and still sending its own INIT, until an ANSWER with its own tag arrives. ANSWER is entered only from RUN.
     - ``model/link.m`` (fault ``init_to_answer``), ``test=link_restart`` (partition bench)
   * - 20
     - The Interface did not say what an end in INIT does with data and RUN frames of the partner's old epoch.
     - low
     - They are dropped (Interface, "Link states").
     - ``model/link.m`` (fault ``init_takes_data``), ``tests/cases/model_link_old_data_in_init.txt``
   * - 21
     - The switch core holds the beats of a frame ended with ``err`` while its good replay arrives, up to 128 beats over the class limit (found by ``model/link.m``).
     - medium
     - The switch core frees a frame ended with ``err`` by its ``eop`` (Interface, "Credits").
     - ``model/link.m`` (fault ``err_beats_counted``), ``tests/cases/model_link_err_beats.txt``

   * - 22
     - Placement showed that the forward path into the negative-edge macro input registers (staging entries up to 300 um away, the 4:1 forward mux, half a cycle) misses by 300 ps.
     - high
     - A positive-edge access stage after the forward mux in each bank channel (Specification, "Replay"). The replay latency becomes 5 to 8 core cycles against 8, with no register to spare. This changes the architecture after the review and has not yet had a review of its own, and ``model/pipeline.m`` still returns read data one cycle after the issue.
     - the replay-latency assertion in all twelve bench runs (worst measured 8), run ``top-place-3``
   * - 23
     - With clock trees built, a clock gate is clocked 120 to 180 ps ahead of its registers. ``core_tx_valid`` arrives 700 ps into the cycle and reached the clock gates of the TX FIFO entries 199 ps late (run ``port-cts-1``), and without the gates it reached 4,144 hold-mux selects 175 ps late.
     - high
     - The free entry at the write pointer takes the inputs in every cycle, valid or not, and only the write pointer waits for ``core_tx_valid``. The entry is not visible to the reader until the pointer moves, so nothing reads a half-written entry. This changes the plan's write path after review and has not had a review of its own.
     - both benches (all runs, 200 Gb/s), run ``port-route-1``
   * - 24
     - The same early clock on the clock gates of the top's staging entries, whose enable came from ``swN_tx_valid`` (440 ps at the north edge, then the macro row), missed by 280 ps in a clock-tree trial of the top.
     - high
     - The idle entry that admission offers takes the switch-core beat in every cycle, and only the entry flags wait for the valid. An assertion holds that a load only ever goes to that entry. Not yet reviewed on its own.
     - the assertion ``load_into_idle`` in all top bench runs
   * - 25
     - At 100G a 128-beat frame takes 327.7 ns, and the partner sends its ACK only at its next frame boundary, up to 127 beats later. With a 200 ns round trip the first frame is freed after about 853 ns, while 64 rows per bank (256 beats) last 655 ns, so the port stalls on a full region.
     - high
     - 96 rows per bank at 100G (384 beats, 983 ns), which covers a round trip of 330 ns as the 200G region covers 329 ns. The reset credit limits already cover the same sum (Specification, "Region size").
     - ``test=half``, 81 Gb/s before and 100 Gb/s after (run ``half-1``)
   * - 26
     - The two levels counted the PCS budgets from different clocks: the partition from its registers' mean arrival, the top from its pin, up to about 420 ps apart. The PCS input hold at the top failed by 180.4 ps (run ``top-route-2``).
     - high
     - Both levels count from the pin. The partition's SDC gives each PCS input a delay on the port clock alone, so its hold repair adds the delay (Specification, "Top to partition").
     - sign-off slack of both levels in both functional modes, and flat timing; the partition's PCS inputs meet setup and hold from the pin in run ``port-route-3`` (+19.5 ps at SS, +24.2 ps at FF), the top's are not yet measured on a routed top
   * - 27
     - A registered ready flop with a synchronous reset stays 1 in the cycle in which the reset asserts, and the switch core sees a transfer that the logic in reset drops.
     - medium
     - Every registered ready and valid toward the switch core is ANDed with the synchronized core reset (Interface, "Switch-core boundary").
     - ``test=reset_core`` and ``test=reset_port`` (each reset in each phase of a transfer), and the bench's check at every edge inside ``rst_core_n``
   * - 28
     - The band heights and the planned top size did not add up as written.
     - medium
     - The outline is stated once (Specification, "Floorplan") and the planned top size is 61,000 cells.
     - the die-area goals and the size check of both levels
   * - 29
     - Clock gates whose test enable is held at 1 in shift hide their registers from timing, and flat shift hold failed by 249.9 ps (run ``top-route-2``).
     - medium
     - ``scan_en`` is left free in ``scan_shift`` at both levels, so the gates' test enables are timed and shift hold is repaired.
     - ``scan_shift`` slack of both levels with no unconstrained endpoint, and flat shift timing; the partition meets every shift check in runs ``port-route-2`` and ``port-route-3``, the top is not yet routed
   * - 30
     - ``swN_tx_ready`` was still gated by the partition's ``core_link_up`` across the macro row, the same 250 plus 172 ps split that missed by 56.0 ps on ``swN_rx_*``.
     - high
     - ``core_link_up`` is registered per port beside the boundary buffer.
     - ``test=reset_port``; top setup at SS, not yet measured
   * - 31
     - The path that row 22's access stage was added for still misses after routing (-298.9 ps, run ``top-route-2``), and replay latency is at its limit of 8, so no register can be added.
     - high
     - Each bank's select register is copied per slice of the forward bus. Moving the frame-table read so that the latency is a constant 5 cycles is not done.
     - top setup at SS, not yet measured
   * - 32
     - ``model/pipeline.m`` lands a read two cycles after its issue, one cycle earlier than the RTL with its access stage, so the 8-edge latency is proved for a shorter pipeline.
     - medium
     - Open. The model has no access stage yet.
     - ``make model-pipeline`` (today without the stage)
   * - 33
     - A frame already committed at the pins can meet a changed credit limit: after a 200G to 100G resize it is admitted on a one-cycle-old check, and a limit lowered over AHB can leave it waiting for credit with every class behind it.
     - medium
     - Open.
     - no bench run yet
   * - 34
     - The rule that the switch-core outputs are low "from the moment the pin falls" cannot hold for an asynchronous ``rst_core_n``.
     - medium
     - The rule is stated against the clock edge, with the bounded reset path delay.
     - the top's timing from ``rst_core_n`` to the ``sw*`` outputs, not yet measured
   * - 35
     - The regions cover their stated round trips only for maximum frames. Frames of 97 to 102 beats at 100G, and 103 and 104 beats at 200G, stall at a 200 ns round trip, and the 32-cycle control-frame spacing stretches the partner's ACK wait to 158 beats.
     - medium
     - Open. The fix is a due ACK at the next frame boundary inside the spacing and 102 rows per bank at 100G.
     - no bench run yet (the workloads use mixed lengths)
   * - 36
     - The credit-limit sum leaves out the credit counter's step of one beat per port cycle, which lags a control frame by up to 128 beats, so one class alone cannot keep 100G with ``LIMIT_HALF`` = 512.
     - medium
     - Open.
     - no bench run yet (the half-rate workload spreads its frames over several classes)
   * - 37
     - The hand-off check counted the PCS budgets from the partition's mean clock arrival, not from the pin.
     - medium
     - The check takes each budget from the reference that the partition's own configuration gives it, so the PCS pins count from the pin.
     - ``make handoff-check`` on the views of runs ``port-route-1`` and ``top-route-2``: no PCS pin fails, ``core_tx_data`` still does
   * - 38
     - The two levels agree on the PCS budgets only in ``func_full``: sign-off times the top in ``func_half`` with the partition's ``func_full`` view.
     - medium
     - The partition now writes one view per corner that holds both port clocks. Flat timing in ``func_half`` is named as the binding PCS check at half rate.
     - flat timing in ``func_half``, not yet run on this design
   * - 39
     - The PCS buffers in the strip under each partition add delay to its outputs that its own SDC does not carry.
     - low
     - Open.
     - top sign-off against the partition's run on the same views
   * - 40
     - ``swN_tx_ready`` stayed high for a few core cycles after ``rst_portN_n`` asserts, and beats taken then could be dropped uncounted.
     - low
     - ``swN_tx_ready`` is gated by a core-clock synchronizer of ``rst_portN_n`` that asserts at once.
     - ``test=reset_port``
   * - 41
     - A TX FIFO input register ahead of the storage, tried against the storage's setup and hold window at the ``core_tx`` pins (run ``port-route-3``), writes the storage at E9 in the worst slot phase (E0 frame-table read, E1 address, E2 to E4 slot wait, E5 to E7 access stage, macro read and staging, E8 input register), against the limit of 8.
     - high
     - The register was taken out again. The beat fields get a 500 ps input budget instead of 700 ps, since only ``core_tx_valid`` waits for the top's decision on ``core_tx_free``, and the top forms ``core_tx_sop`` without it.
     - the replay-latency assertion and figure; partition setup at SS and hold at FF
   * - 42
     - The 500 ps split of row 41 rests on the top's side, and on the placed top of this RTL (run ``top-route-4``, placement estimate) 624 of the 1,148 beat pins arrive more than 500 ps after the partition's mean, the worst at 591 ps. The longest term is the fan-out of the in-order select (454 ps through three buffers), not the decision on ``core_tx_free``.
     - medium
     - Open. The top's binding check times these pins through the partition's view. Candidates are a registered select copied per group of beat bits among the staging entries, or a split that both sides meet (600 and 262 ps).
     - top setup at the partition pins through the view of run ``port-route-5``, and the hand-off budget check
   * - 43
     - The 25 ps minimum input delay on ``core_tx_valid``, the beat fields and ``core_rx_ready`` was argued from a register's clock-to-output alone. The top's staging registers are clocked up to 31.8 ps before the partition's registers, so the figure also rests on the top's clock tree, and ``core_rx_ready`` and ``core_tx_free`` carry reset and scan paths from top pins.
     - low
     - The specification now names the top's hold check against the partition's view as the binding check. The reset and scan paths are false for hold or held by case analysis in the functional modes. Every data path into these pins starts at a register, and the placed top gives at least 40.5 ps at FF.
     - ``core-input-min-1`` (placement parasitics); the top's hold at the partition pins on a routed top, not yet run

Checked and sound
-----------------

These were also worked through and held:

- the slot arithmetic (0.694 accesses per core cycle needed, 1 available)
- the sizes of the write lanes and reorder entries
- the port regions against the windows, and the 12-bit sequence numbers
- the 32-bit frame-table entry
- the pin density per edge and the outline sums
- the macro pin positions
- the IR split between the levels
- the low phases of the rate mux during a switch

The rescale path was counted at about 54 of 64 core cycles with the clock switch
inside it. It now starts after the switch.

What has been run
-----------------

- The twelve bench runs on the RTL of both levels, with the replay-latency
  assertion and the ACK-step assertion (row 1) in the RTL. The ACK-step
  assertion was seen to fire in every run on a copy whose core-side ACK
  steps by two (``runs/runs.rst`` gives the bench results and the
  mutant figures). The assertion now waits for the first reset, since a
  gate-level run starts its registers at random values; with that guard it
  fired again in all twelve runs of the partition's bench on such a copy
  (``runs/ack-step-1.rst``).
- ``formal/rescale_ctrl.sby`` (prove and cover) and ``formal/ahb_regs.sby``
  (prove, resets, data), all passing.
- ``model/link.m``, which passes with the restart tag as the RTL builds it
  (4.8 million states, 269 s) and leaves ``rst_core_n`` out, and
  ``model/pipeline.m``, which passes in 169 s after the cuts that the
  protocol models note lists.
- The first synthesis count (``runs/port-synth-1.rst``) and placed timing of
  the partition in both functional modes (``runs/port-place-3.rst``).
- The sign-off runs of the routed partition (``runs/port-route-2.rst``,
  ``runs/port-route-3.rst``), with its clocks check and the bench on its
  gate-level netlists, and the rate-mux pulse simulations with and without
  the routed delays (row 11).
- ``test=link_restart`` on the partition for rows 18 and 19, and the reset
  phases of row 27 in ``test=reset_core`` and ``test=reset_port``.
- For rows 41 and 42, the sign-off runs of ``port-route-4`` and
  ``port-route-5`` (partition setup met at every corner in the latter) and a
  timing session on the placed top of ``top-route-4``; the replay-latency
  figure of ``replay-start-1`` (8 at the limit).
- For row 43, the cone trace and the FF timing session of
  ``core-input-min-1`` on the placed top, and the sign-off run of
  ``port-route-6`` (partition hold met at every corner).

Not yet run: ``formal/gray_pointer.sby`` (not written; the pointer codes of
row 8 are covered only by the bench), flat timing and the skew script of row
10 on a routed top of this RTL, the top's setup at the partition pins on the
views of the 500 ps split (row 42), and the bench runs that rows 33, 35 and
36 name.
