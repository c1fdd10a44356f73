=========================================
Window-decoder cluster: specification
=========================================

The window-decoder cluster decodes a continuous stream of spatially coupled
LDPC (SC-LDPC) code positions in four identical decoder engines, each of which
runs one layered offset-min-sum iteration on every position that passes
through it. Test instruments for coherent-optical transport use it to measure
the error floors and the error propagation of such codes, so besides the
decisions it reports which positions failed, how failures cluster into bursts
and which checks stayed unsatisfied. The chip carries two clusters.

The cluster is built in ASAP7 at 1.0 GHz as two levels. The engine partition
``ldpc_engine`` is hardened once and placed four times (``u_engine0`` to
``u_engine3``). The top ``ldpc_cluster`` holds the spine stations, the input
buffer and feeder, the decision path and checker, the burst record and the
AXI4-Lite registers. Ports, handshakes and the register map are given in the
Window-decoder cluster interface document. This document gives the function,
the schedule, the physical plan and the budgets.

Code
====

A position is 512 coded bits in eight circulant columns of Z = 64 variables.
It carries 256 check rows in four layers of 64 rows. The code is
(4,8)-regular with coupling memory 2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Columns per position, circulant size
     - 8, Z = 64
   * - Rows per position, layers
     - 256, 4 of 64 rows
   * - Column degree, row degree
     - 4, 8
   * - Edges per position
     - 2,048
   * - Coupling memory
     - 2 (rows of t reach columns of t, t-1 and t-2)

The rows of position t are defined by three base matrices of 4 x 8, one row
per layer and one column per circulant column:

- B0 connects to the columns of t. It has two ones in every column and four
  in every row.
- B1 connects to the columns of t-1. It has one one in every column and two
  in every row.
- B2 connects to the columns of t-2, with the same weights as B1.

Each variable of position t therefore has two edges in its own rows, one in
the rows of t+1 and one in the rows of t+2. A layer holds eight circulants,
four in t, two in t-1 and two in t-2, and we call each of them a slot.

For an edge of shift s in layer l and column j, lane r (row 64l + r) connects
to variable (r + s) mod 64 of column j.

Every B2 edge has shift 0. This is a relabelling of the variables in each
column and loses no generality, because each column has exactly one B2 edge,
and rotating a column's variables by that edge's shift changes every shift of
the column by the same amount and leaves the lifted graph isomorphic. We gain
three things from it. A group leaves an engine on its B2 slot, so it leaves in
natural order. The feeder sends natural order, and the decision path needs no
un-rotation. The B2 row of layer l holds columns 2l and 2l+1, in that slot
order, so posterior beats on the link, and therefore decision beats, come in
column order 0 to 7.

The reference model (model/) chooses B0, B1, the remaining shifts and the
slot order of every layer, checks every schedule rule below statically, and
generates the slot tables of the package ``ldpc_schedule_pkg``. The tables
here were printed by model/report.py. A dash marks a circulant with no edge.

B0, shifts of the edges to the columns of t:

.. list-table::
   :header-rows: 1

   * - Layer
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - 0
     - \-
     - \-
     - 34
     - 20
     - 55
     - 7
     - \-
     - \-
   * - 1
     - \-
     - 23
     - \-
     - \-
     - \-
     - 25
     - 47
     - 8
   * - 2
     - 33
     - \-
     - \-
     - 4
     - \-
     - \-
     - 8
     - 47
   * - 3
     - 46
     - 34
     - 50
     - \-
     - 32
     - \-
     - \-
     - \-

B1, shifts of the edges to the columns of t-1:

.. list-table::
   :header-rows: 1

   * - Layer
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45
     - 41
   * - 1
     - 13
     - \-
     - \-
     - \-
     - 2
     - \-
     - \-
     - \-
   * - 2
     - \-
     - 45
     - 7
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 3
     - \-
     - \-
     - \-
     - 36
     - \-
     - 2
     - \-
     - \-

The slot order gives, for each slot, the age of the position read (0 for t,
1 for t-1, 2 for t-2), its column, the edge's shift and the rotation applied
on the read path (``SLOT_ROTATE``):

.. list-table::
   :header-rows: 1

   * - Layer
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - slot 4
     - slot 5
     - slot 6
     - slot 7
   * - 0
     - 2/0/0/51
     - 0/5/7/7
     - 0/3/20/20
     - 0/4/55/55
     - 1/6/45/37
     - 0/2/34/34
     - 1/7/41/58
     - 2/1/0/19
   * - 1
     - 0/6/47/47
     - 0/7/8/8
     - 2/2/0/57
     - 2/3/0/28
     - 0/1/23/23
     - 1/0/13/31
     - 1/4/2/34
     - 0/5/25/18
   * - 2
     - 0/0/33/33
     - 2/4/0/62
     - 0/3/4/48
     - 2/5/0/62
     - 1/2/7/21
     - 1/1/45/11
     - 0/6/8/25
     - 0/7/47/39
   * - 3
     - 2/6/0/19
     - 2/7/0/23
     - 0/1/34/11
     - 1/5/2/41
     - 0/4/32/41
     - 1/3/36/32
     - 0/2/50/16
     - 0/0/46/13

Over seven positions the lifted graph has no 4-cycles and no 6-cycles, so its
girth is at least 8. Seven pairs of consecutive touches sit exactly at the
readable-after limit of the pipeline below, so the schedule has no slack, as
planned.

The same script prints the model's error rates on an AWGN channel, with
500 positions per point, offset 1 and channel LLRs of round(4y/sigma^2).
All-zero and random codewords give the same rates within the spread of so few
positions, which is what all-zero testing on the chip relies on.

.. list-table::
   :header-rows: 1

   * - sigma
     - Eb/N0 at rate 1/2 (dB)
     - All-zero: failed positions
     - All-zero: BER
     - Random: failed positions
     - Random: BER
   * - 0.70
     - 3.10
     - 0
     - 0
     - 0
     - 0
   * - 0.72
     - 2.85
     - 0
     - 0
     - 0
     - 0
   * - 0.74
     - 2.62
     - 6
     - 2.3e-5
     - 5
     - 2.0e-5
   * - 0.76
     - 2.38
     - 175
     - 2.8e-3
     - 163
     - 2.5e-3
   * - 0.78
     - 2.16
     - 456
     - 2.2e-2
     - 449
     - 1.9e-2

Arithmetic
==========

.. list-table::
   :header-rows: 1

   * - Value
     - Format
   * - Channel LLR
     - 5-bit two's complement, positive means bit 0. The feeder clips -16 to
       -15 and sign-extends to 7 bits.
   * - Posterior P, variable-to-check Q
     - 7-bit two's complement
   * - Magnitude of Q
     - 6 bits. The sign of Q is bit 6, and Q = 0 counts as positive.
   * - Check message R'
     - sign and 4-bit magnitude, clipped to 12
   * - Offset
     - 4 bits from the OFFSET register, reset value 1

A row update takes Q = P - R for its eight slots, where R is the row's old
message, finds the two smallest magnitudes min1 and min2 and the slot of min1,
and forms the new messages:

- \|R'\| = min(max(min2 - offset, 0), 12) in the slot of min1, and
  min(max(min1 - offset, 0), 12) in every other slot.
- The sign of R' in slot k is the sign of Q in slot k XOR the parity of all
  eight Q signs.
- P' = Q + R' is written back.

Ties keep the earliest slot, because only a strictly smaller magnitude
replaces m1.

We clip R' to 12 so that no saturation logic is needed anywhere. P always
equals the channel LLR plus the current message on each of the variable's four
edges, since every update replaces one message by another. Then:

- \|P\| <= 15 + 4 x 12 = 63, which fits 7 bits exactly.
- \|Q\| = \|P - R\| <= 15 + 3 x 12 = 51.
- \|P'\| = \|Q + R'\| <= 51 + 12 = 63.

The bound holds for every input and every offset, so the RTL has no saturating
adder and the testbench asserts \|P\| <= 63 on every write-back. Saturating P
at +/-63 instead would break the invariant, because a saturated posterior
minus a full message is no longer the sum of the other messages, and a bit
can flip.

The record of a row holds the two R' magnitudes m1 and m2 made from min1 and
min2 (4 bits each), the slot of min1 (3 bits) and the eight signs of R'
(8 bits), 19 bits in all. The message of slot k is rebuilt as m2 when k is
the stored slot and m1 otherwise, negated when sign bit k is set.

Known-zero positions are flagged in the hand-off header. Every read of a
group of a flagged position gives Q = +63 and every write-back of it writes
P' = +63, so their posteriors stay at +63 and their rows act as termination
checks on the real positions beside them.

Lanes
=====

The engine has LANES = 64 check-node lanes, one for each row of a layer. One
circulant group of 64 posteriors is read and one written back per cycle, so a
layer takes 8 cycles and a position 2,048 / 64 = 32 cycles, which is
512 bits per 32 ns or 16 Gb/s coded.

The accepted range is 48 to 80 lanes (43 to 26 cycles per position). We chose
64 because it is the only value in that range that divides a position into
whole circulants, so every cycle handles exactly one group with one shifter,
and it fills the 64-bit word of the posterior macro. Any other value would
need groups split across cycles and a second rotation stage. The RTL keeps
``LANES`` as a parameter with an elaboration check that it is 64.

The first synthesis of the partition came out at 37,114 cells against the
26,000 planned (see Size below). We keep 64 lanes. The growth comes mainly
from the inverters behind the scan flops and from the pipeline and record
registers, and the routed partition still fits its locked cell limit and its
outline, so nothing calls for a change. Any other lane count would split
circulants across cycles, and fewer lanes would also cost throughput.

Engine
======

Window and chain
----------------

Engines work on disjoint windows. A position enters an engine as its newest
and is processed in one 32-cycle step. It stays two more steps while the rows
of the next two positions update its variables, and then leaves as the
oldest, with its final posteriors, to become the next engine's newest. Every
variable therefore sees each of its edges once per engine, and no posterior
exists in two engines at once.

During a step an engine holds its newest position x (age 0), x-1 (age 1) and
x-2 (age 2), and it receives x+1 from the engine before it. The next engine
along the chain processes x-3 as its newest in the same step. Engine k's newest is
therefore three positions behind engine k-1's.

Each step of a sender makes exactly one hand-off, and the receiver starts its
own step a fixed lag after that hand-off's start pulse. No ready runs on the
512-bit link. When the input buffer holds no position, the feeder makes no
hand-off and every engine waits at its step boundary after its last
write-backs have drained.

Step and pipeline
-----------------

A step starts at edge E0, which loads the read-address register for layer 0,
slot 0. Slot k of layer l is read in cycle n = 8l + k. A step starts either
exactly 32 cycles after the one before (full rate) or at least 46 cycles after
it. The model finds that spacings of 33 to 39 cycles put a posterior beat of
the old hand-off on a record beat of the new one, or a record read on a record
write in the check-message memory, and that 32 and every spacing from 40 are
safe with the chosen schedule. We keep 46 as the bound because it holds for
any schedule that keeps the rules, since the last posterior beat can leave at
cycle 45. The table gives the edge at which each stage of slot n is loaded.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E(n)
     - read-address register
   * - E(n+1)
     - posterior macros latch the read address
   * - E(n+2)
     - read-data register (7 bit planes of 64 lanes)
   * - E(n+3)
     - shifter output register, rotated by the slot's constant
   * - E(n+4)
     - Q register, Q = P - R with R decoded from the current record, or +63
       for a flagged group
   * - E(n+5)
     - running min1, min2, index and sign parity, one group per cycle
   * - E(8l+12)
     - final record register, loaded with the layer's result together with
       the running update of slot 7
   * - E(n+13)
     - write register, P' = Q + R' (Q from the delay line), or +63 for a
       flagged group, or the incoming group in a B2 slot
   * - E(n+14)
     - posterior macros latch the write

Every write register of layer l takes R' from the final record register, and
the running minimum is free for layer l+1 from E(8l+13). Each lane's
min1/min2 update is one cycle, as the budget requires.

A group that is written at E(w) can be read in any cycle m >= w, since the
macro then latches the read address at E(m+1), one edge after the write.
Reading in the same edge as a write is never relied on. Slot k of layer l is
therefore readable again from cycle 8l + 14 + k:

- The first group of a layer is readable 7 cycles after the layer's last read
  (cycle 8l + 7), and each later slot one cycle after the one before.
- A group that the next layer reads again must move from slot k to a slot
  k' >= k + 6, so it sits in slot 0 or 1 and is read in slot 6 or 7. It is
  readable at most 8 cycles after the layer's last read, which is the
  requirement's limit.

Q waits from E(n+4) to E(n+13). Each group is written back in the slot order
in which it was read, so the wait is a fixed 9 cycles, and Q is kept in a
delay line of 9 stages per lane with no read multiplexer.

The stored rotation of each group is a schedule constant. The write-back
stores lane order, which is rotation s of the edge just processed, and the
next read of that group rotates by the difference to the next edge's shift
(``SLOT_ROTATE``, lane r takes stored bit (r + SLOT_ROTATE) mod 64). A group's
first touch in an engine reads natural order, so one shifter on the read path
serves.

Posterior memory
----------------

Seven two-port 64x64 macros each hold one bit plane of 64 lanes. They share
one read address and one write address, and the write mask is all ones. Both
ports are busy every cycle of a step. The address is {0, bank[1:0],
column[2:0]}, so 32 of the 64 words are used.

Four banks rotate with the step number s. The position of age a is in bank
(s - a) mod 4, and the incoming position is written to bank (s + 1) mod 4,
which is the bank of the position that left in the step before. Nothing is
copied when the ages move on.

A B2 slot is a group's last touch in the engine. Its P' goes out on the link
as a posterior beat instead of to memory, and in that write slot the write
register takes the incoming group of the same column and writes it to bank
s + 1. Every first touch then reads memory, and no bypass is needed. The
incoming group must be written before its first read in the next step, that
is 32 + 8l0 + k0 >= 8l2 + k2 + 14 for every column, where (l2, k2) is its B2
slot and (l0, k0) its first slot as newest. The model checks this rule and
the readable-after rule for every consecutive pair of touches of every group,
across step boundaries, with back-to-back steps.

Check messages
--------------

An engine writes the record of each row of its newest position into its
check-message memory and reads it three steps later for the hand-off, when the
same rows are the next engine's newest. The receiver never stores records.
Two single-port 64x256 macros side by side form one 512-bit word, and a
layer's 64 records take three words (signs, magnitudes, indices).

- Writes of layer l's words are latched at E(8l+14), E(8l+15) and E(8l+16).
- Reads for the hand-off are latched at E(8l+1), E(8l+2) and E(8l+3).

Writes use cycles 6, 7 and 0 of each layer and reads 1, 2 and 3, so 24 of 32
cycles are busy (75%) and they never meet. Records are kept in a ring of five
slots of 12 words (60 of the 64 words), written to slot s mod 5. At most four
slots are live at once, so the spare one keeps every slot out of use for a
whole step between its last read and its next write.

Unsatisfied checks
------------------

For every lane the engine takes the parity of the P' signs over the layer's
eight write-back slots, and an odd parity marks the row unsatisfied. The count
over the four layers (0 to 256, 9 bits) belongs to the newest position. At the
end of the step's last write-back the engine writes one entry per real newest
position into its single-port 256x32 record macro, at address position
index[7:0]. Flagged positions and a frozen ring are not written. A ring read
from the top takes the port first and delays a write by one cycle, so every
read is answered exactly 3 cycles after the request, and a read that meets a
write of the same entry is answered with the new entry. The entry format is
in the interface document.

Hand-off
========

Every link runs from a sender's output register through one spine station to
the receiver's input register, so a beat loaded into ``hout_*`` at E(c) is in
the station at E(c+1) and in ``hin_*`` at E(c+2). The hop is 2 cycles against
the 4-cycle limit, and the same on every link.

The receiver's step starts L = 4 cycles after the sender's. Four is the
smallest lag that meets both deadlines:

- Records. The sender reads layer l's record words at E(8l+1..3) and loads
  them into ``hout_data`` at E(8l+2..4), so the last one is in the receiver's
  input register at sender E(8l+6). The receiver stages the first two beats
  and loads its current record register from the three at its own E(8l+3),
  which must follow sender E(8l+6), so 8l + 3 + L > 8l + 6 and L >= 4.
- Posteriors. The sender's write register for B2 slot (l,k) is loaded at
  E(8l+13+k), goes out at E(8l+14+k) and reaches ``hin_data`` at E(8l+16+k).
  The receiver's write register takes it in the same slot of its own
  schedule, at sender E(8l+13+k+L), which must come later, so L >= 4.

With L = 4 a posterior beat waits exactly one cycle in the input register
and the last record beat of a layer is used in the cycle after it arrives.
The hand-off carries the posteriors of the sender's oldest position x and the
records of the rows of x-1, which are the receiver's newest in the same step.
Its 12 record beats and 8 posterior beats follow a timetable fixed from the
sender's step start, and the hand-off completes whether or not the sender's
next step begins, because the last write slot is at E45 and the pipeline
drains. The layer-0 index beat carries a header for x (position index, known
zero, last of stream). The beat formats, the header and the timetable are
given in the interface document, section Hand-off link.

B2 slots are limited to k in {0, 1, 2, 3, 7}. A posterior beat leaves at
E(8l+14+k), that is at cycle 6, 7, 0, 1 or 5 of a layer, and the record beats
use cycles 2, 3 and 4. Slots 4 to 6 would collide with record beats.

The feeder sends to engine 0 exactly as an engine would, with record beats of
zeros (header aside) and the channel LLRs as posterior beats. Records from an
engine are used by the next one three steps after they were written, and
engine 0 starts every row from zero messages.

Top
===

Packer and input buffer
-----------------------

LLR beats of 160 bits (32 LLRs) are packed into 256-bit words of the input
buffer, a single-port 64x256 macro. A position is 16 beats and 10 words
(2,560 bits), and the buffer holds 6 positions (60 words). Per 32-cycle step
the buffer sees 10 writes and 10 reads, so its port is 63% busy. The feeder's
reads have priority. The packer keeps a staging register for a word that loses
its cycle to a read. ``llr_ready`` is low when the next beat would complete a
word while the staging still holds one that cannot be written, because of a
read or because the buffer holds no free position, and while the core is in
reset. The exact rule is in the interface document. A position's words
are read only after all ten are written, and a position is rewritten only
after its last read, so a read and a write never meet on one address.

The buffer releases a complete position to the feeder once the next position
of its stream is complete, or once the stream has ended. The feeder then
knows, when it sends a position, whether it is the last of its stream, even
when the stream ends with ``llr_first`` or with ``llr_last`` on a
mid-position beat, so the last-of-stream flag is never late.

At full input rate a position arrives in 16 cycles and leaves in 32, so the
buffer fills and ``llr_ready`` holds the source to an average of one beat
every two cycles.

Feeder
------

The feeder starts a step when a whole position, or a flagged one, is ready,
exactly 32 or at least 46 cycles after its last step. It reads the ten
words on a fixed timetable ahead of the posterior beats, clips and
sign-extends the LLRs, and sends them in natural order at the B2 slot times.
A flagged position is sent as posteriors of +63 in every lane.

Stream start, termination and flush
-----------------------------------

``llr_first`` marks the first beat of a stream and ``llr_last`` its last.
Positions are numbered from 0 at each ``llr_first`` (16 bits, wrapping).

Two known-zero positions terminate a stream and start the next, because the
rows of t reach back to t-1 and t-2. The rows of the first two flagged
positions after a stream are termination checks on its last two positions,
and the first position of the next stream sees only flagged positions before
it.

After ``llr_last`` the feeder keeps inserting flagged positions until the last
real position has left engine 3. A position sent by the feeder in its step f
is engine 0's newest in step f+1 and leaves engine 0 in step f+3. Each engine
adds three steps, so it leaves engine 3 in step f+12, and every one of these
steps needs a hand-off from the feeder. The flush is therefore 12 flagged
positions. It stops early, after at least 2, when the first position of a new
stream is released by the input buffer. If that stream then pauses, the old
stream's last positions stay in the chain behind its first position and leave
only when more input arrives or the new stream ends. The rules for malformed
stream ends (``llr_first`` mid-run or on a mid-position beat, ``llr_last`` on
a mid-position beat) are in the interface document.

After a core reset every engine's resident positions count as flagged, so the
chain starts full of known-zero positions and nothing undecided reaches the
decision port.

Spine stations
--------------

Every link (feeder to engine 0, engine to engine, engine 3 to the decision
path) has one register station at mid-span, which holds valid, start and the
data bits, with the data register clock-gated on valid. The engine-to-engine
links carry all 512 bits. The two end links carry only the bits they need:

- Link 0 carries 384 bits, planes 0 to 4 and the sign plane. The feeder's
  values are sign-extended LLRs or +63, whose planes 4 and 5 are always
  equal, so plane 5 at engine 0 is wired from plane 4, and bits 511:448 are
  zero.
- Link 4 carries the 64 decisions of each posterior beat and the 18-bit
  header (index, known zero, last), 82 bits in all, because the decisions are
  taken from engine 3's output before its station.

The configuration signals of each engine, its ring-read request and response,
and its ``rst_n`` are registered at the same stations, one stage each way.
All five hops are 2 cycles.

Decision path
-------------

The decision path decides every bit of each posterior beat of engine 3's
hand-off and sends the 64 decisions on ``dec_data`` for real positions, eight
beats per position in column order, with no ready because the pipeline runs at
a fixed rate. A bit is decided as one when its posterior P <= 0, that is when
the sign plane (bits 447:384) is set or all seven planes of its lane are
clear. The decision therefore needs all seven planes, and it is taken from
engine 3's output register before the last station. A zero posterior carries
no decision, so it counts as an error in all-zero testing, and the measured
rate is never lower than on random codewords. ``dec_last`` comes from the
header's last-of-stream bit.

Decision checker
----------------

The checker compares the decisions with the all-zero codeword. A position's
bit errors are the ones in its eight decision beats, and it fails when there
is at least one. A position fails on bit errors only, because an unsatisfied
row of t also covers bits of t-1 and t-2 and would smear one bad position
over three. The counters (positions, failed positions, bit errors, bursts)
are 32 bits, saturating, in the clk domain.

Burst record
------------

A run of consecutive failed real positions is a burst. Its 64-bit entry is
written at the burst's first position with the open flag set, rewritten when
the burst ends, and rewritten when a field first saturates, so that a burst
that never ends is still seen. A stream's last position ends any open
burst, failed or not, and so does the first flagged position after a real
one, so a burst never spans two streams. The last-of-stream bit of the
position header travels with the position's end event from the decision
path through the checker to the burst record, so a burst that the last
position begins or continues is written once, already closed. The ring has 256
entries in a single-port 256x64 macro, and its 8-bit write pointer counts
bursts begun, as the low byte of the bursts counter does until that counter
saturates. At most one write falls in any position time, and a
register read waits at most one cycle for the port.

Freeze
------

The four engine rings freeze together, so software can read the window
around a failure at leisure (256 positions wrap every 8.2 us). The freeze is
set by a failed real position while ``freeze_on_failure`` is set, or by a
command, and cleared by a re-arm command. It reaches the engines as the level
``cfg_freeze`` through the stations, and an engine writes no ring entry while
it is high. The burst ring does not freeze.

A failure freezes the rings only once its burst is long enough. At
error-floor rates an isolated failed position comes far more often than a
long burst, so a freeze on every failure would almost never keep the history
around a long one. The threshold is FREEZE_LENGTH at 0x0018, a local
register of 16 bits in the axi_clk domain, reset to 0 by the AXI reset and
kept through a core reset. A real failed position freezes the rings when its
burst, counted as the burst ring counts it and including that position, has
reached max(freeze_length, 1), so at 0 and 1 every failure freezes. The
useful range is 0 to 244. Engine 0's ring runs up to 12 positions ahead of
the decisions, so at a larger threshold the rings may no longer hold the
burst's first position when they freeze. The interface document gives the
rule, the range and the outcome where a freeze command meets a failure
(sections Registers, Freeze and Requests that meet).

The burst record brings out its open flag and length registers. The decision
checker adds the position that finishes to the open burst's length, stopping
at 65535, and compares the sum with the threshold. The compare sits in front
of the ``frozen`` and ``frozen_position`` registers, so the threshold adds no
clk-domain flop. The register block holds write-data bits 15:0 and both
strobes of a write until it is served, decodes word 6 and returns
FREEZE_LENGTH on reads.

Registers and crossings
-----------------------

The AXI4-Lite slave and the local registers (CONTROL, OFFSET,
FREEZE_LENGTH) are in the axi_clk domain. Counters, the freeze state and the
rings stay in the clk domain, and the AXI side reads held copies, so no
clk-domain strobe is ever sampled on alternate edges. An AXI request to a core address crosses as a
toggle with its address, write data and a 2-bit tag, so it acts exactly once.
One core request is outstanding at a time. The core answers with a response
toggle, the tag and the data, held stable until the AXI side has taken them.
OFFSET, CONTROL and FREEZE_LENGTH are read by the core as static values over
timed paths, with no synchronizer, which is safe because software changes
them only between streams. FREEZE_LENGTH is launched on an axi_clk edge,
which is also a clk edge, and ``frozen`` and ``frozen_position`` capture on
the next clk edge, so the wire to the checker, the zero test and the 16-bit
compare share one clk period less uncertainty (970 ps).

Crossings between clk and axi_clk are synchronous and timed. There are no
false paths between them.

Memories
========

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Wrapper
     - Port use
   * - Posterior, 7 bit planes
     - fakeregfile_64x64 (two-port)
     - 7 per engine
     - engine
     - posterior_ram
     - one read and one write every cycle of a step
   * - Check messages
     - fakeram7_64x256
     - 2 per engine
     - engine
     - check_ram
     - 24 of 32 cycles (75%)
   * - Unsatisfied-check ring
     - fakeram7_256x32
     - 1 per engine
     - engine
     - record_ram
     - one write per step, reads between
   * - Input buffer
     - fakeram7_64x256
     - 1
     - top
     - input_ram
     - 20 of 32 cycles (63%)
   * - Burst record
     - fakeram_256x64
     - 1
     - top
     - burst_ram
     - at most one write per position, reads between

That is 40 macros in the engines and 2 at the top, 42 as placed. Read data
appears after the clock edge that latches the address. The shipped behavioural
models are stubs or have the wrong ports, so the project has its own model of
each macro, named as the macro. Their Liberty is typical-only, so timing
through them carries a 10% derate (the posterior read of 218 ps becomes
240 ps), and every figure that rests on them is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - clk
     - port ``clk`` at the northwest corner
     - 1.000 ns
     - func
   * - clk
     - port ``clk``
     - 10.000 ns
     - shift
   * - axi_clk
     - divide-by-2 of clk in the top (clock_divider)
     - 2.000 ns
     - func
   * - axi_clk_out
     - axi_clk forwarded on port ``axi_clk_out``
     - 2.000 ns
     - func

The core clock is specified at SS, 0.63 V and 100 C. clk and axi_clk share a
source and a fixed phase, so their crossings are timed. The AXI master runs
on ``axi_clk_out`` and the AXI port delays count from that pin, which gives
the divided clock at the boundary. In shift mode a clock mux (clock_mux)
feeds the axi_clk domain from clk. Clock gates are the clock_gate wrapper
around the kit's ICG, with the enable ORed with the domain's reset and the
test enable on ``scan_en``.

The LLR and decision port delays (400 and 450 ps) count from the mean clock
arrival at their port registers (``at_mean_arrival`` in the constraints), not
from the pin. Counted from the pin, the
550 ps insertion delay would leave a decision output 1,000 - 450 - 550 = 0 ps
for clock-to-output and wire. The neighbours' clocks are balanced to that
arrival instead, as the integration notes ask. The constraints take the mean
over every clk register, so in flat timing it includes the engines'
registers. It is 538.0 ps at SS flat against 532.2 ps for the top alone, and
the worst LLR input path loses those 5.8 ps (run record *Flat timing of both
levels: first run*).

Resets
======

Each of ``rst_n`` (core) and ``axi_rst_n`` (AXI domain) passes a 2-stage
synchronizer (reset_sync) followed by one ordinary register, and is asserted
and released synchronously, because an asynchronous assertion into a running
domain can catch a flop mid-update. Every flop has a synchronous reset, since
the kit's scan flop has none. The synchronizer stages and the divider are
not scanned, and test_mode bypasses the synchronizers, the register after
them and the divider.

The register after the synchronizer exists because the packer needs the core
reset one cycle early, so that ``llr_ready`` falls with the edge at which the
reset starts. That early copy is taken from the second stage. Taking it from
the first stage would give the first stage a second load, which the crossing
check rejects.

Core reset alone
----------------

The core reset clears the decoder chain, the engine step state (every
resident position becomes flagged), the input buffer pointers, the packer,
the checker, the counters, the burst pointer and the freeze state. Macro
contents are kept, so ring entries written before the reset stay readable
until they are overwritten. The partition gets the reset from a station
register on its own ``rst_n`` port and registers it once more at the port,
like every other input, so the engines act on it two cycles after the rest
of the core. While it is asserted ``llr_ready`` and ``dec_valid`` are low and
core addresses answer SLVERR at once. The AXI domain and axi_clk keep
running, and OFFSET, CONTROL and FREEZE_LENGTH keep their values.

AXI reset alone
---------------

The AXI reset clears the AXI slave, OFFSET, CONTROL and FREEZE_LENGTH (to
their reset values), the snapshot of a burst entry and any outstanding
request, and holds every ready and valid output of the slave low. The decoder
keeps running, and it sees the three registers return to their reset values.

The divider is cleared for one clk cycle at the start of an AXI reset and
then runs again, so axi_clk keeps its edges through the reset and the AXI
domain's synchronous reset acts. The clear stretches at most one low phase of
``axi_clk_out`` to two clk periods. A start detector cannot see a reset that
is asserted from power-up in a four-state simulation, so the detector's
previous-value flop is also cleared while the core reset is asserted. While
both resets are asserted, the divider is therefore held cleared and
``axi_clk_out`` stays low, and it runs again when either reset ends. The AXI
domain's reset is the synchronized AXI reset stretched by four clk cycles,
which keeps the AXI domain in reset for two axi_clk edges after the divider
restarts.

The slave's ready and valid outputs are gated by a clk register (the output
hold) that follows the AXI domain's reset. It changes only at a clk edge
where axi_clk rises, or at the end of the second cycle of a divider clear
while the core reset is still asserted. In the second case the
previous-value flop stays clear at that edge, so the divider is cleared
again in the next cycle and axi_clk does not rise at the next clk edge.
Every change of those outputs therefore has a whole axi_clk period before
the master samples it, and the assertion ``output_hold_edge`` in the top's
RTL checks that no change away from a rise of axi_clk is followed by a rise
at the next clk edge. The function-mode constraints give these five paths a
multicycle of 2 for setup, counted on the launching clock, with hold kept on
the axi_clk edge that launches the change.

Toggles across resets
---------------------

While either domain is in reset, the receiving copy of each toggle (the
core's copy of the request toggle, the AXI side's copy of the response
toggle) follows the sending toggle without acting. Requests act only when
both domains are out of reset, so a reset of one side never issues a false
request or response. A response is taken only when a request is outstanding
and its tag matches. An AXI reset also makes the core abandon the request it
is serving, and a ring response that comes back after that is ignored, so no
answer to an old request can reach a new one.

The core side sees the AXI reset through the clk-domain copy that the AXI
domain samples, not through the AXI domain's own reset register. That copy is
known from the power-up reset on and leads the AXI domain's reset by at least
one clk cycle. The AXI domain's register stays unknown until its first
axi_clk edge, which can come after the core reset has ended, so a core side
that read it could carry an unknown into a response.

Minimum lengths
---------------

Each minimum counts every stage between the pin and the last flop that must
see the reset, plus the handshakes that must settle while it is asserted.

.. list-table::
   :header-rows: 1

   * - Stage
     - rst_n (clk cycles)
     - axi_rst_n (clk cycles)
   * - Input sampling and 2-stage synchronizer
     - 3
     - 3
   * - Register after the synchronizer
     - 1
     - 1
   * - Station register to the engines
     - 1
     -
   * - Engine port register
     - 1
     -
   * - Divider clear, with one stretched low phase
     -
     - 2
   * - AXI-domain reset register, one axi_clk edge
     -
     - 2
   * - Clock gate opened by the reset, flops behind it cleared
     - 1
     - 2
   * - Remaining AXI-domain flops cleared at one axi_clk edge
     -
     - 2
   * - AXI side sees the core reset, two axi_clk edges
     - 4
     -
   * - Core side sees the AXI reset through the clk-domain copy, which leads
       the AXI-domain reset register
     -
     - 0
   * - Sum
     - 11
     - 12

We specify 16 clk cycles for each reset. The larger sum is 12 clk cycles, so
one figure serves both resets and still leaves four cycles in hand. The
testbench applies each reset at exactly 16 cycles.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk at 1.0 GHz, axi_clk at 500 MHz
   * - shift
     - 1
     - 1
     - clk at 100 MHz, axi_clk domain fed from clk

The scan ports carry 4.0 ns input and output delays in shift, counted from
the mean clock arrival at their registers. In func they keep the 400 ps of
the other south-edge ports on clk.

Floorplan
=========

.. code-block:: text

      clk, rst_n (NW corner)
    +-----------------------------------------------------+
    | u_engine1 (R0)     |  spine   |    u_engine2 (MY)   |
    | ports on east edge | station  | ports on west edge  |
    |                    |  e1->e2  |                     |
    |- channel 10.8 um --| station  |- channel 10.8 um ---|
    | u_engine0 (R0)     |  e0->e1  |    u_engine3 (MY)   |
    |                    |  e2->e3  |                     |
    +-----------------------------------------------------+
    | south strip: input buffer, feeder, checker, burst   |
    | record, registers, reset synchronizers              |
    +-----------------------------------------------------+
      south pins: LLR, decisions, AXI4-Lite, scan

The chain runs up the west column and down the east one: feeder, u_engine0
(SW), u_engine1 (NW), u_engine2 (NE), u_engine3 (SE), decision path. The east
engines are mirrored about the spine (MY), so every engine's ports face the
spine. Every link runs in the spine or the south strip. The engines abut the
spine, the two engines of a column are 10.8 um apart (a plain channel within
the 12 um limit), and the lower pair sits on the south strip. The spine holds
the stations and is not a channel.

Partition
---------

The partition is a tall rectangle at 54% utilization, as sign-off measures
it on the routed partition (cells, taps and macros over the core). Hold
buffers at the macro inputs (about 50 ps each), shift-mode hold, the tree and
repair were expected to add about 15% of cell area after synthesis, so the
outline was sized for the grown design.

The height is set by the posterior column on the outer edge. Seven macros of
28.0 um, six gaps of 4 um for pin access and hold buffers and 9 um at each
end give 238 um, 238.14 um on the row grid. The height also sets the hop
length on the spine, so it is kept whatever the width.

The first width came from an estimate of 26,000 cells at 0.2 um2 each. At
90.07 um the first full-size placement was at 53.9% before the scan swap,
which would have put the routed partition near 63%, so we widened the outline
and kept the height. The built figures are from the run records *Engine
partition: first full-size placement* and *Engine partition: narrower
outline*.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Built
   * - Macros (7 x 64x64 two-port, 2 x 64x256, 1 x 256x32)
     - 5,102 um2
     - 5,102 um2
   * - Cells after synthesis
     - 26,000
     - 37,334
   * - Cell area after synthesis
     - 5,200 um2
     - 5,833 um2
   * - Cells and cell area, routed (no fill or taps)
     -
     - 45,609 and 7,549 um2 (release run)
   * - Outline
     - 90 x 238 um
     - 103.68 x 238.14 um
   * - Utilisation, routed
     - 54%
     - 53.3% (release run)

The tree, hold buffers and repair add about 7% to the placed cell area, not
the 15% that the outline was first sized for. At 106.92 um the routed
partition was at 52.2%, and the outline was narrowed to 103.68 um once the
revised port budgets let it route without overflow. Since hold repair no
longer pads ends that meet the margin, the routed partition holds 2,162
hold buffers instead of 4,975 and is at 52.9% (run record *Engine
partition: pin-edge congestion and hold repair without padding*).

Inside, the posterior macros form a column on the outer edge with their pins
facing the lanes. The check-message and record macros sit beside the link
registers at the spine side, and the lanes and shifter fill the middle.
Every port is on the spine-facing edge (east for R0). ``hin_data[i]`` and
``hout_data[i]`` sit side by side along the whole edge on M4 and M6, so each
link bit travels exactly one engine pitch north (west column) or south (east
column), and all 512 bits of a hop have the same length, mirrored or not.
``clk`` is at the middle of the edge. The edge carries about 1,090 pins
(two links of 514, 48 configuration and ring signals, reset, clock and 10 of
scan), one every 0.22 um over 238 um.

Every pin of the check-message and record macros is on M4 on their west
edge, and the 256 read bits of each check-message memory take the lowest
18.4 um of it. The read data turns there and goes east to the hand-off
registers, over the macro on M6 or around the corner next to the read pins.
Placement keeps to 30% density in a band 6.48 um wide beyond the halo of
each of these macros, and in an area 8.64 um high in front of that corner of
each check-message memory, so that the turns find tracks. Without them about
one placement in three left 1 or 2 tracks over at such a corner.

.. figure:: ../runs/engine_layout.png
   :width: 220
   :alt: Routed partition with the posterior column, the check-message and record macros, the link strip and the pins

   The routed partition of the release 1.3 run (9825744), drawn by ``make engine-layout-picture``
   with only the wires of its ports. The posterior column is on the west edge, the
   check-message and record macros stand beside the link strip (the darker band on
   the east side), and the pins line the east edge, with ``clk`` at its middle.

Spine
-----

The pin rule gives the spine a constant load. In the west half, at any
height, the bits of the link entering an engine that have not yet reached
their pin plus the bits of the link leaving it that have already started
add up to exactly one link, 514 wires, and the east half is the same. Each
half also carries the configuration, reset and scan signals of its two
engines (about 58 each, 116 in all), and the clock trunk.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Vertical signals at the busiest height
     - 2 x (514 + 116) = 1,260
   * - Vertical tracks on M5 (48 nm) and M7 (64 nm)
     - 20.8 + 15.6 = 36.5 per um
   * - Share usable for long signals (power on M7, vias, station pin access)
     - one half, 18 per um
   * - Width for signals
     - 1,260 / 18 = 70 um
   * - Width planned, with the clock trunk and hold buffers
     - 80 um

M3 is left to the stations' own wiring. In front of each engine's pin edge,
beyond the 2.16 um halo, the spine keeps a band 6.48 um wide (two gcells) at
half placement density, where the pins' wires turn along the edge. Without a
band two of eight top builds left a gcell edge there one track over after
repair (run record *Release 1.0: whole sign-off*), and with a band of 3.24 um
the tightest gcells stood just outside it before u_engine3's pins, where a
release 1.4 placement left one edge a track over (run record *Release 1.4:
whole sign-off*).

Top
---

The top is a rectangle of 103.68 + 80 + 103.68 um core width. Its height is
a south strip of 54 um, two engines and the channel between them
(238.14 + 10.8 + 238.14 um), 541.08 um in all. The strip holds the 46.8 um
input buffer macro, the burst macro and the top's own logic. With a 1.08 um
margin and the row grid, the die is 289.656 x 543.510 um (run record *Engine
partition: narrower outline*). The channel is 10.8 um, inside the 12 um
limit. The lane in front of the input buffer, whose 768 pins face east, is
30 um wide, because at 20 um the first global route overflowed there by 7.
The routed top is at 67.2% (cells, taps and the six macros over the core).
It is bound by tracks in the spine, not by area.

.. figure:: ../runs/cluster_layout.png
   :width: 220
   :alt: Routed top with the four engine placements around the spine

   The routed top of the release 1.4 run (420711e), drawn by ``make readme-picture``, with the
   four engine placements, the spine and the south strip.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - top, north near the NW corner
     - ``clk``, ``rst_n``
   * - top, south, west part
     - LLR stream (164), next to the input buffer
   * - top, south, middle
     - AXI4-Lite with ``axi_rst_n`` and ``axi_clk_out`` (116), scan (34)
   * - top, south, east part
     - decisions (66), next to the decision path
   * - partition, spine-facing edge
     - every port

The south edge carries 380 pins on M5.

Routing layers
--------------

Partition signals use M1 to M6. Top signals use M1 to M7. M8 and M9 carry
power.

Clock tree
==========

The trunk runs from the NW pin along the north edge to the top of the spine
and down the spine to its midpoint. From there a balanced H reaches the four
engine clock pins, the stations and the south strip, so the near engine is
not early. The divider and the shift-mode mux sit at the spine midpoint, fed
from a tap near the H root (about 200 ps), on a branch of their own, and the
axi_clk leaves are balanced to the same total.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built, SS
     - Limit
   * - Pin to engine clock pins
     - 330 ps
     - 353 to 369 ps
     -
   * - Inside the partition, latest register
     - 220 ps
     - 196 ps
     -
   * - Insertion delay, every flop of either clock
     - 550 ps
     - 569.4 ps
     - 600 ps
   * - Skew, flat across both levels, func
     - 60 ps
     - 45.2 ps
     - 100 ps
   * - Skew, flat across both levels, shift
     - 60 ps
     - 45.2 ps
     - 100 ps
   * - A link station's mean arrival against the port registers it talks to
     - within 20 ps
     - -0.9 to +36.8 ps (-13.0 to +2.3 ps at FF)
     -

The built figures are those of the release run of commit fed7611 (run record
*Release 1.0: whole sign-off*). Insertion, skew and the
stations come from ``make check-clock-tree`` on flat timing, the partition's
latest register from its slow timing view, and the engine pins from the top's
clock-tree stage (each engine branch less the partition's own tree).

- The partition's tree is built from SLVT buffers, six levels under a BUFx24
  root. In LVT it took seven levels and about 30 ps more on the estimate. It
  has about 350 cells, 0.7% of the partition (run record *Engine partition:
  clock tree*).
- The ten memories of the partition are clocked early, each from a buffer of
  its own behind a buffer beside the root, because their data inputs have
  over 250 ps of setup slack and an early clock eases hold at their inputs.
- At the top, trunk buffers stand 150 um apart, and BUFx24 taps beside each
  engine pin drive it. Branches are padded to the latest one, the engines
  counted with their own 196 ps. clk registers of the top arrive at 525 to
  566 ps and axi_clk registers at 536 to 537 ps at SS.
- axi_clk leaves the mux at the root through a buffer and a run of trunk
  buffers down the spine to the south strip, where the AXI registers and
  their spares stand, and a BUFx12f leaf buffer drives each group of up to 32
  of them by place. Built by the tree builder, that way took 4 or 6 levels
  as the sinks changed, and at 6 it set the balancing aim for every branch.
- In shift mode the clock mux feeds the 136 AXI-domain registers from the
  divider's early tap. Six delay buffers at the mux's test input give them
  their function-mode arrival, so shift-mode skew equals the function mode's
  (run record *Cluster top: clock tree, routing and GDS*).
- Station 1 is clocked 21.1 ps after u_engine0's output registers at SS, and
  station 0 23.1 ps before u_engine0's input registers at FF, a little over
  the 20 ps planned. The revised port budgets and the flat hold figures take
  this in.

Hold on the long hops is closed by the wire of the half hop. The e1 to e2
hop crosses only the spine, and the feeder and decision ends are short, so
about 1,500 bits there need delay cells. The top's estimate allowed about
3,000 hold cells. The routed top of commit c5d7dbc had 5,747 in its netlist,
most of them padding of ends that met hold; the release run of commit fed7611
has 858 (run record *Top hold buffers at their cause*).
The first routed top had the largest groups on the data inputs of stations 0
and 2 and on the AXI registers (run record *Cluster top: clock tree, routing
and GDS*).

Power
=====

The partition grid uses the stock rails with M5 vertical and M6 horizontal
straps, which are its supply pins. The top adds M7, M8 and M9 straps and joins
the partition pins from M7. M8 and M9 straps are 2.0 um wide, the kit's
widest, every 6.0 um with VDD and VSS alternating, because the bumps feed them
100 um apart (run record *Both levels: whole sign-off from a clean
checkout*). Over the spine and the channels M7 has 0.544 um straps every
10.8 um, since the top routes signals there. Over the engines, where it routes
none on M7, M7 has straps 0.608 um wide, the widest that the deck allows,
with VDD and VSS in turn every 1.08 um, 47 of each per engine, ending 1.2 to
1.4 um short of the engine's edges. They join every partition M6 pin every
2.16 um and carry current north and south beside M9 (run record *Top IR
drop: diagnosis and attempts*). Static IR drop is shared out because the levels'
drops add. The partition may drop 0.75% of the supply and the top 2.25%, 3%
per rail in all.

The macro powers below are added to each instance on top of what Liberty
states.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Per engine
     - Top
   * - fakeregfile_64x64
     - 1.5 mW
     - 10.5 mW
     -
   * - fakeram7_64x256
     - 3 mW
     - 6 mW
     - 3 mW
   * - fakeram7_256x32
     - 1 mW
     - 1 mW
     -
   * - fakeram_256x64
     - 2 mW
     -
     - 2 mW
   * - Sum
     -
     - 17.5 mW
     - 5 mW

The four engines' macros draw 70 mW and the cluster's 75 mW. The top's drop
is judged from an assumed flip-chip bump array at 100 um pitch over the whole
cluster, with VDD and VSS alternating in both directions, feeding M9 at each
bump. The array is centred on the die and holds every site where a whole pad
fits, 3 columns by 6 rows on the 289.656 x 543.510 um die, 9 VDD and 9 VSS
bumps. Each pad is taken as 20 um square and joins every
M9 strap of its net beneath it, and sign-off feeds those straps at 5 um steps
under the pad (``make bump-sources`` writes the points). The partition is fed
at its M6 pins.

In the release 1.4 run (run record *Release 1.4: whole sign-off*), sign-off
gives the partition 0.47%, within its 0.75% share, and the top, fed from the
bump array, 1.70% on VDD and 1.58% on VSS, within its 2.25% share. Sign-off
draws each engine's power at its placement, so the project's own flat check
solves both levels in one network from the same bumps: 3.95% on VDD and 3.86%
on VSS, over the 3% limit, worst at the posterior memories on the engines'
outer edges (run record *Top IR drop: diagnosis and attempts*). This is open.
An earlier grid gave the top 2.95% on VSS and 2.38% on VDD (run record *Both
levels: whole sign-off from a clean checkout*); the wider M7 straps over the
engines, the first attempt of the run record on the diagnosis, brought it
within its share.

Scan
====

Each engine has 4 chains. Top chain k runs from ``scan_in[k]`` through about
280 of the top's functional flops and through chain (k mod 4) of engine
(k div 4) to ``scan_out[k]``. Each chain starts on the functional top flop
nearest its ``scan_in`` pin, and after the engine it passes the functional
flop nearest its ``scan_out`` pin, so both port paths stay in the south
strip. Ending a chain on the engine's ``scan_out`` missed the 400 ps
south-edge budget by up to 168.8 ps (run record *Cluster top: placement on
the complete RTL*). With 12,133 flops in each engine, the 16 chains hold
about 3,300 flops each. Chains are stitched by location after global
placement, and the project shifts a pattern through every chain in
simulation. All flops are scanned except the synchronizer stages and the
divider.

Every chain of both levels ends with its spare flops (see Spare cells). A
chain keeps the band of flops that the location stitch gives it, takes its
functional flops first and then its spares, ordered as a path from the last
functional flop in which each step goes to the nearest spare not yet taken,
and closes on the spare nearest its ``scan_out`` pin. An unused spare's QN
then reaches only another spare's SI or the scan output. The spare segments
add scan wire over each band: the top's 170 spare flops fall 1 to 45 to a
chain, since the bank's 32 flops stand in the south strip, and the longest
segment, in the northernmost band, runs about 1.3 mm. Shift paths are timed
at 100 MHz, and the segment's last spare keeps the function-mode port path
in the south strip.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a late fix or a
small feature can be made as a change of metal alone. The spares stand in
small groups spread over each level's logic, and the top has a bank beside
the register block, where new registers land. They are created by query in
each level's placement stage (flow/common/spares.tcl), after global
placement and before detailed placement and the location stitch, so that
legalisation, the stitch, the clock tree, hold repair and routing treat them
as ordinary cells.

Groups
------

A group holds 14 RVT cells of the kit's smallest drives:

.. list-table::
   :header-rows: 1

   * - Type in the name
     - Cell
     - Per group
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 2
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 2
   * - inv
     - INVx1_ASAP7_75t_R
     - 2
   * - buf
     - BUFx2_ASAP7_75t_R
     - 1
   * - aoi22
     - AOI22x1_ASAP7_75t_R
     - 1
   * - oai22
     - OAI22x1_ASAP7_75t_R
     - 1
   * - ao21
     - AO21x1_ASAP7_75t_R
     - 1
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 1
   * - flop
     - SDFHx1_ASAP7_75t_R
     - 2
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 1

By the kit's LEF a group takes 6.8 um of row, 1.84 um2. Instances are named
``spare_<group>_<type>_<k>``, for example ``spare_g07_nand2_1`` and
``spare_g07_tie_0``. The bank is four groups, ``bank0`` to ``bank3``, each of
8 flops, 15 gates (two of each gate type but one buffer) and a tie cell, so
32 flops and 60 gates in all (``spare_bank2_flop_5``). That is enough for a
16-bit register with its write-data holding flops and decode, as
FREEZE_LENGTH took.

- Every gate input is tied low through the group's tie cell, never straight
  to a rail, and every gate output is left open. The gates are dont_touch, so
  that no repair sizes or removes them.
- A spare flop has D on the tie cell, SE on the scan enable, SI and QN in the
  spare segment at the end of its chain (see Scan), and CLK on the ungated clock of
  the logic around it. In the partition that is clk. At the top a group's
  flops take the clock that most of the 16 nearest registers take, through
  any clock gate, so clk or axi_clk by region, and the bank takes axi_clk
  like the register block.
- A flop with SE tied low would reload its D in shift mode and lose every
  bit shifted in ahead of it, so SE is never tied. The flops are not
  dont_touch, because the clock-tree builder stops on such a sink, and repair
  may size them.
- A spare flop is an ordinary timed endpoint with a constant D. No check sees
  it as unconstrained, and no exception names a spare.

A change that uses a spare flop rewires its D, keeps its clock, and moves
the flop in metal to the front of its chain's spare segment, right after the
last functional flop, so that every unused spare still feeds only unused
spares or the scan output (see Spare check). A change that uses a spare gate
moves its inputs from the tie net and connects its output. The integration
notes give the rules of such a change (section Metal-only changes).

Count and pitch
---------------

Every standard cell must lie within 25 um of a spare of each type. On a
square grid of pitch p the farthest point is p/sqrt(2) from a group, so a
bare grid needs a pitch of 35 um at most and leaves nothing over. The reach
is measured to each spare cell, not to the group's centre, and cells move
after the groups are placed: a group spans about 2.4 um in its block of
short rows, legalisation moves it and its neighbours by a micron or two, and
the clock tree and repair add cells where no logic stood at placement. We
therefore site the groups for 20 um and keep 5 um for all of that.

The groups cover the standard-cell area, not only the logic that placement
has put down, so that a clock or hold buffer added later is in reach too.
The flow takes the rows outside the macros and their hard halos as 2 um
points. It cuts the core into the fewest tiles of at most 34 um a side whose
corners lie within 20 um of their centre, and gives each tile that holds
row area a group in the middle of that area. A group is added at the
farthest point while any lies more than 20 um from one, and a group goes
again where the others reach all of its points.

- Partition. The core is 101.5 x 236.0 um, so four columns and eight rows
  of 25.4 x 29.5 um tiles keep every corner within 19.5 um. Two of the 32
  tiles lie wholly over the memory stack and its halos, so the partition has
  30 groups (420 cells). One column stands in the
  gap between the memory stack's halo and the link region, beside the link
  registers.
- Top. The spine and the south strip take 70 tiles of 26.1 x 30.1 um that
  hold rows: three columns down the spine's 80 um and two rows across the
  strip outside its memories. With one group dropped this gives 69 groups,
  and the bank of 4 groups comes on top (1,062 cells).

The plan had estimated 15 to 20 groups in the partition and 50 to 55 at the
top from a 35 um grid over the logic alone. The counts above are higher
because of the 20 um siting and because every row is covered.

A group adds 1.84 um2, so the partition's 30 groups add 55 um2, 0.23 points
of its 23,957 um2 core (utilisation 53.9% in the release 1.3 run, against the specified
54%). The top's spares add 140 um2, under 0.1 point of its utilisation. The
outline and the die area stay as they are. The partition's 60 spare flops
and the top's 170 join clock leaves, so insertion and skew are measured
again with them (see Clock tree).

Spare check
-----------

``make check-spares`` reads the final DEF of each level and checks the count
of each spare type, the reach of each type from every standard cell against
25 um, and that every spare flop has SE on the scan enable, SI in a chain and
CLK on a clock leaf. It writes the spare table (instance, cell, group, x and
y, clock) that the hand-over carries, from the final database, because
legalisation, the tree and repair move spares after they are created. The
worst reach as built is 18.9 um in the partition and 20.2 um at the top.

A spare flop with D on its group's tie net is unused. Its QN must reach only
the SI pins of unused spare flops or a ``scan_out`` port, through buffers and
inverters, so that no functional flop and no used spare takes its scan input
from an unused spare. A spare flop with D elsewhere is used. The base has
none, and the check fails on one. A metal-only change lists the flops that
it uses in ``SPARE_ENGINE_USED`` or ``SPARE_CLUSTER_USED``. The check then
accepts their D and leaves their QN free, still checks their SE, SI and CLK,
and names them in its report. A listed flop whose D is still on the tie net
fails.

``make check-spares-fault`` runs the check on the placed partition three
times, each with one fault made in the DEF as read, and each run must
fail on its fault: one group removed, one flop's SE tied, and the SI of the
functional flop nearest an unused spare flop moved onto that spare's QN.

The floorplan check follows every chain of both placed levels. All of a
chain's spare flops must stand at its end, after its last functional flop
(at the top after the engine's chain and the functional flop beside
``scan_out``), and a spare flop must close the chain. It reports each
chain's length, the count of spare flops at its end and their wire, the sum
of the Manhattan distances between consecutive placed flops from the last
functional flop to the last spare.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
     - Limit
   * - Partition cells
     - 37,000 after synthesis (26,000 first estimate)
     - 37,334 synthesized, 45,609 routed
     - 52,000 locked, size bar 78,000
   * - Top cells of its own
     - 14,000
     - 12,976 synthesized, 20,621 routed
     - 28,000 locked, size bar 42,000
   * - Hand-off hop
     - 2 cycles
     - 2 cycles
     - 4 cycles
   * - Posterior loop, last read to readable
     - 7 cycles, 8 for slot 1
     - as planned
     - 8 cycles
   * - Min1/min2 update
     - 1 cycle
     - 1 cycle
     - 1 cycle
   * - Insertion delay
     - 550 ps
     - 569.4 ps
     - 600 ps
   * - Skew, flat
     - 60 ps
     - 45.2 ps func and shift
     - 100 ps
   * - SLVT share
     - LVT first, SLVT in the partition's tree and in repair
     - 0.7% partition, 1.4% top
     - 28% at each level
   * - Static IR drop
     - 0.75% + 2.25%
     - 0.52% partition, 1.69% top; flat 3.94% (open)
     - 3% per rail
   * - Throughput
     - 32 cycles per position
     - 32 cycles per position
     - 32 cycles per position

The built figures are those of the release run of commit fed7611 (run
record *Release 1.0: whole sign-off*) where they changed; the rest are those of
commit c5d7dbc, from the run record *Both
levels: whole sign-off from a clean checkout*: cells, utilisation and the IR
drop from sign-off, insertion, skew and SLVT share from the project's own
checks. The
throughput is sign-off's bench figure (``bench_cycles_per_position``) on the
workload run. The top's IR drop is fed from the bump array of the Power
section, and misses its 2.25% (see Power).

Size
----

The planned partition size is about 37,000 cells after synthesis, corrected
from the first estimate of 26,000. The first synthesis gave 37,114 cells, of
which 12,133 are flops and 10,347 inverters:

- The flops are the Q delay line (3,584, eight stages of 448 bits), the
  record staging and record register (2,240, 64 lanes of 35 bits), the
  running and final minimum (2,624, 64 lanes of 41 bits), and the hand-off
  and pipeline registers, 1,024 of them at the link ports, for most of the
  rest.
- The kit's only flop with a scan twin is DFFHQN, whose output is inverted.
  Synthesis keeps the polarity of every register so that the equivalence
  check can match them, so most flops drive an inverter.
- 4,144 AO32 cells sit mostly in the shifter, the delay line and the record
  staging.

The cells are small, and cell area grew less than the count, to 5,810 um2.
The locked cell limit stays at 52,000 (twice the first estimate) with its
size bar at 78,000, and the routed partition's 45,609 cells are within it.
The revised port budgets (see Partition port budgets) took synthesis to
37,334 cells.

The top's own logic synthesizes to 12,976 cells (4,460 flops) against the
planned 14,000. Scan, the tree and repair take it to 20,621 cells when
routed, 858 of them hold buffers (release run of commit fed7611; 24,232 and
5,747 at commit c5d7dbc, before hold repair stopped padding).

Partition port budgets
----------------------

Each port's budget is the part of the cycle that the top may take outside the
partition, counted from the mean clock arrival at the partition's registers
(``at_mean_arrival``). One set of budgets serves all four placements. Every
hand-off bit is registered at its port on both sides, and each link has one
station at mid-span.

The first budgets gave every port 0 to 250 ps: a station's clock-to-output
(54 ps for DFFHQNx2 at SS), half a hop of repeated spine wire (90 ps for up to
165 um of M6 and M7 behind two BUFx4), 7 ps of OCV and 20 ps of planned
station-to-port skew make 171 ps. Flat timing of the first signed-off layouts
found up to 621 ps outside, on hops whose stations lie far from one partition
and on the configuration and scan wires that cross the die, while the
partition used only 150 to 300 ps inside. The one revision from flat timing
gave each group its worst outside part over the four placements, rounded up
with about 20 ps to spare (run record *Partition port budgets: the one
revision*).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, outside at most
     - Hold, outside at least
     - Worst outside before
   * - ``hin_*``
     - 600 ps
     - 0 ps
     - 578.9 ps
   * - ``hout_*``
     - 590 ps
     - -15 ps
     - 569.5 ps
   * - ``cfg_*`` inputs
     - 490 ps
     - 0 ps
     - 471.0 ps
   * - ``cfg_*`` outputs
     - 640 ps
     - -15 ps
     - 621.4 ps
   * - ``rst_n``
     - 250 ps
     - 0 ps
     - 229.2 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 620 ps
     - 0 ps
     - 602.4 ps
   * - ``scan_out``
     - 540 ps
     - 0 ps
     - 524.3 ps

The partition keeps 1,000 - 30 ps less the budget, at least 330 ps, for a
port buffer and the port register. Outputs allow 15 ps of hold outside,
because the first flat run found their outside part as low as -6.8 ps. Inputs are driven by a BUFx4_ASAP7_75t_L and outputs load 10 fF in
the partition's own runs. The partition's timing views are written without
the driver, whose delay the top's own cells give.

The top's timing sees only what the partition really takes at each port, so
on its own it would spend the rest of the cycle on its wires. Its layout
repair therefore gives every path through an engine pin a max delay of the
period less the partition's own slack at that port and a 15 ps margin, in
function mode. The partition writes that slack with its timing views. The
sign-off constraints carry no such exception, and the flat port table
(``make port-table``) judges both sides. After the revision no port misses its
budget by more than the 10 ps that the requirement allows. Hold budgets are
checked by the table but not given to the top's repair.

RTL freeze
==========

The RTL is frozen as of the commit that adds this section. After it, every
change to the RTL cites, in its commit message, the run report, review
finding or failing test that calls for it.

Risks
=====

- The posterior loop fits a 240 ps derated macro read, the shifter, the
  subtract and the minimum update into fixed stages. Long paths are fixed in
  the RTL before the first full pass.
- Hold across the spine between stations and engines with different clock
  arrivals, under 5% OCV, in all four placements.
- One partition netlist must meet its budgets unmirrored and mirrored, near
  and far from the clock entry. A table of flat slack at every partition port
  for each instance shows it.
- The schedule has no slack. A hazard in the base matrices, the slot order or
  the hand-off timetable costs function, so the model checks the rules before
  the RTL and the testbench asserts them at run time.
