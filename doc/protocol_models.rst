Protocol models
===============

We model-checked the link-level retry protocol and the replay pipeline of one
port before their RTL, with two Murphi models checked by Rumur. The link model
(``model/link.m``) covers the messages between two ends of a link. The pipeline
model (``model/pipeline.m``) covers one port's transmit pipeline in the top,
cycle by cycle. Both are run by ``make model`` outside CI, on one thread, with
a limit of five minutes each. ``make model-faults`` puts back, one at a time,
the rules that the models found wrong and a few broken pipeline rules, and
each of those runs must stop on the check named in ``model/model.mk``.

Link model
----------

Two ends, A and B, each follow the link states INIT, ANSWER and RUN of the
Interface document. Each direction of the link is a channel that keeps order
and can lose any frame or corrupt a data frame. A bad data frame is handled
by the receive rules: it is delivered with ``err`` when its sequence number is
the expected one, and dropped otherwise.

The model contains:

- go-back-N replay from a NACK or from the replay timer, which fires at any
  time while frames are outstanding
- a NACK during a replay, as in "Where requests meet"
- cumulative ACKs and one NACK for each expected value
- credits with the epoch base, the largest-value rule for returned credit,
  and a switch core that frees beats at any time
- link resets of either end at any time, with the restart of "Link states"
- a rate change at A, which stops admission, lets the window drain, and then
  sets the window and credit limit of the new rate

Data frames flow from A to B only. B has every link state, control frame and
reset of A, so every case of restart and answer is covered from both sides.
The reverse data direction is the same protocol with the roles swapped.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - design
   * - sequence numbers
     - modulo 4
     - modulo 4,096
   * - window at 200G / 100G
     - 2 / 1 frames
     - 256 / 128 frames
   * - credit limit at 200G / 100G
     - 2 / 1 beats
     - ``LIMIT_FULL`` / ``LIMIT_HALF``
   * - frame length
     - 1 beat
     - 2 to 128 beats
   * - frames in flight per direction
     - 2
     - set by the round trip
   * - resets between two idle points
     - 2
     - any number

Every admitted frame carries a token in the checker alone. The checks are:

- ownership: A retires a frame only after B has delivered it
- data and order: B delivers exactly the tokens that A admitted, in order.
  A token may be skipped only if A discarded it at a restart, and no token is
  delivered twice
- ACKs: an ACK never names a frame beyond the last one sent in the epoch
- credits: the credited beats that B's switch core holds never exceed the
  limit, and no credit is returned twice
- progress: from every reachable state, A can again reach RUN with the link
  up, no frame outstanding, no rate change pending and credit to admit a frame
  (a Rumur liveness property)

The link states of the model are those of the port's RTL, including the
restart tag of findings 1 and 2, so the model checks the rules that the
partition implements and no rule beyond them. An end in ANSWER treats data as
in RUN, as the receive pipeline does, so a bad copy of the expected frame is
delivered with ``err`` there too.

Each end keeps its restart tag and its answer tag as in the Interface
document ("Restart tag"). A link reset of either end can happen in any state,
as a free choice, and steps that end's tag. At most two resets come between
two idle points, the tag counts modulo 3, and the checker shifts each end's
tags so that its own tag is always 0.

A core reset alone steps the tag in the same way, so the link reset stands
for it as far as the link states go. It adds only that B's switch core drops
the beats it holds and that B's returned-credit counts restart at 0. That
rule (``CORE_RESET``) takes the run past five minutes and is left out of it.
With it set, the run covered 5,119,228 states with 49,090,590 rules fired in
378 s, with no error and liveness proved. Only B receives data, so a core
reset of A would be the same as its link reset.

An end in INIT takes an ANSWER of its own tag only once it has sent an INIT
since its last reset. In the main run no such ANSWER can arrive earlier,
because no tag comes back within the reset budget, so the model keeps this
flag only in the run with overlapping resets below.

The model leaves out traffic classes, frame lengths above one beat, the RX
FIFO drop (it acts like a lost frame), the cut of a replayed frame by an ACK
(it acts like a corrupted frame), and the timing of every interval.
Intervals are taken as free choices, so a repeat interval shorter or longer
than the round trip is covered. An end in INIT may send INIT or ANSWER in any
order, which covers the alternation of the RTL.

Core and link resets of one end that overlap step the tag as a core reset
does, so the ``CORE_RESET`` rule stands for them. The run ``make
model-overlap`` sets ``OVERLAP_RESET``, which adds that reset for either end
outside a rate change, and seeds the fault that clears the tag to its
power-up value instead, as the RTL first did. It must stop on the check "ACK
beyond the last frame sent" (finding 5).

Pipeline model
--------------

The model follows one port (port 0) of the top, one core cycle per rule. It
contains the frame table, the port's region, the four staging entries, the
bank slot rotation (bank ``t mod 4`` at cycle ``t``), admission into write lane
``addr mod 4`` with its ready one cycle behind the engine (so a sop can start
while a replay waits), the in-order select into the TX FIFO, the replay engine and ACK
retirement. The engine waits for the staging entries to drain, reads the frame
table, registers the beat address and issues each read in its bank's slot.
A read is sampled by the macro one cycle later and lands in its staging entry
the cycle after that. Each cycle, the partner may ACK the oldest frame, ACK
every frame that has been sent, NACK the oldest frame (at most once, as the
receive rules allow), or let the timer expire. The PCS takes a beat from the
TX FIFO in every second cycle.

Sizes are a region of 4 beats (one row of each bank), frames of 1 or 2 beats,
a window of 2 frames, sequence numbers modulo 4 and a TX FIFO of 1 entry.
Each state is stored turned so that the port's slot is bank 0 and the oldest
frame is sequence number 0. Nothing is lost by this, because with one row per
bank the addresses turn with the banks and the model compares sequence
numbers only modulo 4. Error traces show the turned states.

The checks are:

- every bank is accessed at most once per cycle, and only in its slot
- a replay never reads a beat that is still in its lane, and every read
  returns the beat that the engine asked for
- a bank return never lands on a busy staging entry
- beats enter the TX FIFO in order within a frame. A frame starts either in
  sequence or at a replay start that was asked for (or at the oldest frame
  left, when the one asked for was retired meanwhile)
- no lane beat is written outside the admitted frame, so no unsent or
  unretired beat is overwritten
- the first beat of a replay is written into the TX FIFO at most 8 edges
  after the frame-table read that starts it, not counting cycles with a full
  TX FIFO
- from every state the pipeline can drain to idle (liveness)

The model leaves out credits, the window and region checks beyond those
named, frames longer than 2 beats, the other three ports (their slots are
taken as busy) and the link. Its first version did not finish in five
minutes, and these were then cut to bring it under the limit:

- The partner NACKs only the oldest frame. A NACK of a later frame while an
  earlier one is outstanding is left out, so every replay starts at the
  oldest frame. A NACK during a replay still restarts it, because it names a
  frame at or before the one being read. The link model covers NACKs of any
  frame.
- The PCS follows one fixed pattern, a beat in every second cycle, into a TX
  FIFO of one entry. The FIFO still fills and holds the select, but other
  patterns of ``pcsN_tx_ready`` are not covered.
- The latency of 8 edges is checked for the first frame of each replay, as the
  RTL assertion does, and not for the frames that follow it.

The model also lands a read in its staging entry two cycles after the issue,
where the RTL's bank access stage adds a third (Specification, "Replay").

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - no.
     - finding and condensed trace
     - decision in the models
     - test case
   * - 1
     - An ANSWER repeated before a reset is taken as the answer to the new INIT. B sends INIT and A answers twice. B runs on the first ANSWER and A admits frame 0 behind the second. B is reset, takes the second ANSWER in INIT and goes to RUN, then delivers frame 0 of the old epoch. A restarts on B's new INIT and then gets ack 1 with its next sequence number at 0, so its next new frame would be dropped as a duplicate and acknowledged.
     - INIT carries a restart tag that the end steps at every reset, and ANSWER returns the tag of the INIT it answers. An end in INIT goes to RUN only on an ANSWER with its own tag, once it has sent an INIT since its reset. The 12-bit tag sits in bits 31:20, which hold ``nack_seq`` in RUN (Interface, "Restart tag").
     - ``model_link_stale_answer.txt``
   * - 2
     - A repeated INIT reaches an end that has just been reset. B sends INIT twice and A answers the first, so B runs. A is reset, takes B's second INIT in INIT, goes to ANSWER, and then to RUN on B's RUN frame, although B never restarted for A's reset. Frames admitted by A are then numbered from 0 while B expects the old count. In the trace B is reset as well, delivers A's frame 0 and sends ack 1 after A restarted again.
     - An end in INIT that takes the partner's INIT restarts, answers it and stays in INIT, still sending its own INIT. It leaves INIT only on an ANSWER with its own tag (finding 1). ANSWER is then entered only from RUN.
     - ``model_link_repeated_init.txt``
   * - 3
     - The Interface document does not say what an end in INIT does with a data frame or a RUN frame. Both arrive there from the partner's old epoch whenever one end is reset while frames are in flight.
     - They are dropped without effect, like a bad frame.
     - ``model_link_old_data_in_init.txt``
   * - 4
     - The switch core holds the beats of a frame ended with ``err`` on top of the credit limit. A admits a 2-beat frame against a limit of 3 and the timer resends it. The first copy is corrupted and delivered with ``err``, and the good copy follows, so the switch core holds 4 beats. At full size the excess is one err frame of up to 128 beats.
     - The switch core must free the beats of an err frame at its ``eop``, or hold a maximum frame of headroom for each class. The model checks the credited beats and lets the switch core hold one err frame at a time.
     - ``model_link_err_beats.txt``
   * - 5
     - Overlapping core and link resets bring the stale ANSWER of finding 1 back. Both ends power up with tag 0, each takes the other's INIT and answers it from INIT, and A answers twice. Both run, and A admits frame 0 behind its second ANSWER. B's two resets overlap, which clears its tag to 0 again, and B sends INIT. A restarts on it (frame 0 discarded) and goes to ANSWER. B then takes A's second ANSWER, which carries tag 0, runs, delivers the old frame 0 and sends ack 1, which A receives with its next sequence number at 0.
     - Nothing in the block tells a reset with both pins asserted from power-up, so no reset may clear the tag. It has no reset and is stepped at every reset of the link, and its power-up value is arbitrary.
     - ``make model-overlap``

With these decisions the link model found no further fault.
The pipeline model found faults only in its own first versions (the select
pointer, and a stopped replay that had not yet moved the select), and none in
the plan's rules.

Decisions
---------

These rules are not given by the plan or the Interface document. We chose them
so that the models could run, and the RTL should follow them:

- A replay waits for admission to reach a frame boundary, for every staging
  entry to be empty (lane beat written to its bank and to the TX FIFO) and for
  every read to have landed. A restart after a NACK during a replay waits in
  the same way.
- A read is issued only when its staging entry is empty and no read of that
  bank is in flight.
- The frame-table read of the next frame follows the cycle in which the last
  read of the previous frame is issued. The first read of that frame then
  waits up to 3 cycles for its slot, which still meets the limit of 8.
- A NACK during a replay that names the frame now being issued, or an earlier
  one, restarts the replay from it after the current frame. A later one is
  ignored.
- A partial ACK that retires the frame a waiting replay would start from moves
  the replay to the oldest frame left. A frame whose reads were issued before
  its ACK is still sent. The partner drops it as a duplicate.
- A replay whose next frame is retired before its frame-table read restarts
  from the oldest frame left once the staging entries have drained, because
  the frames left are no longer next to each other in the buffer.
- An ACK of every outstanding frame during a replay drops the staged returns,
  marks reads in flight so that they are dropped when they land, cuts a
  replayed frame that is part-way into the TX FIFO with one abort beat, and
  then resumes admission. A replay that has not yet read the frame table
  simply ends, so a new frame that admission took while the replay waited is
  never cut.
- The frame-table entry is written at ``sop``, and the frame is outstanding
  from its ``eop``. A NACK for a frame still being admitted is ignored.
- ``rst_core_n`` is taken to reset the switch core as well, because our
  returned-credit counts restart at 0 and beats freed afterwards for older
  frames would otherwise be returned again. The Interface document should
  state this.

Runs
----

``make model`` runs both models. Rumur's generated C is compiled with
``-O2 -mcx16`` and checks on one thread, with a time-out of 300 s. A run
that reaches the time-out fails, and ``MODEL_LIMIT`` shortens it (the
pipeline model was seen to fail with a limit of 10 s). Every seeded fault of
``make model-faults`` stops on its check within 20 seconds.
The link figures below are from ``make model-link`` on the model that
matches the RTL of commit ``27a932e``, in which a core reset alone steps the
tag. Its main run has the same states as that of commit ``53696d7``, because
the rules added since are switched off in it. The run before that, with the
same rules but bad data in ANSWER dropped, covered 4,823,924 states in 239 s
to 272 s on this machine. The time varies by about 10% with load, which is
about the margin left to the time-out. On a machine shared with other runs
(load average 5 to 10) the same run took 291 s and 301 s, and reached the
time-out once.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - link
     - 4,841,060
     - 44,336,307
     - 269 s (291 s under load)
     - no error, liveness proved
   * - link, ``CORE_RESET`` set
     - 5,119,228
     - 49,090,590
     - 378 s under load
     - no error, liveness proved
   * - link, ``OVERLAP_RESET`` set, tag cleared (seeded fault)
     - 233,138
     - 1,434,719
     - 5 s
     - stops on "ACK beyond the last frame sent" (finding 5)
   * - pipeline, first version
     - 2,650,000 (742,247 still queued)
     - 68,679,077
     - 300 s, timed out
     - no error in the states explored, not complete
   * - pipeline, cut as above
     - 899,845
     - 13,497,675
     - 193 s (282 s under load)
     - no error, liveness proved

With every cut above except two NACK events and a TX FIFO of two entries, the
search ended at 1.45 million states and the liveness check was still running
at 300 s. With one NACK event and the two entries it passed in 252 s, which
leaves too little margin on a shared machine.
