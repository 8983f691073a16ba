Interface
=========

Weathervane-FTM has two clock domains. The core runs on ``clk`` at 1.0 GHz and
owns the estimate, timestamp and result streams. The register ring runs on
``ring_clk`` at 100 MHz, asynchronous to ``clk``, and owns the ring ports and the
configuration and status registers. Every stream uses valid and ready, and a
beat is transferred at a rising edge of its clock where both are high. A
source may lower valid before its beat has been taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to ``clk``, held for at least
       three ``clk`` cycles with the clock running
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous to ``ring_clk``, held for at
       least three ``ring_clk`` cycles with the clock running
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - estimate beat valid
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - estimate beat accepted, from a register gated by the port-close register
   * - ``est_data``
     - in
     - 64
     - ``clk``
     - one tone of each chain, ``{q1, i1, q0, i0}``, 16-bit two's complement parts
   * - ``est_first``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``est_last``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``est_frame``
     - in
     - 2
     - ``clk``
     - frame number, the same on every beat of a frame
   * - ``ts_valid``
     - in
     - 1
     - ``clk``
     - timestamp valid
   * - ``ts_ready``
     - out
     - 1
     - ``clk``
     - timestamp accepted, from a register gated by the port-close register
   * - ``ts_data``
     - in
     - 48
     - ``clk``
     - receive timestamp of a frame in picoseconds
   * - ``ts_frame``
     - in
     - 2
     - ``clk``
     - frame number of the timestamp
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - result beat taken; loads the output register directly
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - ``{flags[15:0], time[47:0]}``
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - third and last beat of a result
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring beat from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - ring beat accepted, from a register gated by the port-close register
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring beat
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - header beat of a message
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring beat to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - ring beat taken; loads the output register directly
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring beat
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - header beat of a message
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk`` and 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL until scan insertion

Estimate stream
---------------

A frame is ``N`` beats, where ``N`` is 512 with one segment and 1,024 with two
(``TWO_SEGMENTS`` in ``CONTROL``). Beat ``i`` carries tone ``i`` of chain 0 in
bits 31:0 (``i0`` in 15:0, ``q0`` in 31:16) and tone ``i`` of chain 1 in bits
63:32. Tones are in ascending frequency, segment 0 first. The first beat has
``est_first`` high, the last ``est_last`` high, and every beat of the frame
carries the same ``est_frame``. With one chain (``TWO_CHAINS`` = 0) bits 63:32
are ignored. ``est_frame`` counts frames modulo 4. Each frame carries the
number after that of the frame before it, or the same number when it cuts
that frame (see Framing rules).

``est_ready`` is high while the engine is waiting for a frame or is inside one.
It goes low at the edge that accepts the frame's final beat and stays low until
the last beat of that frame's result has been taken. It is high again no later
than the third edge after the one that takes that beat, so the next frame can
start at that edge. Only one measurement is in flight. After a core reset
``est_ready`` also stays low until the core holds its first copy of the
configuration (see Configuration crossing), which takes at most 20 ring cycles
(200 ns) once both domains are out of reset.

Framing rules, applied to accepted beats:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat without ``est_first`` while waiting for a frame
     - discarded, ``DISCARD_COUNT`` counts it
   * - Beat with ``est_first`` inside a frame (a late frame's discarded tail
       included)
     - the unfinished frame is dropped without a result, ``DISCARD_COUNT``
       counts one, and this beat starts a new frame
   * - ``est_last`` on beat ``i`` < ``N`` - 1 (early)
     - frame ends, result with ``FRAMING_ERROR``, no arrival
   * - No ``est_last`` on beat ``N`` - 1 (late)
     - later beats are discarded up to and including the one with ``est_last``
       (``DISCARD_COUNT`` does not count them), then result with
       ``FRAMING_ERROR``, no arrival
   * - ``est_first`` and ``est_last`` on one beat
     - a frame of one beat, which is early, so its result has
       ``FRAMING_ERROR``. Inside a frame the unfinished frame is first dropped
       as above

A framing error skips the computation. With its timestamp already in the slot,
the result's first beat is offered at the 17th edge after the one that accepts
the beat with ``est_last``.

Timestamp stream
----------------

The MAC hands over the receive timestamp of each frame, with the frame's
number in ``ts_frame``, and it does so in frame order. A frame has at most one
timestamp and may have none, and a timestamp may arrive before, during or after
its frame's estimates. Sent before its frame's first beat, it is taken for an
older frame's and discarded when the frame cuts one with the same number that
has no timestamp, or in the case at the end of this section, so the MAC must
then send it no earlier than the edge that accepts that beat. Each timestamp
must be taken on the port before a later frame with the same number starts,
and a frame that cuts it with the same number counts as such a later frame.

The engine holds one timestamp, in its slot. ``ts_ready`` is high while the
slot is empty, and a timestamp offered while the slot is full waits in the
port. A measurement of frame ``F`` looks at the slot when its arrivals are
ready:

.. list-table::
   :header-rows: 1

   * - Slot
     - Outcome
     - Releases 1.0 to 1.3
   * - empty
     - the measurement waits for a timestamp, for at most 65,536 cycles
     - the same
   * - ``ts_frame`` in the discard set
     - the timestamp is discarded (see below) and the measurement goes on
       waiting
     - the same
   * - ``ts_frame`` = ``F``
     - used, and the slot is emptied
     - the same
   * - any other number
     - a later frame's timestamp, so that ``F``'s can no longer come. The
       result is sent with ``TIMESTAMP_MISSING`` and a timestamp of 0, and
       the timestamp stays in the slot for its own frame
     - the same for ``F`` + 1. A timestamp of ``F`` + 2 or ``F`` + 3 was
       discarded as stale, ``DISCARD_COUNT`` counted it, and the measurement
       looked again
   * - wait over with no timestamp kept
     - the result is sent with ``TIMESTAMP_MISSING`` and a timestamp of 0,
       and ``F`` enters the discard set
     - ``F`` did not enter the set

A timestamp two or three frames ahead is therefore kept for its own frame,
and the frames before it are sent with ``TIMESTAMP_MISSING`` as their arrivals
become ready. For example, if frames 1 and 2 have no timestamp and timestamp 3
is in the slot, frames 1 and 2 are sent without waiting and frame 3 is measured
with timestamp 3.

The wait counts ``clk`` cycles (65.5 µs at 1.0 GHz), and timestamps discarded
during it do not restart the count. The cycle at which the arrivals are ready
can't be seen at the ports, so we place the wait by the edge R at which the
result's first beat would be offered if the timestamp were already in the
slot. The wait starts five cycles before R, and the first beat is offered five
cycles after the start of the wait or after the edge that takes the timestamp,
whichever is later. Without a timestamp the first beat is offered with
``TIMESTAMP_MISSING`` at the 65,535th edge after R. A timestamp taken at least
eight cycles before that edge is used, and one taken within those last eight
cycles may be used or missed. For a frame with a framing error R is given
under Framing rules, so its result with ``TIMESTAMP_MISSING`` is offered 65,552
cycles after its last beat. For a measured frame R depends on the data, and a
testbench can take it from a run of the same frame with its timestamp in the
slot.

The discard set holds the numbers of frames whose timestamp, if it comes, is to
be discarded. It has one entry for each value of ``est_frame`` and changes as
follows:

.. list-table::
   :header-rows: 1

   * - Event
     - Discard set
     - Releases 1.0 to 1.3
   * - a first beat with another number cuts frame ``F`` (a dropped frame, see
       Framing rules)
     - ``F`` enters
     - the same
   * - the wait of a measurement of ``F`` runs out with no timestamp kept in
       the slot
     - ``F`` enters, because its timestamp may still come
     - no change
   * - a timestamp whose number is in the set is discarded
     - its number leaves
     - the same
   * - a first beat with number ``F`` is accepted
     - ``F`` leaves, after the number of a frame that the beat cuts has entered
     - the same
   * - the slot holds a timestamp whose number is not in the set
     - every number leaves, because timestamps come in frame order and no
       earlier frame's timestamp can follow
     - no change, so a dropped frame's number stayed in the set until a
       timestamp with it was discarded or a first beat with it was accepted

A timestamp in the slot whose number is in the set is discarded at the next
edge, whether or not a measurement is waiting, and ``DISCARD_COUNT`` counts it.
One taken at the edge that accepts a first beat with its number is the new
frame's and is kept, since the beat takes the number out of the set. Releases
1.0 to 1.4 discarded it.
``ts_ready`` is high again no later than the second edge after the one that
took the timestamp, or the third edge after the one that accepts a first beat
that cuts its frame.

When a first beat cuts a frame with the same number, that number stays out of
the set. A timestamp with that number taken before the new frame's first beat
is taken for the cut frame's, and it is discarded and counted besides the
dropped frame. This covers a timestamp taken up to the edge before the one
that accepts the first beat, and one taken at that edge or later belongs to
the new frame. Release 1.4 also discarded one taken at that edge or the next,
and releases 1.0 to 1.3 matched a timestamp taken before the first beat to the
new frame.

The MAC may hold the timestamps of up to three started frames behind the
slot. For example, if frames 0, 1 and 2 are each cut by the next
``est_first`` and frame 3 completes, the MAC may still hold timestamps 1 to 3
while the slot holds timestamp 0. Each of timestamps 0, 1 and 2 is discarded
once its frame has been cut and the timestamp is in the slot,
``DISCARD_COUNT`` grows by six (three frames and three timestamps), and frame
3 is measured with timestamp 3.

The set can't tell a late timestamp from that of the next frame with the same
number. After a frame that was dropped or whose wait ran out, if none of the
three frames after it takes a timestamp, a timestamp with its number taken
before the edge that accepts the fourth frame's first beat is taken for the
old frame's late one and discarded. The fourth frame then waits for another
timestamp. A timestamp taken at that edge or later is kept for the new frame.

Result stream
-------------

Each measured frame gives exactly three beats, in order: the earliest arrival
(index 0), chain 0 (index 1) and chain 1 (index 2), with ``result_last`` on the
third. ``result_data`` is ``{flags[15:0], time[47:0]}``.

.. list-table::
   :header-rows: 1

   * - Flag bits
     - Name
     - Meaning
   * - 1:0
     - ``INDEX``
     - beat index, 0, 1 or 2
   * - 3:2
     - ``FRAME``
     - frame number from ``est_frame``
   * - 4
     - ``FOUND``
     - a first path was found (beat 0: in some chain)
   * - 5
     - ``ABSENT``
     - the chain was not measured (beat 2 with one chain)
   * - 6
     - ``FRAMING_ERROR``
     - the frame broke the framing rules
   * - 7
     - ``TIMESTAMP_MISSING``
     - no timestamp was used for this frame (see Timestamp stream)
   * - 8
     - ``EARLIEST_CHAIN``
     - beat 0 only: the chain that gave the earliest arrival
   * - 9
     - ``CLIPPED``
     - from release 1.3: an estimate part of the chain was at full scale
       (beat 0: in some measured chain); 0 in releases 1.0 to 1.2
   * - 15:10
     -
     - 0

``FRAME``, ``FRAMING_ERROR`` and ``TIMESTAMP_MISSING`` are the same on all three
beats. ``ABSENT`` is set on beat 2 whenever the frame's ``TWO_CHAINS`` is 0, a
framing error included. ``EARLIEST_CHAIN`` is 0 on beats 1 and 2 and wherever
``FOUND`` is 0.

``CLIPPED`` is 1 on beat 1 when some beat that the frame took into its
measurement carried ``i0`` or ``q0`` of -32,768 or +32,767, and on beat 2 when
some such beat carried ``i1`` or ``q1`` at full scale and ``TWO_CHAINS`` was 1
for the frame. Beat 0 carries the OR of beats 1 and 2. The beats taken are the
frame's first beat up to and including an early ``est_last``, or its first
``N`` beats. Discarded beats (those of a late frame after beat ``N`` - 1 and
those outside a frame) never count, and neither do the beats of a frame cut by
a new ``est_first``. The flag is set with ``FRAMING_ERROR`` and
``TIMESTAMP_MISSING`` too. For example a one-segment frame with ``i0`` =
+32,767 on its last beat, beat 511, gives ``CLIPPED`` on beats 0 and 1, and
one whose only full-scale part is on beat 600 of a late frame gives none.

``time`` is the timestamp plus the arrival in picoseconds, modulo 2^48. Where
``FOUND`` is 0 the arrival is 0 and ``time`` equals the timestamp. The MAC must
discard beats until it sees index 0, which lets it find the next result after a
core reset has cut one.

``result_ready`` loads the output register in the same cycle, so the MAC may
hold it low or toggle it in any pattern. ``result_valid``, ``result_data`` and
``result_last`` hold their values while ``result_valid`` is high and
``result_ready`` is low.

Register ring
-------------

The ring carries two-beat messages. The header beat has ``first`` high, the
data beat has it low.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Meaning
   * - 15
     - 1 for a read, 0 for a write
   * - 14
     - done, set by the node that served the message
   * - 13:8
     - node number; this node is 0x05
   * - 7:0
     - register address

Every message leaves on ``ring_out_`` in the order it arrived, one beat for
each beat in, so the ring's controller sees each of its messages come back.
A message for another node passes unchanged. A message for this node leaves
with the done bit set. A write updates the register at the edge where its data
beat is accepted. A read leaves with its data beat replaced by the register's
value, sampled at the edge where the data beat is accepted. Writes to
read-only or unused addresses are ignored, and reads of unused addresses
return 0. A message already marked done is passed unchanged, whatever its
node number.

While ``ring_out_ready`` is high, a message's header leaves no later than the
first ring edge after the one that accepts its data beat, and the data beat no
later than the second. A header waits in the node until its data beat comes.

A node keeps the beats of a message together. A data beat with no header
before it is discarded, as is a header whose data beat never comes because the
next beat is another header. The discarded beats do not leave the node.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENTITY``
     - RO
     - 0x5746
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0003
     - bit 0 ``TWO_SEGMENTS``, bit 1 ``TWO_CHAINS``
   * - 0x02
     - ``NOISE_FACTOR``
     - RW
     - 0x0640
     - threshold over the mean noise power, unsigned with 4 fraction bits
       (0x0640 is 100, or 20 dB)
   * - 0x03
     - ``PEAK_FACTOR``
     - RW
     - 0x1000
     - threshold under the peak power, unsigned with 16 fraction bits
       (0x1000 is 1/16, or -12 dB)
   * - 0x04
     - ``WINDOW_START``
     - RW
     - 0x0300
     - first tap of the 512-tap noise window, bits 10:0
   * - 0x05
     - ``BUTTERFLIES``
     - RO
     - 1
     - radix-2 butterflies a cycle, the ``BUTTERFLIES`` parameter (1 as built)
   * - 0x08
     - ``FRAME_COUNT``
     - RO
     - 0
     - results sent since the core's last reset
   * - 0x09
     - ``LAST_FLAGS``
     - RO
     - 0
     - flags of beat 0 of the latest result, ``CLIPPED`` in bit 9 from
       release 1.3
   * - 0x0A
     - ``DISCARD_COUNT``
     - RO
     - 0
     - beats, frames and timestamps discarded since the core's last reset

Bits outside a register's fields read 0, and writes to them are ignored.
``FRAME_COUNT`` and ``DISCARD_COUNT`` wrap at 2^16. The read-only registers 0x08
to 0x0A are copied from the core when a measurement ends, so they hold the
state at the end of the latest result and are never torn.

Configuration crossing
----------------------

The core refreshes its copy of the configuration (``CONTROL`` to ``WINDOW_START``) by repeated four-phase
handshakes with the ring domain. The ring domain copies its registers into a
snapshot at the ring edge where it sees a request, and a ring write completing
at that same edge is not in the snapshot. A frame uses the copy that the core
holds when its first beat is accepted, and keeps it until its result is sent.
A ring write therefore applies to every frame whose first beat comes 200 ns or
more after the write's data beat was accepted, and to no frame that started
before it. For a frame that starts within those 200 ns the order is free.

Status crossing
---------------

When a result's last beat is taken, the core sends ``FRAME_COUNT``,
``LAST_FLAGS`` and ``DISCARD_COUNT`` to the ring domain by a second four-phase
handshake, and the ring domain loads its read-only registers from that
payload. If a result ends while a status handshake is running, the core sends
its counters again once that handshake has finished, so the ring domain
always ends up with the latest values, though it may skip one in between.

The ring domain holds a result's values (or those of a later result) no later
than 100 ns after the edge that takes the result's last beat, and a read whose
data beat is accepted after that returns them. That bound covers a result
that ends while a status handshake is running. With the crossing idle the
values arrive within 40 ns, except in the first 64 cycles after a core reset,
when no handshake starts.

Resets
------

Each reset is synchronised into its own domain. A port closes (ready or valid
low) one cycle before the logic behind it enters reset and opens no earlier
than three cycles of its clock after the reset ends. Counting the rising edges
of the domain's clock from the fall of the reset input, the port's ready and
valid outputs are low after the second edge, so no handshake completes at the
third edge or later, and the logic is reset at the fourth edge. Counting from
the rise of the reset input, the logic leaves reset at the fourth edge and the
port opens no earlier than the seventh, so the first handshake can complete at
the seventh edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - measurement, timestamp slot, discard set and output register cleared;
       ``est_ready``, ``ts_ready`` and ``result_valid`` low; after release the
       engine waits for a beat with ``est_first``; no status handshake starts
       for 64 cycles
     - registers and configuration kept; ``FRAME_COUNT``, ``LAST_FLAGS`` and
       ``DISCARD_COUNT`` keep their last values until the next result
   * - ``ring_rst_n`` alone
     - a measurement in progress finishes with the configuration it sampled; a
       configuration request in progress is answered after the ring leaves
       reset, with the default values
     - registers return to their reset values; ``ring_in_ready`` and
       ``ring_out_valid`` low; after release the node discards beats until a
       header
   * - both
     - as for each alone
     - as for each alone

A core reset forgets every frame before it, so the MAC must drop the
timestamps it still holds for those frames. One handed over after the reset
would be kept for a later frame with its number.

At power-up neither reset may be released before both have acted, that is
before each has been low for at least four rising edges of its own running
clock. Until a domain's reset has acted its flops are random, and the other
domain would take them over through a crossing (the configuration into the
core, or the status into the ring registers).

The payloads of both crossings are held in registers without reset, and each
side starts a handshake only when it sees the other side idle. A core reset
during a status handshake leaves the payload in place, so the ring domain
loads either the whole previous status or nothing.
