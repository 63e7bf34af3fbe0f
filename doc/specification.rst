Specification
=============

Design
------

The block provides link-level retry (LLR) for one four-port group of the
switch. It sits between four PHYs and the switch core, and is built for the
ASAP7 PDK with the core at 1.125 GHz. Each port moves one 256-bit beat per port
cycle in each direction (200 Gb/s) while it replays, and a port can drop to
100G and return with no frame lost, duplicated or reordered.

The design has two hardened levels:

- ``llr_port`` holds one port's link logic and every crossing between that
  port's clock and ``clk_core``. It is placed four times (``u_port0`` to
  ``u_port3``).
- ``llr_top`` holds the 64 KB replay buffer, the four frame tables, the
  crossbar, the per-port admission and replay engines, the drain-and-rescale
  controller and the AHB-Lite registers. It runs on ``clk_core`` and ``hclk``
  only.

What is seen at the pins and registers is given in the Interface document.

Units and sizes
---------------

The cell counts below are estimates. The first synthesis replaces them, and the
planned sizes are then corrected from it, never padded or cut. The figures for
the top's replicated units are for the four instances together.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20 12

   * - level
     - unit
     - function
     - clock
     - cells (est.)
   * - ``llr_port``
     - ``tx_fifo``
     - asynchronous FIFO from core to port, 8 entries of 287 bits (beat, sop, eop, abort, length, sequence number, class)
     - write ``clk_core``, read port
     - 4,600
   * - ``llr_port``
     - ``tx_link``
     - sequence stamping into the LLR header, control-frame insertion, CRC-32 over 256 bits with a partial last beat
     - port
     - 6,500
   * - ``llr_port``
     - ``rx_link``
     - CRC-32 check at full width, header parse, duplicate and out-of-order drop, ACK and NACK scheduling, returned-credit extraction, count of beats in frames ended with ``err``
     - port
     - 6,500
   * - ``llr_port``
     - ``rx_fifo``
     - asynchronous FIFO from port to core, 8 entries of about 272 bits
     - write port, read ``clk_core``
     - 4,500
   * - ``llr_port``
     - ``link_sync``
     - crossings of the ACK sequence, NACK and INIT events, per-class credit counters in both directions, rate request and status
     - both
     - 2,000
   * - ``llr_port``
     - ``clock_reset``
     - glitch-free rate mux, test clock muxes, reset synchronizers
     - all
     - 200
   * - ``llr_top``
     - boundary (x4)
     - two-entry buffers on both switch-core streams, next to the ``swN_*`` pins
     - ``clk_core``
     - 9,100
   * - ``llr_top``
     - admission (x4)
     - per-class credit check, window and buffer-space check, sequence assignment, frame-table write
     - ``clk_core``
     - 2,000
   * - ``llr_top``
     - staging (x4)
     - four entries per port, one per bank, used as write lanes and as the replay reorder buffer, with the in-order select to the TX FIFO
     - ``clk_core``
     - 9,500
   * - ``llr_top``
     - replay (x4)
     - NACK and timer replay, frame-table reads, bank read requests, ACK retirement
     - ``clk_core``
     - 1,500
   * - ``llr_top``
     - crossbar and banks
     - 4x4 rotating crossbar, negative-edge macro input registers, macro select
     - ``clk_core``
     - 5,500
   * - ``llr_top``
     - ``rescale_ctrl``
     - clock switch, drain, row and credit resize, resume, per port
     - ``clk_core``
     - 800
   * - ``llr_top``
     - ``ahb_regs``
     - AHB-Lite slave, register file, ``hclk`` to core handshake
     - ``hclk``, ``clk_core``
     - 1,500

The partition's units add up to 24,300 cells, and we carry about 26,000 for the
level. The top's units add up to about 29,900. The sign-off limits hold the
planned sizes taken from the first synthesis (48,000 cells for ``llr_port`` and
61,000 for ``llr_top``), and the synthesized netlist of each level is judged
against those. The top's figure is the 54,173 cells of its first clock-gated
synthesis and about 4,400 flops and 2,200 muxes for the boundary buffers, which
came after it. A synthesis of ``core_skid`` alone (RVT cells, clock gates as
in the flow) gives 1,135 cells for the transmit buffer and 1,141 for the
receive buffer, because each bit of the read mux maps to two cells. The four ports' buffers are then
about 9,100 cells, and we expect the top near 63,300 until its next synthesis
counts it.

Memories are placed behind their own wrappers:

- eight ``fakeram7_256x256`` (33.25 x 84 um), as four banks of two macros
- four ``fakeram7_256x32`` (8.36 x 42 um), one frame table per port

Their Liberty views are typical-only. Every figure below that rests on them is
marked as an estimate and carries a 10% derate.

Data flow
---------

The stream and frame formats are given in the Interface document ("Streams"
and "Frame formats on the link"). A frame has 2 to 128 beats, and the block
writes its 8-byte LLR header and its FCS.

Transmit
~~~~~~~~

The switch core offers a frame on ``swN_tx_*``, and the port's boundary buffer
passes it on to admission one core cycle later. In one core cycle admission
checks that the class has credit for the whole frame, that fewer frames are
outstanding than the window allows (256 at 200G, 128 at 100G), and that the
port's region of the replay buffer has room. It then assigns the next sequence
number, writes the frame-table entry (start beat, length, class) and accepts the
beats.

Every accepted beat goes two ways at once. It is forwarded to the port's TX FIFO,
and it is held in staging entry ``addr mod 4`` until its bank's slot comes
round. ``tx_link`` stamps the header, computes the FCS and sends the frame to the
PCS. Control frames win over replays, and replays win over new frames.

Switch-core boundary
~~~~~~~~~~~~~~~~~~~~

The ``swN_*`` pins are on the north edge, while the staging entries and the
partition's RX FIFO output register are south of the macro row. Neither
distance fits the 422 ps that the switch core's 440 ps leaves inside the block.
Run ``top-route-2`` missed ``swN_rx_*`` output setup by 56.0 ps from the RX
output register, and ``swN_tx_data`` into the staging entries missed setup at TT
and FF. Each port therefore has a two-entry buffer on each switch-core stream
in the north band, directly behind its pins (``g_port[N].u_tx_skid`` and
``g_port[N].u_rx_skid``, module ``core_skid``).

- The write side takes a beat while the buffer holds at most one. Its ready
  comes from the entries' valid flags alone, so it does not wait on the far
  side's ready, and one beat moves per core cycle while the far side keeps up.
- The free entry at the write pointer takes the pin data in every cycle, valid
  or not, and only the valid flags, the write pointer and the control bits
  (``sop``, ``eop``, ``err``) wait for a transfer. The late ``swN_tx_valid``
  then reaches a few flops instead of every entry enable. The control bits and
  valid flags are reset, and the data bits are not.
- The read side is a 2:1 mux on the read pointer, so ``swN_rx_ready`` reaches
  only the read pointer and the valid flags.
- Each ready and each output valid is ANDed with the core domain's synchronized
  reset, so no beat moves at an edge that comes one core period or more after
  ``rst_core_n`` falls (Interface, "Clocks and resets").

The buffers hold about 1,100 flops per port (2 x 274 on transmit and 2 x 275
on receive, with their flags and pointers) and one 2:1 mux per bit. They add one
core cycle to each direction and are on neither FIFO's flow-control loop. On
transmit the loop starts at the staging entry, and on receive the buffer keeps
``core_rx_ready`` high while ``swN_rx_ready`` is high. The receive buffer's
second entry adds storage, so the stall limit derived below still holds.

Admission follows the transmit stream at the pins as well as at the buffer's
output:

- The class-ready flag of a class falls at the edge at which its sop moves at
  the pins, and stays low while that sop waits in the buffer (at most one sop
  can, because a frame has at least two beats). Admission charges the frame at
  the edge at which it takes the sop, which now comes from a register, and the
  flag follows the new charge in the next cycle. The buffer thus adds nothing to
  the flag's latency, and the threshold stays at 131 (Interface, "Credits").
- While ``core_link_up`` is low, or ``rst_portN_n`` is asserted, the transmit
  buffer is held in reset, and admission takes the frame left open at the pins
  as the tail of a cut frame. The stream seen by admission then resumes where
  the pins stand.

Both conditions reach the buffer through one register per port in the north
band, ``g_port[N].tx_skid_open``, which must be placed with the buffer.
``core_link_up`` is a register south of the staging band. Used directly, it
gated ``swN_tx_ready`` across the macro row with the same 250 + 172 ps split
that missed by 56.0 ps on ``swN_rx_*`` in run ``top-route-2``. The port reset
is synchronized to ``clk_core`` by its own reset synchronizer
(``g_port[N].u_tx_skid_reset``, asynchronous assertion) and then taken through
the same register. The synchronizer output changes between edges, and admission
is not reset with the port, so the register gives the switch core and admission
one edge at which ready falls. The cost is one core cycle:

- After ``core_link_up`` falls, the pins can take one more beat. The buffer
  drops it at the next edge, and the frame is cut as before.
- After ``rst_portN_n`` asserts, the pins take at most two more beats, where
  they took beats until ``core_link_up`` fell a few core cycles later.

Credits
~~~~~~~

Credits count 32-byte beats per class in 12-bit counters. Admission charges a
frame in the core domain, so the check takes one core cycle, which is less than
one port cycle as required. Replays are never charged again. The exact rules
for ``available``, the class-ready flags, the beats held back during delivery
and the epoch base are in the Interface document ("Credits").

Cumulative counts cross between the domains through a local counter that steps
by at most one per port cycle towards the received value, so the counter can
cross as Gray code. The same scheme carries the partner's ACK sequence, because
a cumulative ACK jumps.

Replay buffer and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 2,048 beats (64 KB) in four word-interleaved banks. A beat
address has 11 bits:

- bank = ``addr[1:0]``
- row = ``addr[10:2]``
- macro within the bank = ``row[8]``

Port ``p`` owns rows ``[128p, 128p+128)`` of each bank at 200G (512 beats,
16 KB) and ``[128p, 128p+96)`` at 100G (384 beats, 12 KB). Its region is a
circular buffer of beats that ACKs free in order. The 100G region is not a
power of two, so admission and the replay engine wrap the beat offset on a
compare with 383 instead of a mask. Both regions hold a full window of
minimum-size frames (256 at 200G, 128 at 100G).

The crossbar rotates. At core cycle ``t``, port ``p`` owns bank
``(p + t) mod 4`` for one access, read or write. No bank is ever asked twice in
a cycle, and each port gets one access per core cycle. Line rate needs
888.9 / 1,280 = 0.694 beats per core cycle, and admission and replay never run
together on one port, so the slot rate leaves 0.306 accesses per core cycle
spare. A port's consecutive beats fall in consecutive banks, and its slots also
step through consecutive banks, so once the first beat of a run has its slot
the rest follow one per cycle.

Each port has four staging entries, entry ``k`` for bank ``k``. For a new frame
the entry is the write lane. In a replay it is
the reorder buffer, and entry ``k`` takes bank ``k``'s read data directly, so
the crossbar has no return mux. In each cycle a port sends the entry of the
bank that it owns on one 256-bit write bus, which passes all four banks, and
each bank's forward mux selects the bus of its owner.

The macro inputs are launched from negative-edge registers in the bank
channels. This gives the macros' 50 ps hold (est.) half a cycle of margin, where
a rising-edge launch would need about five hold buffers on each of about 2,300
macro inputs.

Region size
~~~~~~~~~~~

A frame's beats stay in the region from its admission until the partner's ACK
for it reaches admission. For a maximum frame that time is the sum of:

- the frame itself on the link, 128 beats
- the partner's wait for its own frame boundary before the ACK can go out, up
  to 127 beats
- the round trip R, which takes in both directions of the link, the transmit
  and receive pipelines of both ends and the ACK's crossing into the core
  domain

The port keeps its line busy only while the region holds that many beats.

.. list-table::
   :header-rows: 1

   * - rate
     - port cycle
     - 255 beats
     - needed at R = 200 ns
     - region
     - longest R covered
   * - 200G
     - 1.28 ns
     - 326.4 ns
     - 526.4 ns (412 beats)
     - 512 beats (655.4 ns)
     - 329.0 ns
   * - 100G
     - 2.56 ns
     - 652.8 ns
     - 852.8 ns (334 beats)
     - 384 beats (983.0 ns)
     - 330.2 ns

The first 100G region of 64 rows (256 beats, 655.4 ns) left only 2.6 ns for
the round trip, and the half-rate workload stalled on a full region at
81 Gb/s (run ``half-1``). We took 96 rows, so that both rates cover about the
same round trip. The regions carry line rate for round trips up to 329 ns.
With a longer round trip, a port that sends only maximum frames is slowed in
the ratio of the region to the time needed.

A class that fills the line alone needs credit for the same time, because the
partner returns a frame's credit only once its ``eop`` has been delivered, in a
control frame that also waits for a frame boundary. The class-ready flag keeps
131 beats in hand as well (Interface, "Credits"). The limit must therefore be at
least 131 + 255 + R / T beats, with T the port cycle: 543 at 200G and 465 at
100G for R = 200 ns. The reset limits (``LIMIT_FULL`` 1,024 and ``LIMIT_HALF``
512) meet this for round trips up to 816 ns at 200G and 322 ns at 100G, so they
are kept. A lower limit, set for a smaller buffer in the partner's switch core,
slows only its own class.

Replay
~~~~~~

A NACK or the replay timer starts a go-back-N replay (Interface, "Transmit
rules"). Admission for the port stops at the next frame boundary. The engine
reads the frame table only once the port's staging entries are empty, which
takes at most four cycles, so a replay never waits behind a lane write and
never reads a beat that is still in a lane. The engine sees the entries
through a registered copy, so the read comes at least one cycle after the last
new beat has left for the TX FIFO. The read also waits for a free TX FIFO
entry, taken from the previous cycle's free count in a cycle without a write.
Nothing else writes the FIFO until the first replayed beat, so that entry is
still free when the beat arrives, and the latency below holds even when the PCS
holds the FIFO full. The engine then requests the next four beats from their
banks in whichever slot comes first. Returns land in the staging entries and go
to the TX FIFO in order.

The latency from the frame-table read to the TX FIFO write is counted in core
edges:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - E0
     - frame-table macro samples the sequence index
   * - E1
     - beat address and bank registered, after the SRAM clock-to-output of 218 ps plus the 10% derate (est.)
   * - S = E1 to E4
     - the bank's slot comes round, after 0 to 3 cycles
   * - S+1
     - forward mux output registered in the bank channel's positive-edge access stage
   * - S+2
     - bank macro samples the address, launched from the negative-edge input register half a cycle earlier
   * - S+3
     - read data registered in the staging entry, which is the top's boundary register
   * - S+4
     - TX FIFO storage written in the partition, which is the partition's input register for this path

The FIFO write therefore falls 5 to 8 core cycles after E0, against the
specification's limit of 8, with no register to spare. The access stage at
S+1 was not in the plan. The first placed top (runs ``top-place-1`` and
``top-place-2``) showed that the forward path, from staging entries up to
300 um away through the 4:1 forward mux into the negative-edge registers, could
not close in half a cycle. The stage gives that path a full cycle, and the
negative-edge registers keep only their local path to the macro.

After routing, the path into the access stage still missed setup by 298.9 ps
at SS on 2,669 endpoints (run ``top-route-2``). It starts at the bank's
``owner`` register, which selected the 4:1 mux of about 270 bits (256 data
bits, the row and the enables). The register is now held four times per bank
(``owner[2k+1:2k]``), and copy k selects data bits 64k to 64k+63, with copy 0
also selecting the row and the enables. Each copy then drives about 64 to 75
mux bits. The copies are equal, so each carries a keep attribute. Without it
synthesis merges them back into one register. The latency count above is
unchanged, and no layout run has seen the copies yet.

At line rate the TX FIFO is full in the core's view when the last new beat
before a replay goes in, and it receives nothing more until the first replayed
beat. That gap is made up as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles
   * - registered view of the empty staging entries
     - 1
   * - free TX FIFO entry seen in a cycle without a write
     - 1 to 2
   * - frame-table read and registered descriptor
     - 2
   * - first beat waits for its bank's slot
     - 0 to 3
   * - access stage, bank macro and staging entry
     - 3

This gives 7 to 11 core cycles, more than the beats already in the FIFO cover,
so a replay start can cost one or two beats at ``pcsN_tx`` unless a control
frame is due. In the workload this gives 199 Gb/s against 200 (runs
``bench-2`` and ``replay-start-1``). No change local to the replay start closes
the gap at every bank phase. Line rate through a replay needs the table read
and the slot wait to overlap the last new beats, and the latency limit, counted
from a read that has found a free entry, does not allow that today.

Receive
~~~~~~~

Beats from ``pcsN_rx_*`` are registered, CRC-checked and parsed. An expected
data frame is passed on through the RX FIFO to ``swN_rx_*`` cut-through. The
outcome of every other frame is given in the Interface document ("Receive
rules"). Control frames are consumed in ``rx_link``, and their fields go to
``link_sync``.

FIFO crossings
--------------

Both FIFOs use Gray-coded pointers with two-flop synchronizers. The flags leave
the partition straight from the synchronizers, and no register is added on
either flow-control loop at either level. ``FIFO_DEPTH`` is the partition's main
sizing parameter. It is 8, and every other value is rejected at elaboration,
because no other depth meets both loops and the pointer code (below). We
derive it from the two loops, with
``Tc`` = 888.9 ps and ``Tp`` = 1,280 ps at full rate. At the worst phase a change
waits up to one full period of the receiving clock before the first
synchronizer stage takes it.

Transmit loop
~~~~~~~~~~~~~

The loop runs from a read in ``tx_link`` to the next write of the freed entry
and back to the read of it. The top takes a beat from the switch core only when
``core_tx_free`` shows room for it, so the staging entry is on this loop.

.. list-table::
   :header-rows: 1
   :widths: 65 15 20

   * - step
     - clock
     - time
   * - read pointer reaches the first synchronizer stage (worst phase)
     - core
     - Tc
   * - second synchronizer stage, ``core_tx_free`` updated
     - core
     - Tc
   * - beat taken into its staging entry
     - core
     - Tc
   * - beat written into the TX FIFO storage, write pointer updated
     - core
     - Tc
   * - write pointer reaches the first synchronizer stage (worst phase)
     - port
     - Tp
   * - second synchronizer stage
     - port
     - Tp
   * - ``tx_link`` reads the entry
     - port
     - Tp
   * - total
     -
     - 4 Tc + 3 Tp = 7.40 ns

At line rate one entry is read every ``Tp``, so the loop keeps 7.40 / 1.28 =
5.8 entries in use.

Receive loop
~~~~~~~~~~~~

The loop runs from a write in ``rx_link`` to the write that reuses the entry.

.. list-table::
   :header-rows: 1
   :widths: 65 15 20

   * - step
     - clock
     - time
   * - write pointer reaches the first synchronizer stage (worst phase)
     - core
     - Tc
   * - second synchronizer stage
     - core
     - Tc
   * - entry read into the RX FIFO output register, read pointer updated
     - core
     - Tc
   * - read pointer reaches the first synchronizer stage (worst phase)
     - port
     - Tp
   * - second synchronizer stage
     - port
     - Tp
   * - ``rx_link`` writes the freed entry
     - port
     - Tp
   * - total
     -
     - 3 Tc + 3 Tp = 6.51 ns

At line rate the writer therefore sees 6.51 / 1.28 = 5.1 entries occupied with
``swN_rx_ready`` held high.

Choice of depth
~~~~~~~~~~~~~~~

Depth 4 holds neither loop (5.8 and 5.1 entries needed). Depth 6 fails for
three reasons:

- With a register on each side of the boundary, as first planned, the transmit
  loop reaches 9.2 ns at the worst phase against 6 x 1.28 = 7.68 ns, so a port
  moves only 168 to 190 Gb/s depending on phase. Without those registers it
  holds by only 0.28 ns, which leaves no room for a register added later to
  meet timing.
- The receive side has 0.9 entries of slack, which is about 1.3 core cycles of
  ``swN_rx_ready`` low. An ordinary stall of 3 core cycles drops a frame, and
  go-back-N then resends up to 512 beats.
- Pointers of a depth that is not a power of two wrap through a code that
  changes several bits. At depth 6 the pointer runs 0 to 11 and wraps from Gray
  1110 to 0000. A sample of 0110 decodes as 4, and four stale beats leave with a
  valid CRC.

We choose ``FIFO_DEPTH`` = 8. Its 4-bit pointers wrap from Gray 1000 to 0000 in
one bit. The transmit loop has 2.2 entries of slack and the receive loop 2.9.

Receive backpressure
~~~~~~~~~~~~~~~~~~~~

The 2.9 entries of slack in the RX FIFO last 2.9 x 1.28 = 3.7 ns, or 4.2 core
cycles. The switch core may therefore hold ``swN_rx_ready`` low for at most 4
consecutive core cycles. While it is low, 4 x 0.694 = 2.8 beats pile up, and
the reader then drains them at 0.306 beats per core cycle, which takes about 9
cycles. A stall of 4 cycles is therefore allowed at most once in any 16
(Interface, "Where requests meet"). A longer stall cuts the arriving frame with
``err``, which is then NACKed, counted in ``RX_DROPS`` and replayed.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - clock (SDC name)
     - source
     - period
     - notes
   * - ``clk_core``
     - chip PLL
     - 888.889 ps
     - main clock of the top and of every partition's core side
   * - ``clk_pf0`` to ``clk_pf3`` (``clk_pf`` in the partition)
     - PHY
     - 1,280 ps
     - asynchronous to the core and to each other
   * - ``clk_ph0`` to ``clk_ph3`` (``clk_ph``)
     - PHY
     - 2,560 ps
     - 1:2 synchronous to its ``clk_pf``, the PHY's 100G interface clock
   * - ``hclk``
     - fabric
     - 4,000 ps
     - AHB-Lite, top only
   * - ``scan_clk``
     - tester
     - 10,000 ps
     - scan shift only

Rate mux
~~~~~~~~

In each partition a glitch-free mux selects ``clk_pf`` or ``clk_ph`` as the port
clock. It is built from AND2 and OR2 cells. Each input is gated by an enable from
a negative-edge flop on that input's own clock, and the two enables are
cross-coupled so that an enable can rise only after the other has been seen
low. The select (``core_clk_half``) comes from ``rescale_ctrl`` and is
synchronized inside the mux, and ``core_clk_is_half`` reports the completed
switch.

We use no ICG cells here. OpenSTA passes no rising edge through an ICG whose
enable is held at 1, so in ``func_full`` the ``clk_pf`` side would leave about
4,500 port registers untimed, and the flow would repair none of them.

Every clock root at each level has its own test mux, right at the root. In the
partition the port clock passes the rate mux and then a test mux that selects
``scan_clk``, and ``clk_core`` has a test mux at the partition's root. The top
has test muxes at its ``clk_core`` and ``hclk`` roots.

Minimum pulse width
~~~~~~~~~~~~~~~~~~~

No output pulse of the rate mux may be shorter than 640 ps, the high or low
phase of ``clk_pf`` at 50% duty. This holds by construction:

- An enable changes only on a falling edge of its own clock, while that clock is
  low. Each gated input therefore passes whole high phases or nothing, so every
  high pulse at the output is 640 ps (``clk_pf``) or 1,280 ps (``clk_ph``).
- When the mux switches, the old enable falls at a falling edge of the old clock
  (time t1), and the new enable rises at a later falling edge of the new clock.
  The first new pulse starts half a new period after that. The output stays low
  from t1 for at least 640 ps when switching to ``clk_pf`` and at least 1,280 ps
  when switching to ``clk_ph``.

Both points assume that the select holds still while a switch runs. The mux
therefore takes ``core_clk_half`` through its own synchronizer on ``clk_pf``
and hands it to the two sides only when the last switch has finished, that is,
when the enable of the side it turned on is seen on ``clk_pf``, and not before
two ``clk_pf`` edges after ``rst_core_n`` is released. A select that
changes again earlier waits for that. Without this hold, a select that returned
within about one ``clk_ph`` cycle found the half-rate side's synchronizers
still holding the old request while the full-rate side came back on, and with
``clk_ph`` 50 ps ahead of ``clk_pf`` the output gave low pulses of 590 ps (run
``sim-1``, stress run).

This argument rests on the PHY clocks having 50% duty and on ``clk_ph`` rising
with a ``clk_pf`` rising edge within 50 ps at the partition's pins (Interface,
"Clocks and resets"). A simulation of the mux during rate switches in both
directions, including a select that changes again before a switch has
finished, must show no pulse under 640 ps.

The simulation runs twice. The first takes the mux's cells from the routed
netlist with no delay (``make sim-mux-pulse``, ``make sim-mux-pulse-stress``).
The second gives them the delays of the routed partition at SS, TT and FF,
written as SDF from the extracted parasitics one corner at a time, and sweeps
the offset between the two clocks from -50 to +50 ps (``make sim-mux-sdf``).
With delays, a steady clock already leaves the mux a few picoseconds off 50%
duty, because the AND2 and OR2 cells rise and fall at different speeds (3 to
6 ps in run ``port-route-1``). That distortion is measured on each clock before
the first switch and widens the 640 ps limit by exactly that much, so a switch
may add no pulse shorter than the steady clock gives.

``rst_core_n`` returns the mux to ``clk_pf`` at once. At its assertion the two
gated clocks can overlap briefly, which is allowed because every register
behind the mux is then being reset, and it is not a rate switch. After the
release the select follows ``pcsN_rate_half`` by an ordinary switch.
``rst_portN_n`` does not reset the mux: the select follows ``pcsN_rate_half``
during the reset, and the mux switches as in a rate change.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - mode
     - settings
     - clocks timed
   * - ``func_full``
     - case analysis on the rate mux's enable flop outputs selects ``clk_pf``
     - ``clk_core``, every ``clk_pf``, ``hclk``
   * - ``func_half``
     - case analysis on the same outputs selects ``clk_ph``
     - ``clk_core``, every ``clk_ph``, ``hclk``
   * - ``scan_shift``
     - ``scan_mode`` = 1 and ``scan_en`` = 1, every test mux on ``scan_clk``
     - ``scan_clk`` only

The two functional modes cover every mix of port rates. No logic is common to
two ports' clock domains, and a port's domain meets ``clk_core`` only
through the crossings inside its own partition. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never by
clock groups, so its bound does not depend on the other clock. A port at 100G
beside ports at 200G is therefore timed exactly as in ``func_half``.

Crossings
~~~~~~~~~

Every crossing between a port clock and ``clk_core`` is inside ``llr_port``:

- the two FIFOs, with Gray pointers
- the ACK sequence and the credit counters, as Gray counters that step by one
  per port cycle towards the received value
- NACK, INIT and the epoch base, by toggle handshake with held data
- the rate request and status, by two-flop synchronizers
- the restart tag, by a two-flop synchronizer on each bit. The tag changes only
  within 3 core cycles of a reset pin falling, while the port domain is held in
  reset for at least 8 port cycles, so the port reads a settled value

The top's only crossing is ``hclk`` to ``clk_core`` in ``ahb_regs``, with request
and acknowledge toggles, held data, and each side's synchronized reset into a
two-flop synchronizer on the other side.

Resets
------

Every reset is active low, asserted asynchronously at the pin and released
synchronously in each domain that it clears. Logic flops use synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Reset synchronizers and the
rate mux flops are kept out of the scan chains, and ``scan_mode`` bypasses the
reset synchronizers.

What each reset alone does:

- ``rst_core_n`` clears the top (configuration and counters included) and the
  core side of every partition, except the restart tag (below). The replay buffer is lost with it, so it also
  holds every port's link state in reset. The port-domain reset of a partition
  is ``rst_port_n`` and ``rst_core_n`` combined. Every port then restarts its
  link with INIT.
- ``rst_portN_n`` (PHY link down) clears port N's link state on our side. The
  core side discards that port's outstanding frames (counted in ``DISCARDS``),
  empties its frame table and region, restarts its sequence numbers and charged
  credit at 0, and ends a partial ``swN_rx`` frame with ``err``. The receive
  credit counts are kept (Interface, "Credits"). Other ports are not touched.
  The rate mux select after the reset follows the level of ``pcsN_rate_half``.
- ``rst_ahb_n`` clears the AHB-Lite interface and both halves of its handshake.
  Configuration and counters are kept in the core domain.

After any reset of a port's link state the port sends INIT and sends no data
until the partner has answered it (Interface, "Link states"), so both ends
restart together even when only one was reset. The answer must return the
port's restart tag and must follow the port's first INIT since its last
reset. The tag is held in the partition's core domain in flops with no reset,
and stepped at the start of every reset of the link, whichever reset pins are
asserted. Clearing it at any reset would let an ANSWER to an INIT of an earlier
epoch with the same value be taken as current, since nothing in the block tells
such a reset from power-up. Its power-up value is therefore arbitrary, and in a
four-state simulation the tag field and FCS of every INIT that the port sends
are unknown.

No port accepts a transfer while the logic behind it is in reset. While port N's
link logic is in reset ``pcsN_rx_ready`` is low. ``swN_tx_ready``,
``swN_tx_tc_ready`` and ``swN_rx_valid`` are ANDed with the synchronized core
reset, so they refuse every transfer at an edge one core period or more after
``rst_core_n`` falls. ``swN_tx_ready`` is also low while ``core_link_up`` is low
or ``rst_portN_n`` is asserted, from the edges given in the Interface document
("Top-level pins"), and admission stays stopped until ``core_link_up``. An
AHB access that meets ``rst_core_n`` waits with ``ahb_hreadyout`` low until the
core domain is out of reset, and then completes. This is the one case in which
an access takes longer than 8 ``hclk`` cycles.

The registers behind ``pcs_tx_sop``, ``pcs_tx_eop``, ``core_rx_sop``,
``core_rx_eop`` and ``core_rx_err`` are reset with their valid. Transmit takes
``sop`` and ``eop`` from the TX FIFO only with a data beat, because an entry
that was never written reads as unknown in simulation. Every control output of
the partition is therefore known from the end of each reset. Data, length and
class outputs have no reset and are defined only where the Interface document
makes them valid.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The Interface document ("Clocks and resets") gives every reset a minimum of 8
cycles of each clock that it must clear. The length comes from the deepest chain
of registers that must hold its reset value before a domain leaves reset,
counted in cycles of that domain's clock:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - Synchronizer. The two stages on the far side of each crossing have no reset, and are flushed only by clocking in the cleared pointer, counter or toggle.
     - 2
   * - Pipeline. The first edge after assertion clears the logic flops, the worst phase of the far clock adds one, and the compare register behind each synchronizer (toggle detector, pointer copy, step counter) then takes the cleared value.
     - 3
   * - Handshake. In a request and acknowledge pair (epoch base, AHB access) the acknowledge of a request in flight returns through its own two stages and detector.
     - 3
   * - total
     - 8

The handshake steps partly overlap the others in practice, so 8 cycles holds
with some margin. A reset shorter than this can leave a stale pointer or a false
toggle in a domain that has already left reset.

Rate change
-----------

The sequence is given in the Interface document ("Rate change"). In short, the
PHY raises ``pcsN_rate_req`` with ``pcsN_rate_half``, and ``rescale_ctrl`` then:

1. stops admission for the port at the next frame boundary and waits for
   ``core_tx_idle``
2. switches the rate mux and, once ``core_clk_is_half`` shows the new clock,
   raises ``pcsN_rate_ack``, which falls after ``pcsN_rate_req`` falls
3. lets ACKs, NACKs and replays of the outstanding frames go on at the new rate
   in the old rows
4. sets the new rows and credit limits once the window is empty, recomputes
   available credit against the new limits (it may stay negative until returns
   arrive), and resumes admission

The clock is switched before the window drains. Waiting for an empty window
first would deadlock two facing blocks, because each would wait for ACKs that
only the new-rate link can carry. Frames lost on the link during the switch are
recovered by replay.

A new request during step 3 (the link returned before the window drained) is
accepted. The controller switches the clock again by steps 1 and 2, keeps the
old rows, and resizes for the latest rate once the window is empty. The first
frame at the new rate must be able to leave within 64 core cycles of the window
draining, so the path from the empty window to the release of admission is only
a few cycles long.

Floorplan
---------

Top
~~~

The outline is 352.9 x 407.4 um with the partition of run port-route-1
(79.9 x 153.9 um). From south to north:

1. PCS buffer strip, 4.32 um. Every ``pcsN_*`` pin except the port clocks has
   a buffer at the top, placed in the strip directly below its partition's pin.
   ``pcsN_*``, ``clk_pfN``, ``clk_phN`` and ``rst_portN_n`` sit on the die's
   south edge below the partition pin that they reach.
2. Partition row. Four partitions, all R0, with 8.2 um channels between them.
   Each faces its PHY.
3. Staging band, at least 90 um (92.3 um). Each port's staging entries and
   in-order select are placed above its partition, so that bank read data and
   TX FIFO writes travel the least. The crossbar buses run through this band.
   The column below each bank channel is left to the bank logic.
4. Macro row, 84 um. Each bank is two macros facing each other across a
   19.4 um channel, which holds the bank's forward mux, negative-edge input
   registers and macro select. The left macro is MY and the right one R0, so
   bit ``i`` of both is at the same height. The macro pins are on the channel
   side on M4, with ``rd_out`` in the lower 37 um next to the staging band,
   ``wd_in`` in the middle and the address and controls at the top.
   Neighbouring banks abut.
5. North band, 64.2 um. Four port columns (admission, credits, frame table,
   replay engine) sit above their partitions, with ``swN_*`` on the north edge
   above each. The switch-core boundary registers of each port (both skid
   buffers, ``tx_skid_open`` and ``u_tx_skid_reset``) take a 14 um strip along
   the north edge behind its pins, the full width of the partition, and the
   frame tables stand just below that strip. ``rescale_ctrl`` and
   ``ahb_regs`` are at the west end below port 0's strip, with ``ahb_*``,
   ``hclk``, ``rst_ahb_n`` and ``scan_clk`` on the west edge.

The width follows from the partition row, 4 x 79.92 + 3 x 8.21 + 2 x 4.32 =
352.9 um. The height is the sum of the bands and two 4.32 um margins, with the
macro row snapped up to a multiple of 4.32 um and the core to the row height:

.. list-table::
   :header-rows: 1

   * - band
     - height with the 153.9 um partition (um)
     - height with a 171 um partition (um)
   * - margins and PCS buffer strip
     - 12.96
     - 12.96
   * - partition row
     - 153.9
     - 171.0
   * - staging band
     - 92.34
     - 92.52
   * - macro row
     - 84.0
     - 84.0
   * - north band
     - 64.23
     - 64.23
   * - die
     - 352.9 x 407.4 (143,800 um2)
     - 352.9 x 424.7 (149,900 um2)

The die-area goal is 150,000 um2, so a partition taller than about 171 um
needs a lower staging band. The floorplan script stops if the sum passes the
goal.

A bank is 33.25 + 19.44 + 33.25 = 85.9 um wide, and four of them fill the
core's 344.3 um. The channel was 12 um in the first pass, with 9.6 um between
banks. The bank logic (about 400 um2 a bank) and the macros' pin escapes did
not fit in it, so the placer put the bank logic in the gaps between banks and
at the foot of the macro row, where the crossbar buses also meet. In run
top-route-2, 3,728 of the 7,439 router markers lay at y = 240 to 280 um there.
The gaps are now closed and their width added to the channels.

The placer keeps every cell that is not a member out of a region. Each staging
region therefore has two boxes, one on each side of the column below its bank
channel, and each port column has a region in the north band. Without these,
the port columns were pulled down into the bank channels.

The staging band is sized by the crossbar. Each port's write bus reaches the
forward mux of every bank, and each bank's read data reaches entry k of every
port, so most crossbar nets run east to west between the partitions and the
macro row.
On the clock-tree database of run top-cts-1, 3,780 nets crossed a north-south line
through bank 1's channel, 2,400 of them centred in the staging channel and the
lower edge of the macro row. Over the macros only M6 is free for them. A 45 um
channel gives about 2,500 horizontal tracks on M2, M4 and M6 after the
global-route adjustments, and that global route overflowed by 84,906 edges
there. At 92 um the band gives about 5,100.

The staging regions are only about 16% full. At a placement density target of
0.6 each port's staging packed into a wedge at the foot of its bank channel, so
the crossbar buses used the top 60 um of the band, and global route overflowed
at the mouths of the bank 1 and bank 2 channels (run top-route-3). The top is
placed at a target of 0.35, at which the staging takes the full height of the
band. Regions fuller than the target, such as the boundary strips, are placed
at their own fill. In run top-gr-2 this cleared bank 1's column, and the
overflow that remains lies on the edges of bank 2's column.

The process-monitor keep-out is 12 x 12 um in the north band. It is centred
above the gap between banks 0 and 1, with its lower edge 6 um above the macro
row. It holds no cells and no routing below M5, so the forward buses to banks 0
and 1 pass over it on M6 or go round it.

Partition
~~~~~~~~~

Transmit is placed in the west half and receive in the east half. The
``pcs_tx_*`` and ``pcs_rx_*`` pins are on the south edge in those halves, with
``clk_pf``, ``clk_ph`` and ``rst_port_n`` between them. The core-side pins are
on the north edge in the same halves (``core_tx_*`` west, ``core_rx_*`` east),
with the link-sync signals in the middle and ``clk_core``, ``rst_core_n`` and the
scan pins also on the north edge. The FIFOs are at the north, CRC and link logic
in the middle, and the clock muxes at the south centre.

The outline is set from the final cell area, because utilization is measured
on the finished layout. The synthesis with scan gives 37,217 cells in
6,713 um2, and the clock trees, repair and hold buffers add about 900 um2
(run ``port-route-1`` ended at 7,615 um2, 65% of its first outline). We plan
for 7,600 um2 at 58%, which needs a core of 13,103 um2.

- The width is held at 1,440 sites (77.76 um), so that four partitions and
  three channels of at most 10 um fit the top's partition row of about 353 um.
- The height is 625 rows of 0.27 um, 168.75 um, so the core is 13,122 um2.
- A 1.08 um margin on every side keeps the row ends and the straps clear of the
  signal pins. The die is 79.92 x 170.91 um, 13,659 um2, inside the limit of
  14,000 um2.

``flow/port_floorplan.tcl`` derives the row count from the planned area and
stops if the die exceeds the limit.

Layers and power
~~~~~~~~~~~~~~~~

The partition routes on M1 to M6 and the top on M1 to M7, supplies included.
The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps that cross the partitions' M6 pins, and M5
straps over the macros' M4 supply pins.

Budgets
-------

Corners and derates
~~~~~~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. Cells and nets get
a 5% OCV derate (early 0.95, late 1.05), and the SRAM instances, which have only
a typical view, get 10%.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty, 3% (ps)
     - hold uncertainty (ps)
   * - ``clk_core``
     - 888.9
     - 26.7
     - 8
   * - ``clk_pf``
     - 1,280
     - 38.4
     - 8
   * - ``clk_ph``
     - 2,560
     - 76.8
     - 8
   * - ``hclk``
     - 4,000
     - 120
     - 8
   * - ``scan_clk``
     - 10,000
     - 300
     - 8

Outside ports
~~~~~~~~~~~~~

The switch-core and AHB-Lite budgets count from the mean clock arrival at the
registers. The PCS budgets count from the port clock pin, because the PHY
launches and captures on the clock as it arrives there.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input and output delay
     - left inside the block
   * - ``pcsN_*`` at 200G
     - ``clk_pfN``
     - 500 ps
     - 742 ps
   * - ``pcsN_*`` at 100G
     - ``clk_phN``
     - 1,000 ps
     - 1,483 ps
   * - ``swN_*``
     - ``clk_core``
     - 440 ps
     - 422 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.8 ns
     - 2,080 ps

Each ``pcsN_*`` pin reaches the partition through one buffer in the strip under
it, and the partition has the same budget at its own pins. The buffer and the
few microns of wire come out of the partition's slack, which the top's run
sees because it times the partition by its Liberty from the top's pins.

Inside the partition the port registers see the port clock one insertion after
the pin (about 330 ps at SS and 210 ps at FF). The partition's SDC therefore
names the port clock alone on every PCS delay, so that each delay starts at the
ideal edge on the pin at every corner, and the sign-off configuration checks
these ports against the pin. This is the same as a minimum input delay of minus
the mean port clock arrival. Two things follow:

- An input may change at the pin's edge, an insertion before its register
  captures. Hold repair puts that insertion into every PCS input path, about
  250 ps at FF. This took 19 ``BUFx2`` per input, so the partition allows
  ``HB4xp67`` (34 ps at FF in 0.102 um2) for hold repair, and an input then
  takes about six (run ``port-gr-2``). The clock-tree stage sizes these pads
  on placement parasitics, which overstate the insertion, so the global-route
  stage cuts each input's chain back to 15 ps of hold slack on the routed
  estimate (run ``port-gr-3``). The capture registers cannot be clocked
  early instead, because they are port registers and must stay within 44 ps of
  the mean, and their own fan-out would then need the same delay.
- An output gets what the insertion leaves of its budget: at full rate,
  1,280 - 500 - 38.4 = 741.6 ps from the pin, less about 330 ps of insertion at
  SS.

Top to partition
~~~~~~~~~~~~~~~~

Every core-side signal is registered in at least one level. The TX FIFO storage
is the partition's input register for transmit data, the FIFO flags leave
straight from the synchronizers, and the RX FIFO output register drives the
top's receive boundary buffer. Because ``clk_core`` is balanced flat across both
levels, the two shares of each path add up to one cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 42

   * - ``llr_port`` pins
     - dir
     - SDC delay
     - split of the cycle
   * - ``core_tx_valid``
     - in
     - input 700 ps, min 25 ps
     - top 700 ps (staging register, in-order select, decision on ``core_tx_free``, 150 um of wire), partition 162 ps to the TX FIFO write pointer
   * - ``core_tx_data``, ``core_tx_sop``, ``core_tx_eop``, ``core_tx_len``, ``core_tx_seq``, ``core_tx_tc``, ``core_tx_abort``
     - in
     - input 500 ps, min 25 ps
     - top 500 ps (staging register, in-order select, 150 um of wire), partition 362 ps to its bit in all eight TX FIFO entries. The free entry at the write pointer takes the inputs in every cycle, so only ``core_tx_valid`` waits for ``core_tx_free``, and the top forms ``core_tx_sop`` without it
   * - ``core_rx_ready``
     - in
     - input 600 ps, min 25 ps
     - top 600 ps from the receive boundary buffer's valid flags, partition 262 ps
   * - ``core_rx_credit_valid``, ``core_rx_credit_tc``, ``core_rx_credit_beats``
     - in
     - input 600 ps
     - top 600 ps (switch-core 440 ps and 160 ps of pass-through wire), partition 262 ps
   * - ``core_rx_valid``, ``core_rx_data``, ``core_rx_sop``, ``core_rx_eop``, ``core_rx_len``, ``core_rx_tc``, ``core_rx_err``
     - out
     - output 639 ps
     - partition 250 ps from its output register, top 612 ps to the receive boundary buffer
   * - ``core_ack_seq``, ``core_nack_valid``, ``core_nack_seq``, ``core_credit_ret``, ``core_link_init``, ``core_link_up``, ``core_rate_req``, ``core_rate_half``, ``core_clk_is_half``, ``core_tx_idle``, ``core_evt_crc``, ``core_evt_drop``
     - out
     - output 639 ps
     - partition 250 ps from a register, top 612 ps to its capturing register
   * - ``core_tx_free``
     - out
     - output 589 ps
     - partition 300 ps from the synchronizer (Gray decode and subtraction), top 400 ps to decide ``core_tx_valid`` in the same cycle
   * - ``core_clk_half``, ``core_rate_ack``
     - in
     - asynchronous
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, because they enter the mux synchronizer and leave on ``pcs_rate_ack``

Note that the partition's own check also takes the 26.7 ps uncertainty, so its
outputs close at 223 ps (273 ps for ``core_tx_free``) from the clock.

The minimum input delay is 25 ps on ``core_tx_valid``, the beat fields and
``core_rx_ready``, and 0 on the credit inputs. Every data path into the first
group starts at a register of the top (or at ``core_tx_free``, which leaves
partition registers), while the credit inputs pass from the switch-core pins
without a register. A register's clock-to-output at FF is about 37 ps for
``SDFHx1`` with the 0.95 early derate, but the staging registers may be
clocked earlier than the partition's registers, so the figure rests on the
top's clock tree as well. The top times its side of these paths against the
hold arcs of the partition's timing view, and the top's sign-off binds the
25 ps. On the placed top the smallest margin over 25 ps is 40.5 ps
(``core_tx_data`` of port 3, FF, placement parasitics, run
``core-input-min-1``).

With 0 ps on ``core_tx_valid`` the write pointer had no window. Sign-off puts
the reference register's clock path and the pointer's on the two sides of the
5% derate without common-path credit, so the pointer needs 32 ps of minimum
data path at FF even when it sits at the mean, while ``core_tx_valid`` arrives
700 ps into the cycle. Run ``port-route-5`` met setup at SS by 6.8 ps and
missed hold at FF by 9.6 ps on the pointer, and a pad for FF hold costs about
twice its delay at SS.

The first placed partition (run ``port-place-1`` in the runs table) missed
these paths with a 550 ps input and a 200 ps ``core_tx_free`` budget: the
write enable of the TX FIFO fanned out to 282 hold muxes per entry, and the Gray
decode alone took 200 ps. Clock gates on the FIFO entries (inferred in
synthesis) remove the enable fan-out, so the split moved 150 ps of the transmit
loop to the top and 100 ps of ``core_tx_free`` to the partition.

With clock trees built (run ``port-cts-1``), a clock gate turned out to be
clocked 120 to 180 ps ahead of its registers, so an enable that comes from a
late input cannot reach it. The TX FIFO therefore writes its free entry in
every cycle, valid or not, and only the write pointer waits for
``core_tx_valid``. The entry is not visible to the reader until the pointer
moves. The top's staging entries take the switch-core beat in the same way.

The routed partition (run ``port-route-1``) still missed two of these paths:

- ``core_tx_sop`` chose whether bytes 0 to 3 of the write data took the
  length, sequence number and class, which put a 2:1 mux on 28 bits of every
  entry behind the 700 ps input (-59.1 ps at SS). These fields now have bits
  of their own in each entry, and ``tx_link`` stamps the header from them as
  before, so an entry write is a plain load.
- ``core_tx_idle`` was decoded from the synchronized read pointer on its way
  to the pin and missed the 639 ps output delay by 32.4 ps. It now leaves from
  its own register (Interface, "Partition pins").

Clock trees
~~~~~~~~~~~

- ``clk_core`` has a skew target of 100 ps and an insertion of 595 ps, flat
  across both levels. The top delivers each partition's ``clk_core`` pin early
  by the partition's own insertion.
- Sign-off holds every register on a port path to within max(5% x 888.9 ps,
  30 ps) = 44 ps of its level's mean clock arrival. The 100 ps skew target
  allows such a register at +50 ps, so the ``clk_core`` branches that reach port
  registers are balanced to within 40 ps.
- Each port clock has a skew target of 80 ps and an insertion of 420 ps from the
  top's pin, through the rate mux and the test mux.
- The TX FIFO entries are clocked ahead of the ``clk_core`` mean, by 11 to
  24 ps at SS and 5 to 15 ps at FF at global route in run ``port-route-3``.
  The clock-tree stage feeds each entry's clock gate from one tree level
  higher and sizes it to ``ICGx2_ASAP7_75t_SL``. The input buffers of the
  ``core_tx`` pins are held under the pins, and the TX FIFO storage and the RX
  FIFO output register are SLVT flops.
- The entries' last clock wires carry most of their delay after the gate, and
  wire delay does not shrink at FF, while the reference register's path is
  mostly gate delay. The entries therefore sit later against the mean at FF
  than at SS (run ``port-gr-4``). While every ``core_tx`` input had 700 ps, no
  pad met both hold at FF and setup at SS into the storage (2.5 ps of setup
  and 13.0 ps of hold missing in run ``port-route-3``). Only ``core_tx_valid``
  depends on the top's decision on ``core_tx_free``, so the beat fields now
  arrive by 500 ps, and hold repair has 200 ps of setup to pad into.
- The flops behind ``core_tx_free`` and ``core_rx_ready`` are clocked early
  against the mean that the lifted entries set: the read pointer synchronizer
  three tree levels, the write pointer one (it also captures
  ``core_tx_valid`` 700 ps into the cycle) and ``core_rx_valid`` one. On their
  own leaves they sat up to 60 ps after the mean (run ``port-route-4``).
- The enable and synchronizer flops of the rate mux hang on one clock buffer
  per side, placed beside them, while each side's AND gate stays on its pin.

The ``clk_core`` tree of the top is planned as follows.

- Root. The ``clk_core`` pin is at the middle of the north edge, and the top's
  test mux (``u_core_clock_mux``) and the tree's root buffer are placed right
  beside it. In run top-route-2 the placer had put the mux 170 um away at the
  east end of the staging band, which cost about 190 ps of insertion ahead of
  the tree.
- Partitions. The four ``clk_core`` pins of the partitions are fed by a trunk
  of their own from the top's pin, which the tree builder does not touch. It
  runs down between banks 1 and 2, with one BUFx12f SLVT buffer at the pin and
  one on each side of the macro row, to a hub 3 um above the partitions,
  midway between the outer pins. Two arms then drive two partition pins each,
  so every pin is reached through five buffers and about the same wire.
- Sinks of the top. The tree builder builds the rest from the root buffer.
  Most top registers sit behind one of 109 clock gates (a staging entry is 256
  flops behind one gate). The builder takes each gate as a macro sink and
  clocks it like an ungated register, so the gated registers would arrive one
  gate delay and one subtree later. It is therefore told to balance the levels
  below the gates (``-balance_levels``). The SRAM clock pins are taken off
  before the tree and joined afterwards to the nearest leaf net that drives
  registers and has no clock gate above it, so each SRAM is clocked with its
  own input registers.
- Balance between the levels. The partition's core-side budgets count from
  the mean clock arrival at its own registers, and the top's from the mean at
  the top's registers, so the two means are aimed at one arrival. The
  partition's registers see the clock at its pin plus their mean insertion,
  which the session that writes the partition's SS timing view measures on
  the routed partition and writes beside the view (233.4 ps for port-route-6,
  against a ``max_clock_tree_path`` of 287.3 ps). The clock-tree stage
  measures the mean arrival of the top's registers with the tree built, and
  adds delay buffers at the root of the early side until the partitions'
  registers are within 12 ps of that mean. Up to top-eco-3 the stage aimed
  the partition's latest register at the mean instead, which left the mean of
  its registers 77 ps ahead of the top's (flat timing at SS) and cost the
  switch-core credit inputs, which reach the partition straight from their
  pins, 69.4 ps of setup.
  The trunk alone takes about 206 ps at SS, mostly in its wire, and the top's
  registers arrive at about 388 ps from a root at the pin, so the delay goes
  to the top's root (three buffers in run top-route-3, which bring the top's
  mean to 472 ps against 468 ps for the partitions' registers).

- Shift clock to the partitions. In shift the top's registers see
  ``scan_clk`` through the ``clk_core`` test mux and tree, and each partition
  sees it at its own ``scan_clk`` pin, which its view gives no slew limit. The
  four pins are fed by a trunk like the ``clk_core`` one, built at the
  clock-tree stage: a BUFx12f SLVT buffer beside the west-edge pin, one midway
  along the north band, one on each side of the macro row 3 um east of the
  ``clk_core`` trunk, a hub 1.5 um above that of ``clk_core`` and two arms.
  The shift hold stage measures the top's register mean in ``scan_shift`` and
  adds delay buffers at the root of the early side, the trunk or the scan
  input of the ``clk_core`` test mux, until the partitions' registers (pin
  plus the ``max_clock_tree_path`` of ``scan_clk`` in the partition's
  ``scan_shift`` view) are within 12 ps of that mean. Both top SDCs set a
  design slew limit of 320 ps, which reaches the partition pins.

All sinks of ``clk_core`` at the top are thus aimed at one arrival. The groups
that the clock-tree and global-route stages report apart are the partitions
(pin plus insertion), the SRAM clock pins, the staging entries, the bank
channels, the north band, and the switch-core boundary registers once they
exist.

Power
~~~~~

Static IR drop is 3% per rail in all. The drops of the two levels add, so we
give 1% to the inside of a partition and 2% to the top. The top's figure takes
6 mW for each ``fakeram7_256x256`` and 2 mW for each ``fakeram7_256x32``
(48 mW and 8 mW in all, est.).

Each level is fed at the points where the level above reaches its grid:

- A partition is fed where the top's M7 straps cross its M6 supply pins. The
  top's M7 straps stand 10.8 um apart for each net, and the partition's M6
  straps 5.4 um apart, so every point on an M7 strap over a partition feeds
  one M6 strap every 5.4 um (about 230 points a net).
- The top is fed where the chip's M8 straps cross its M7 straps. We take one
  chip strap of each net every 21.6 um, four rows of the partition grid, which
  gives a feed point every 21.6 um along each M7 strap (about 600 points a
  net). The drop above M8 belongs to the chip's own budget.

``flow/power_sources.tcl`` derives both sets of points from the top's grid and
writes them for sign-off (``signoff/llr_port.sources.toml`` and
``signoff/llr_top.sources.toml``).

Every row rail must be crossed by an M5 strap. The core's M5 straps stop
about 0.12 um short of a block's halo, and no cell stands within 0.54 um of a
block, so the halos of the SRAM and partition grids are 0.3 um above and below
each block. With 1 um halos the rail just above the macro row crossed no M5
strap, and the row above it was fed only from the bank channels. That row
held the worst drop of run top-route-2 (2.976% at a clock buffer north of
bank 3).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - replay latency, frame-table read to TX FIFO write
     - at most 8 core cycles
   * - per-class credit check
     - one port cycle
   * - rescale, empty window to first frame at the new rate
     - at most 64 core cycles
   * - throughput per port and direction, while replaying
     - 200 Gb/s
   * - SLVT cells at each level
     - at most 25%
   * - partition utilization
     - 58%
   * - channels between partitions
     - at most 10 um
   * - scan chain
     - at most 1,600 flops, inside one clock tree of one level

Protocol models
---------------

The link protocol and the replay pipeline are model-checked in Murphi, outside
CI, by ``make model``. The link model (``model/link.m``) holds the two ends of
one link and the frames between them. The pipeline model (``model/pipeline.m``)
holds one port's transmit pipeline cycle by cycle, with only the stalls and
bypasses stated above.

What each model contains and leaves out, what it found, the choices it fixed,
and its run time are given in the Protocol models document. The rules that came
out of this work are written into the Interface document ("Link states",
"Credits", "Transmit rules", "Rate change" and "Where requests meet"). Each
counterexample becomes a test case in ``tests/cases/`` and a testbench run.

Risks
-----

- About 2,200 crossbar signals run across the die, on M4 and M6 in the bands and
  M6 over the macros. The keep-out narrows this near banks 0 and 1.
- The bank return path is the SRAM clock-to-output, a 2:1 macro select and up
  to 300 um of wire in one cycle (est.). The forward path to the negative-edge
  input registers has half a cycle for up to 300 um and a 4:1 mux.
- Each port clock tree must close in both rate modes and in scan shift, through
  two muxes.
- The switch-core pins are 90 um from the north band across the macro row, where
  buffers fit only in the bank channels.
- Scan chains were sized from the first synthesis. The partition holds about
  10,300 flops (3,770 on the ``clk_core`` tree and 6,520 on the port tree), so
  it has eight chains, three and five. The top held about 8,700 flops at the
  first synthesis and had eight chains of its own, seven on ``clk_core`` and
  one for the ``hclk`` flops. The switch-core boundary registers, the write
  bus copies and the bank stages brought its ``clk_core`` flops to 14,727, so
  seven chains held 2,104 flops each (top-route-6). The top now has ten
  ``clk_core`` chains (0 to 9, about 1,473 flops each) and chain 10 on
  ``hclk``, and the partitions' chains follow as ``8p+11`` to ``8p+18``.
