Interface
=========

This note gives what is seen at the pins of ``llr_top`` and ``llr_port`` and at
the AHB-Lite registers. A testbench can be written from it alone. Bit 0 is the
least significant bit, byte ``i`` of a beat is ``data[8*i+7:8*i]``, and beat
``k`` of a frame holds frame bytes ``32*k`` to ``32*k+31``.

Streams
-------

Every stream is a 256-bit valid/ready stream. A beat moves on a rising edge
where ``valid`` and ``ready`` are both high. ``sop`` marks the first beat and
``eop`` the last, and ``len`` (frame length in bytes, 13 bits) is valid with
``sop``. A frame has 64 to 4,096 bytes (2 to 128 beats). In the last beat only
bytes ``0`` to ``(len-1) mod 32`` are meaningful. ``valid`` never falls before
its beat moves, and the other signals of the beat stay constant while
``valid`` is high and ``ready`` is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - level
     - function
   * - ``clk_core``
     - both
     - core clock, 1.125 GHz (888.889 ps)
   * - ``clk_pfN`` / ``clk_pf``
     - top / partition
     - port N full-rate PHY clock, 781.25 MHz (1,280 ps)
   * - ``clk_phN`` / ``clk_ph``
     - top / partition
     - port N half-rate PHY clock, 390.625 MHz (2,560 ps), from the same PHY, rising with a ``clk_pfN`` rising edge within 50 ps at the pins, both at 50% duty
   * - ``hclk``
     - top
     - AHB-Lite clock, 250 MHz
   * - ``scan_clk``
     - both
     - tester clock, 100 MHz, used only in scan shift
   * - ``rst_core_n``
     - both
     - core reset, active low, asynchronous assertion
   * - ``rst_portN_n`` / ``rst_port_n``
     - top / partition
     - link reset of port N (PHY link down), active low
   * - ``rst_ahb_n``
     - top
     - AHB-Lite interface reset, active low
   * - ``scan_mode``
     - both
     - test mode: every clock root selects ``scan_clk``, reset synchronizers are bypassed
   * - ``scan_en``
     - both
     - scan shift enable
   * - ``scan_inK``, ``scan_outK``
     - both
     - scan chain K; the partition has chains 0 to 7, the top 0 to 42 (0 to 10 are the top's own, 8p+11 to 8p+18 are partition p's)

The port clock of a partition is ``clk_pf`` or ``clk_ph``, chosen by the
glitch-free rate mux. Every ``pcs_*`` pin of port N is timed against that port
clock. Every ``sw*`` pin and every ``core_*`` pin is on ``clk_core``, and every
``ahb_*`` pin is on ``hclk``.

Minimum reset lengths: ``rst_core_n`` low for 8 core cycles and 8 cycles of
every port clock that is running; ``rst_portN_n`` low for 8 cycles of the port
clock and 8 core cycles; ``rst_ahb_n`` low for 8 ``hclk`` cycles and 8 core
cycles. Any of them may start and end at any time, alone or together.

``swN_tx_ready``, ``swN_tx_tc_ready`` and ``swN_rx_valid`` are each a register
ANDed with the core domain's synchronized reset, which is set asynchronously by
``rst_core_n``. The path from the ``rst_core_n`` pin through the synchronizer
to these outputs is bounded so that, with the 440 ps that the switch core
needs, it ends within one core period (888.9 ps). A transfer at a ``clk_core``
edge is therefore refused when ``rst_core_n`` fell at least 888.9 ps before
that edge. A transfer at an edge less than 888.9 ps after the pin fell may or
may not take place, and ``swN_rx_valid`` may fall in that time before its beat
moves. The beats held in the boundary buffers are lost in either case.

After ``rst_core_n`` every switch-core control output is known:
``swN_rx_valid``, ``swN_rx_sop``, ``swN_rx_eop`` and ``swN_rx_err`` are 0 until
the first beat is offered, and ``swN_tx_ready`` and ``swN_tx_tc_ready`` stay 0
until ``core_link_up``.

Top-level pins
--------------

Port N, PCS side (N = 0 to 3):

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - function
   * - ``pcsN_tx_valid``, ``pcsN_tx_ready``
     - out, in
     - 1
     - transmit stream to the PCS
   * - ``pcsN_tx_data``, ``pcsN_tx_sop``, ``pcsN_tx_eop``, ``pcsN_tx_len``
     - out
     - 256, 1, 1, 13
     - transmit beat
   * - ``pcsN_rx_valid``, ``pcsN_rx_ready``
     - in, out
     - 1
     - receive stream from the PCS
   * - ``pcsN_rx_data``, ``pcsN_rx_sop``, ``pcsN_rx_eop``, ``pcsN_rx_len``
     - in
     - 256, 1, 1, 13
     - receive beat
   * - ``pcsN_rate_req``
     - in
     - 1
     - rate change request, level (four-phase handshake with ``pcsN_rate_ack``)
   * - ``pcsN_rate_half``
     - in
     - 1
     - requested rate, 1 = 100G on ``clk_phN``; stable while ``pcsN_rate_req`` is high
   * - ``pcsN_rate_ack``
     - out
     - 1
     - the port clock has been switched to the requested rate

Port N, switch-core side:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - function
   * - ``swN_tx_valid``, ``swN_tx_ready``
     - in, out
     - 1
     - frames from the switch core
   * - ``swN_tx_data``, ``swN_tx_sop``, ``swN_tx_eop``, ``swN_tx_len``
     - in
     - 256, 1, 1, 13
     - beat; bytes 0 to 7 (header) and the last 4 bytes (FCS) are overwritten
   * - ``swN_tx_tc``
     - in
     - 3
     - traffic class, valid with ``sop``
   * - ``swN_tx_tc_ready``
     - out
     - 8
     - class c may start a frame (see Credits)
   * - ``swN_rx_valid``, ``swN_rx_ready``
     - out, in
     - 1
     - frames to the switch core
   * - ``swN_rx_data``, ``swN_rx_sop``, ``swN_rx_eop``, ``swN_rx_len``
     - out
     - 256, 1, 1, 13
     - beat, header and FCS as received
   * - ``swN_rx_tc``
     - out
     - 3
     - traffic class, valid with ``sop``
   * - ``swN_rx_err``
     - out
     - 1
     - valid with ``eop``: the frame is bad and must be dropped
   * - ``swN_rx_credit_valid``, ``swN_rx_credit_tc``, ``swN_rx_credit_beats``
     - in
     - 1, 3, 8
     - the switch core has freed ``beats`` (1 to 128) beats of class ``tc``

Both switch-core streams of a port pass through a two-entry boundary buffer
placed next to the ``swN_*`` pins. Each buffer adds one core cycle:

- A beat that moves on ``swN_tx_*`` at a rising edge is offered to admission in
  the following cycle, so admission takes it one edge later at the earliest.
- A beat that leaves the partition's RX FIFO output register at a rising edge
  is offered on ``swN_rx_*`` in the following cycle.

``swN_tx_ready`` and the ready that the top gives the partition's RX FIFO
(``core_rx_ready``) are formed from the buffers' own registers and never from
a ready of the same cycle further on. A buffer takes a beat while it holds at
most one, so with its far side ready a beat moves in every core cycle. When the
far side stops, the buffer still takes up to two beats before its ready falls.
``swN_rx_valid`` and the beat on ``swN_rx_*`` come straight from the buffer.

Admission stops for a replay or a rate change only at a frame boundary of its
own, and the transmit buffer may then already hold the sop of the next frame.
While admission is stopped, the pins therefore take at most the first two
beats of one frame, after which ``swN_tx_ready`` stays low. That frame is the
first that admission takes when it resumes, and ``swN_tx_ready`` rises again on
the edge at which admission takes it. A rate request reaches admission at most
one port cycle and four core cycles after ``pcsN_rate_req`` rises, and no sop
is taken after that until the rate change is done.

``swN_tx_ready`` is also low while ``core_link_up`` of the port is low or
``rst_portN_n`` is asserted, so the transmit buffer takes no beat while the
link is down, restarting or in reset. Both conditions are registered once
beside the buffer, so ``swN_tx_ready`` follows them one core cycle late:

- When ``core_link_up`` falls at a ``clk_core`` edge, the pins may take one
  more beat at the next edge, and transfers are refused from the edge after.
- A transfer at a ``clk_core`` edge is refused when ``rst_portN_n`` fell at
  least two core periods (1,777.8 ps) before that edge. The pins therefore
  take at most two beats after ``rst_portN_n`` falls.

The buffer is emptied then, and its beats are lost with the frames that the
restart discards. A frame whose sop moved at the pins but was not yet taken by
admission is lost without being counted in ``DISCARDS``. ``core_link_up`` falls
a few core cycles after ``rst_portN_n`` asserts. A frame that is open at the
pins when the buffer is emptied is cut. When the link is up again the switch
core may either finish that frame, whose remaining beats are taken and dropped,
or start a new frame with a sop.

AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in),
and ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` (out). Only 32-bit
accesses are supported; ``ahb_hresp`` is always 0 (OKAY).

Partition pins
--------------

``llr_port`` has the clock, reset and scan pins above, the PCS pins with the
prefix ``pcs_`` in place of ``pcsN_``, and these core-side pins, all on
``clk_core``:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - function
   * - ``core_tx_valid``
     - in
     - 1
     - write one beat into the TX FIFO (only when ``core_tx_free`` is not 0)
   * - ``core_tx_data``, ``core_tx_sop``, ``core_tx_eop``, ``core_tx_len``
     - in
     - 256, 1, 1, 13
     - beat, with ``len`` valid on ``sop``
   * - ``core_tx_seq``, ``core_tx_tc``
     - in
     - 12, 3
     - sequence number and class, valid on ``sop``
   * - ``core_tx_abort``
     - in
     - 1
     - valid on ``eop``: the frame is cut short, so transmit sends a wrong FCS
   * - ``core_tx_free``
     - out
     - 4
     - free TX FIFO entries, 0 to 8, from the synchronized read pointer
   * - ``core_tx_idle``
     - out
     - 1
     - TX FIFO empty and no data frame in progress in transmit (synchronized and registered). A beat written into an empty TX FIFO at one ``clk_core`` edge clears it at the next edge
   * - ``core_rx_valid``, ``core_rx_ready``
     - out, in
     - 1
     - receive stream to the switch core, from the RX FIFO output register
   * - ``core_rx_data``, ``core_rx_sop``, ``core_rx_eop``, ``core_rx_len``, ``core_rx_tc``, ``core_rx_err``
     - out
     - 256, 1, 1, 13, 3, 1
     - as ``swN_rx_*``
   * - ``core_rx_credit_valid``, ``core_rx_credit_tc``, ``core_rx_credit_beats``
     - in
     - 1, 3, 8
     - as ``swN_rx_credit_*``
   * - ``core_ack_seq``
     - out
     - 12
     - the partner's cumulative ACK: every frame before this number is acknowledged
   * - ``core_nack_valid``, ``core_nack_seq``
     - out
     - 1, 12
     - one-cycle pulse: the partner asks for a replay from ``core_nack_seq``. A NACK that arrives while another is crossing waits, and a later one replaces the waiting one, so the next pulse carries the latest ``core_nack_seq``
   * - ``core_credit_ret``
     - out
     - 96
     - per class (bits ``12c+11:12c``), credit returned by the partner in this link epoch, modulo 4,096
   * - ``core_link_init``
     - out
     - 1
     - one-cycle pulse: the port's link state restarted (new epoch)
   * - ``core_link_up``
     - out
     - 1
     - the INIT exchange is complete and the partner's credits are known. It rises once ``core_credit_ret`` has stepped to the credit of the partner's first RUN control frame of the epoch, at most 2,055 port cycles and 2 core cycles after that frame arrives
   * - ``core_rate_req``, ``core_rate_half``
     - out
     - 1, 1
     - ``pcs_rate_req`` and ``pcs_rate_half`` synchronized to the core clock
   * - ``core_clk_half``
     - in
     - 1
     - rate mux select from the rescale controller, 1 = ``clk_ph``
   * - ``core_clk_is_half``
     - out
     - 1
     - the mux has completed its switch to the selected clock (synchronized)
   * - ``core_rate_ack``
     - in
     - 1
     - driven out on ``pcs_rate_ack``
   * - ``core_evt_crc``, ``core_evt_drop``
     - out
     - 1, 1
     - one-cycle pulses: a frame failed its CRC; a frame was dropped at a full RX FIFO

Frame formats on the link
-------------------------

Every frame carries an 8-byte LLR header in bytes 0 to 7, and its FCS in the
last 4 bytes. The FCS is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected,
initial value 0xFFFFFFFF, final inversion) over bytes 0 to ``len-5``, stored
least significant byte first.

Header of a data frame (``type`` = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``type``: 1 data, 2 control
   * - 6:4
     - traffic class
   * - 7
     - 0
   * - 19:8
     - sequence number
   * - 63:20
     - 0

A control frame (``type`` = 2) is one beat of 32 bytes (``len`` = 32, ``sop``
and ``eop`` together):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``type`` = 2
   * - 5:4
     - ``op``: 0 INIT, 1 ANSWER, 2 RUN
   * - 6
     - ``nack``: a NACK is carried
   * - 7
     - 0
   * - 19:8
     - ``ack``: next expected sequence number (RUN only, else 0)
   * - 31:20
     - in RUN ``nack_seq`` (0 without ``nack``), in INIT and ANSWER the restart ``tag``
   * - 63:32
     - 0
   * - 159:64
     - ``credit``, 12 bits per class at ``64+12c``: in RUN the cumulative returned credit, in INIT and ANSWER the epoch base
   * - 223:160
     - 0
   * - 255:224
     - FCS

A frame whose FCS is wrong, whose ``type`` is unknown, or whose ``eop`` does not
fall on the beat that ``len`` gives is bad. A bad frame changes no state.

Sequence numbers
----------------

Sequence numbers are 12 bits. For a received data frame, ``d = (seq -
expected) mod 4096``: 0 is the expected frame, 1 to 2,047 is ahead, and 2,048 to
4,095 is behind (a duplicate). At most 256 frames are outstanding at 200G and
128 at 100G, so the halves never meet.

Link states
-----------

Each end is in one of three states for each link. Only a good control frame
changes the state, and a good data frame only in ANSWER.

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - good INIT
     - good ANSWER
     - RUN or data frame
   * - INIT
     - INIT, and ANSWER once an INIT has been taken, no data
     - restart, keep its tag as the answer tag, stay in INIT
     - own tag, once an INIT of ours has left since the reset: take the epoch base and go to RUN. Otherwise dropped
     - dropped
   * - ANSWER
     - ANSWER, no data
     - restart, keep its tag as the answer tag, stay in ANSWER
     - go to RUN
     - go to RUN and process the frame
   * - RUN
     - data, replays and RUN control frames
     - restart, keep its tag as the answer tag, go to ANSWER
     - dropped
     - receive rules (RUN)

After any reset of a port's link state the port restarts and enters INIT.
To restart means: discard every outstanding frame of the port (each counted in
``DISCARDS``), set the next sequence number and the expected sequence number to
0, take a new credit epoch (below), and stop admission until ``core_link_up``.
After a restart on a reset nothing from before it leaves the port. After a
restart on the partner's INIT, the data frame that transmit has already
started runs to its end (with a wrong FCS if it was cut), other beats in the
TX FIFO are dropped, and the first INIT or ANSWER waits for that frame. No
data frame starts after the edge at which the INIT is taken.
ANSWER is entered only from RUN.

In INIT and ANSWER a control frame is sent as soon as the epoch base is ready
after each restart or change of state, and then every 512 port cycles. An INIT
carries the sender's own restart tag and an ANSWER carries its answer tag. In
INIT, once an INIT has been taken, the frames alternate between ANSWER and
INIT, starting with ANSWER. Two ends that were reset together are both in INIT,
so each must answer the other from there.

``core_link_up`` rises once the port is in RUN and a good RUN control frame of
the partner has been received in this epoch.

Restart tag
~~~~~~~~~~~

Every port keeps a 12-bit restart tag. It has no reset, so its value after
power-up is arbitrary. Every reset of the port's link state, by ``rst_core_n``,
by ``rst_portN_n`` or by both together, steps it by one (modulo 4,096) at its
start. A reset that begins within five core cycles of the end of the previous
one may leave it unchanged. A restart on a partner's INIT leaves it unchanged.
The answer tag is the tag field of the last INIT that restarted the end.

The tag tells an end in INIT whether an ANSWER belongs to its present epoch.
The partner may have answered an INIT of ours several times before we were
reset again, and those ANSWERs can reach us after our new INIT has gone out.
They carry our tag from before the reset, so an end in INIT drops every ANSWER
whose tag is not its own, and takes neither the state change nor the epoch base
from it. An end in INIT also drops every ANSWER that arrives before its own
first INIT since its last reset has left ``pcsN_tx``. An end in ANSWER has sent no INIT in this epoch and takes any good
ANSWER. An end in RUN drops every ANSWER.

A repeated INIT (one of the copies that the partner sends every 512 port
cycles until it is answered) is harmless in every state:

- In INIT or ANSWER it restarts the end again. No frame has been admitted in
  the epoch, so nothing is discarded, and the end stays in its state.
- In RUN it can only come from a partner that is still in INIT. The partner
  sends its first RUN frame after its last INIT, so we have not yet raised
  ``core_link_up`` or admitted a frame, and the restart loses nothing.

Data and RUN frames that reach an end in INIT belong to the partner's previous
epoch and are dropped without effect. Every other INIT that reaches an end in
RUN is a new reset of the partner, because the link keeps frame order.

Receive rules (RUN)
-------------------

.. list-table::
   :header-rows: 1

   * - frame
     - outcome
   * - good data, expected
     - delivered to ``swN_rx``; expected advances by one; an ACK is due
   * - bad data (CRC, or ``eop`` not on the beat that ``len`` gives), seq field equal to expected at ``sop``
     - delivered whole with ``swN_rx_err`` on ``eop``; expected stays; a NACK is due; counted in ``CRC_ERRORS``
   * - bad data, seq field not the expected one
     - dropped; no NACK is due; counted in ``CRC_ERRORS``
   * - data, behind
     - dropped; an ACK is due
   * - data, ahead
     - dropped; a NACK is due
   * - data that finds the RX FIFO full
     - the rest is dropped, and the frame ends with an added beat that carries ``eop`` and ``swN_rx_err`` and no data of the frame; a frame whose first beat finds the FIFO full, or meets the added beat of the frame before, is not passed on at all; a NACK is due; counted in ``RX_DROPS``
   * - beat without ``sop`` outside a frame
     - belongs to no frame: dropped, no state changes, no NACK is due, not counted in ``CRC_ERRORS``
   * - good control frame
     - ``ack``, ``nack`` and ``credit`` are taken
   * - bad control frame or bad frame of unknown type
     - dropped; counted in ``CRC_ERRORS``

Delivery is cut-through: a frame is passed on from its first beat, so a bad
frame that was expected is ended with ``err``. A NACK is due at most once for
each value of the expected sequence number: after ``NACK(s)`` is sent, no other
NACK goes out until expected moves. A lost NACK is covered by the partner's
replay timer.

``pcsN_rx_ready`` is high except while the port's link logic is in reset.

Transmit rules
--------------

Transmit sends a one-beat control frame between two frames when any of these
holds: a NACK is due; an ACK is due and 32 port cycles have passed since the
last control frame; 256 port cycles have passed since the last control frame
(the credit and ACK refresh); or the INIT or ANSWER interval has passed. Control
frames win over replays, and replays win over new frames. In RUN a control
frame always carries the current ``ack`` and ``credit``.

Replay is go-back-N. ``NACK(s)`` replays every outstanding frame from ``s``
onwards, in order; a NACK for a frame that is not outstanding is ignored. The
replay timer starts a replay of every outstanding frame when the oldest one has
gone unacknowledged for ``REPLAY_TIMEOUT`` core cycles. The timer counts core
cycles while the link is up, a complete frame is outstanding and no replay
runs, and is set back to 0 when an ACK retires a frame. A replayed frame is
never charged again.

When an ACK covers every outstanding frame during a replay, the replay stops
as soon as ``core_ack_seq`` shows it, with the frames outstanding judged at that
point: no further replayed frame is started. If the replay has read the frame
table, the replayed frame then being written to the TX FIFO is cut short with
``core_tx_abort`` and a wrong FCS, which the partner drops as a bad duplicate.
A replay that has not yet read the frame table ends with no cut. A new frame is
never cut, and admission resumes. Beats already in the TX FIFO and in transmit
go out as they are. Seen at the
pins, ``core_ack_seq`` shows an ACK at most 16 + J port cycles after its control
frame has arrived at ``pcsN_rx``, where J is the ACK's advance over the value
that ``core_ack_seq`` shows when the control frame arrives (the ACK crosses one
step per port cycle), and at most 16 beats are then in the
TX FIFO and transmit. A replayed frame with more than 32 + J beats left to send
when that control frame arrives is therefore always cut, and no frame that the
ACK covers starts a replay more than 32 + J port cycles after it. A shorter
remainder may go out whole. A frame whose ``eop`` is accepted between the
control frame's arrival and ``core_ack_seq`` showing it is not covered, and the
replay goes on from it.

An ACK that retires the frame that a waiting replay would start from, or the
next frame that a running replay would read, moves the replay to the oldest
frame left, and no retired frame is read after its ACK. A frame whose reads
were issued before its ACK is still sent.

Credits
-------

Credits count 32-byte beats for each class. The partner returns cumulative
12-bit counts, so for each class at admission

``available = limit - (charged - returned)``

where ``charged`` counts the beats of every frame admitted in this epoch, and
``returned`` is ``core_credit_ret``. A frame is admitted only with
``available >= beats``. ``swN_tx_tc_ready[c]`` is high when
``available >= 131``, which is the largest frame plus the 3 beats that can
move at the pins before the switch core sees the flag fall (one register in the
block and one in the switch core). The switch core starts a frame of class c
only when it sampled ``swN_tx_tc_ready[c]`` high in the previous cycle, so a
frame that has started never waits for credit, and a blocked class never holds
the port. A class whose limit is below 131 is never flagged ready.

The flags follow a RUN control frame of the partner at most 9 + K port cycles
after it arrives at ``pcsN_rx`` at 200G, and 7 + K at 100G, where K is the
largest difference, in one class, between the frame's returned count and the
value that ``core_credit_ret`` shows when the frame arrives.

The flag is low from the rising edge at which a sop of class c moves at the
pins. It stays low while that sop waits in the transmit boundary buffer and for
one cycle after the edge at which admission takes the sop and charges the
frame, and then follows ``available`` again. With admission ready, the flag is
therefore low for the two cycles after the sop moves.
The boundary buffer therefore adds nothing to the flag's latency. Whenever the
flag is high, ``available`` counts every frame of the class whose sop has moved
at the pins.

For the receive direction, each class keeps four counts in the core domain,
kept through link resets and cleared only by ``rst_core_n``: beats freed by the
switch core, beats of frames ended with ``err`` (added at ``eop``), beats of
frames ended good (added at ``eop``), and beats of the frame now being
delivered. The returned count that goes out in RUN control frames is the
largest value so far of ``freed - err_beats - in_progress`` (modulo 4,096, so
it never falls). Credit freed while a frame is being delivered is therefore held
back until its ``eop`` leaves the partition's RX FIFO (``core_rx``), one
boundary-buffer stage before ``swN_rx``, and is released if the frame is good
and absorbed if it ends with ``err``.

The switch core frees every beat of a frame that ends with ``swN_rx_err`` by
that frame's ``eop``, because those beats are never returned and its replay
needs room of its own. ``rst_core_n`` must also clear what the switch core holds
for the port group, because the four counts restart at 0 with it.

At each restart the end puts the count of good beats delivered so far (the
epoch base) in its INIT and ANSWER frames. The partner restarts ``charged`` at
0 and takes ``returned = credit_in_RUN - base`` from then on. Beats that the
switch core still held at the restart are thus still counted as outstanding,
and are returned as it frees them.

Rate change
-----------

1. The PHY raises ``pcsN_rate_req`` with ``pcsN_rate_half``.
2. The block stops admission for the port at the next frame boundary, and
   waits until the TX FIFO and transmit are empty (``core_tx_idle``).
3. It switches the rate mux and, once ``core_clk_is_half`` shows the new
   clock, raises ``pcsN_rate_ack``. Frames lost on the link during the switch
   are recovered by replay.
4. The PHY presents its interface on the new clock and lowers
   ``pcsN_rate_req``; the block then lowers ``pcsN_rate_ack``.
5. ACKs, NACKs and replays of outstanding frames go on at the new rate, in the
   old rows. When the window is empty, the block sets the port's rows and
   credit limits for the new rate. Admission resumes only after
   ``pcsN_rate_req`` has fallen, because the PHY presents the new rate only
   then, and within 64 core cycles of the later of that fall and the window
   draining. ``pcsN_rate_ack`` may still be high then.

A new ``pcsN_rate_req`` during step 5 (the link returned before the window
drained) is accepted: the block switches the clock again by steps 2 to 4,
keeps the old rows, and resizes for the latest rate once the window is empty.
A new request before ``pcsN_rate_ack`` of the last one has fallen waits for it.

``rst_portN_n`` ends a rate change in progress on port N. ``pcsN_rate_ack``
falls if it was high, and the rate mux follows ``pcsN_rate_half`` through the
reset. If ``pcsN_rate_req`` is still high after the release, the block raises
``pcsN_rate_ack`` once ``core_clk_is_half`` shows that rate, without waiting
for admission or the transmit path, and the handshake ends by step 4. A request
withdrawn during the reset gets no acknowledge. The rows and credit limits for
the rate are set once the restart has emptied the window, before the link comes
up. ``rst_core_n`` does the same, with the mux on ``clk_pf`` first.

Port N owns rows ``[128N, 128N+128)`` of each bank at 200G and
``[128N, 128N+96)`` at 100G. At 100G at most 128 frames are outstanding.

Registers
---------

32-bit registers on the AHB-Lite slave, byte addresses. Reads of an undefined
address return 0 and writes to it are ignored. Bits outside a register's field
read 0 and ignore writes. Configuration is held in the
core domain and survives ``rst_ahb_n``. A register access takes 4 to 8
``hclk`` cycles with ``ahb_hreadyout`` low. ``ahb_hreadyout`` comes from an
``hclk`` register, so it changes only at rising ``hclk`` edges, except that it
falls as ``rst_ahb_n`` asserts. ``rst_core_n`` reaches it only by holding an
access in its data phase. It is low while ``rst_ahb_n`` holds the bus side in
reset, so an access whose address phase comes in the first cycles after that reset ends
is held until the block is ready and may take up to 12 ``hclk`` cycles.

An access that meets ``rst_core_n`` waits with ``ahb_hreadyout`` low until the
core domain is out of reset, and then completes. A read then returns the value
after the reset (``ID`` 0x4C4C5201, configuration at its reset values), and a
write is applied over the reset values. The core domain takes an access no
sooner than 3 core cycles after the first ``hclk`` edge of its data phase. An
access that it had already carried out when ``rst_core_n`` fell completes as an
access before the reset, within four ``hclk`` edges after the fall: a read
returns the old value, and the reset clears the write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C5201
     - block identifier
   * - 0x004
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x00000800
     - replay timer in core cycles, bits 15:0
   * - 0x040 + 4c
     - ``LIMIT_FULL[c]``
     - RW
     - 0x00000400
     - credit limit of class c at 200G, bits 11:0
   * - 0x060 + 4c
     - ``LIMIT_HALF[c]``
     - RW
     - 0x00000200
     - credit limit of class c at 100G, bits 11:0
   * - 0x100 + 0x20N
     - ``STATUS[N]``
     - RO
     - 0
     - bit 0 link up, bit 1 the port runs on ``clk_phN`` (it follows the rate mux, so it changes at the clock switch and not at the resize), bit 2 rate change in progress (also from a reset of the port's link until the resize after it), bit 3 replay active
   * - 0x104 + 0x20N
     - ``REPLAYS[N]``
     - RO
     - 0
     - replays started (NACK or timer), 16 bits, wraps
   * - 0x108 + 0x20N
     - ``DISCARDS[N]``
     - RO
     - 0
     - frames discarded at restarts, 16 bits, wraps
   * - 0x10C + 0x20N
     - ``CRC_ERRORS[N]``
     - RO
     - 0
     - bad frames received, 16 bits, wraps
   * - 0x110 + 0x20N
     - ``RX_DROPS[N]``
     - RO
     - 0
     - frames cut at a full RX FIFO, 16 bits, wraps

Counters are cleared by ``rst_core_n`` only. Limits must be at most 2,047.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - NACK during a replay
     - if it names a frame at or before the one now being replayed, the replay restarts from it at the next frame boundary; otherwise it is ignored
   * - ACK and admission on one frame table in one cycle
     - both take effect: the ACK retires entries, admission writes the next entry; they never name the same entry because the window is at most 256 frames
   * - ACK covering every outstanding frame while a new frame is being admitted
     - the new frame is never cut. A replay that has not read the frame table ends, and admission goes on with the new frame
   * - NACK for a frame still being admitted
     - the frame is not outstanding until its ``eop`` is accepted, so the NACK is ignored, and the partner's timer or a later NACK recovers it
   * - AHB write of a limit
     - outside a rate change, a limit of the rate in use applies at once. During a rate change the register takes the value at once, and the limit is applied at the resize if it belongs to the new rate, otherwise the next time that rate is set
   * - reset during a crossing transfer
     - a transfer in flight is lost; the domain that stays out of reset restarts the link (INIT) or flushes the port, and no partial beat or stale pointer is used
   * - both ends reset close together
     - each takes the other's INIT in INIT, restarts and stays in INIT, and answers it while still sending its own INIT. Each goes to RUN on the ANSWER that returns its own tag, in either order
   * - link reset while an ANSWER of the partner is on its way
     - the ANSWER returns the tag from before the reset and is dropped. The port runs only on the answer to its new INIT
   * - ``rst_ahb_n`` during an access
     - the access may or may not take effect; the next access after reset completes normally
   * - ``swN_rx_ready`` low
     - may stay low for at most 4 core cycles in any 16 at full line rate without loss; longer, the RX FIFO fills and the frame arriving is cut, NACKed and replayed
