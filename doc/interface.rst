======================================
Window-decoder cluster: interface
======================================

The cluster ``ldpc_cluster`` takes channel LLRs on a valid/ready stream and
returns hard decisions on a stream without ready, both in the clk domain. An
AXI4-Lite slave in the axi_clk domain gives software the counters, the burst
ring and the engines' unsatisfied-check rings. Inside, four copies of the
partition ``ldpc_engine`` pass positions along a 512-bit hand-off link. The
schedule behind these ports is given in the Window-decoder cluster
specification.

Clock cycles at the top are clk cycles unless they are called axi_clk
cycles. A transfer happens at a rising edge of its clock.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz in func and 100 MHz in shift
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - llr_valid
     - in
     - 1
     - clk
     - a beat is offered
   * - llr_ready
     - out
     - 1
     - clk
     - the cluster takes the beat, register output
   * - llr_data
     - in
     - 160
     - clk
     - 32 LLRs of 5 bits
   * - llr_first
     - in
     - 1
     - clk
     - first beat of a stream
   * - llr_last
     - in
     - 1
     - clk
     - last beat of a stream
   * - dec_valid
     - out
     - 1
     - clk
     - a decision beat, to be taken in this cycle
   * - dec_data
     - out
     - 64
     - clk
     - hard decisions of one column
   * - dec_last
     - out
     - 1
     - clk
     - last beat of a stream's last position
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1, 1
     - axi_clk_out
     - write address handshake
   * - s_axi_awaddr
     - in
     - 16
     - axi_clk_out
     - byte address
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1, 1
     - axi_clk_out
     - write data handshake
   * - s_axi_wdata
     - in
     - 32
     - axi_clk_out
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - axi_clk_out
     - byte strobes
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1, 1
     - axi_clk_out
     - write response handshake
   * - s_axi_bresp
     - out
     - 2
     - axi_clk_out
     - OKAY (00) or SLVERR (10)
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1, 1
     - axi_clk_out
     - read address handshake
   * - s_axi_araddr
     - in
     - 16
     - axi_clk_out
     - byte address
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1, 1
     - axi_clk_out
     - read data handshake
   * - s_axi_rdata
     - out
     - 32
     - axi_clk_out
     - read data
   * - s_axi_rresp
     - out
     - 2
     - axi_clk_out
     - OKAY (00) or SLVERR (10)
   * - axi_rst_n
     - in
     - 1
     - asynchronous
     - AXI-domain reset, active low
   * - axi_clk_out
     - out
     - 1
     -
     - axi_clk (clk divided by 2), the AXI master's clock
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers and the divider
   * - scan_in
     - in
     - 16
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - clk
     - scan chain outputs

In func, ``test_mode`` and ``scan_en`` are 0. In shift both are 1.

LLR stream
==========

A beat is taken at a rising edge of clk where ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high it stays high, with
``llr_data``, ``llr_first`` and ``llr_last`` stable, until the beat is taken.
``llr_ready`` is a register output and never depends on ``llr_valid`` in the
same cycle. Idle cycles may fall anywhere and have no effect.

Let b be the number that the next beat of the stream would have within its
position (0 to 15). Between streams b is 0. Beat b completes a 256-bit word of the input buffer when
(5b mod 8) >= 3, so beats with b mod 8 equal to 0, 2 or 5 complete none.
After each clk edge ``llr_ready`` is high exactly when the core is out of
reset and at least one of these holds:

- the next beat completes no word,
- the packer's word register is empty after the edge,
- the word in it is sent to the buffer in the cycle before the edge.

A word is sent to the buffer in a cycle in which the feeder does not read the
buffer and fewer than 6 positions are held complete and not yet fully read. A
beat with ``llr_first`` is beat 0 of a new position, but ``llr_ready`` is
computed from the old stream's b and may hold it back for a cycle.

LLR i of a beat is ``llr_data[5i+4:5i]``, two's complement, positive for a
bit of 0. A position is 16 beats, and beat b holds coded bits 32b to 32b+31.
Coded bit j belongs to column j div 64, variable j mod 64. The value -16 is
taken as -15.

Streams
-------

A stream is a run of positions numbered from 0, 16 bits wide, wrapping.

- A beat with ``llr_first`` starts a stream and is beat 0 of its position 0.
  Every 16 beats after it make the next position.
- A beat with ``llr_last`` ends the stream. When it is the 16th beat of a
  position, that position is the stream's last and its decisions end with
  ``dec_last``.
- Beats outside a stream (after a reset before the first ``llr_first``, or
  after ``llr_last`` before the next ``llr_first``) are taken and discarded.

Malformed ends are handled as follows, and each is a valid use of the port:

- ``llr_first`` while a stream is open ends the old stream with its last
  complete position. A position left incomplete is discarded, and the beat
  with ``llr_first`` is beat 0 of the new stream.
- ``llr_last`` on a beat that is not the 16th of its position discards that
  incomplete position, and the stream ends with its last complete position.
- Every stream with a complete position ends with ``dec_last`` on the last
  beat of its last complete position, however it ended.
- A beat with both flags ends any open stream and starts and ends a stream
  of no complete position, which gives no decisions.

Between streams the cluster inserts known-zero positions, which give no
decision beats. Every complete position of every stream appears on the
decision port exactly once, in order.

A complete position is decoded only once the next position of its stream is
complete or its stream has ended, so a stream that pauses without
``llr_last`` keeps its newest complete position until more input arrives.

Decision stream
===============

``dec_valid`` is high for exactly 8 cycles per position, and the receiver
must take the beat in every such cycle. Beat j of a position is column j,
and bit i of ``dec_data`` is 1 when variable i of that column is decided as a
one, which is when its final posterior P <= 0. A posterior of zero therefore
decides a one. ``dec_last`` is high with the 8th beat of a stream's last
complete position. While ``dec_valid`` is low,
``dec_data`` and ``dec_last`` are 0.

The beats of one position are not in consecutive cycles. They follow the
posterior beats of engine 3's hand-off (see Hand-off link), each a fixed
number of cycles later, so they come 0, 7, 10, 11, 17, 19, 24 and 25 cycles
after the position's first beat. Positions never interleave, and
positions of different streams leave in stream order.

A stream's last position leaves after the cluster has inserted the
known-zero positions that push it out of engine 3, so it needs no further
input. The one exception is a new stream that starts and then pauses. The
insertion stops once the new stream's first position is released, after at
least two known-zero positions, so the old stream's last positions then wait
in the chain with it until more input arrives or the new stream ends.

AXI4-Lite
=========

The slave follows AXI4-Lite without the PROT signals. Addresses are byte
addresses and bits 1:0 are ignored. Every transfer is taken at a rising edge
of ``axi_clk_out``.

- AW and W may arrive in either order or together. The slave takes at most
  one of each, and performs the write when it has both.
- One write and one read can be in progress. After taking a write, the slave
  keeps ``s_axi_awready`` and ``s_axi_wready`` low until the B transfer.
  After taking a read, it keeps ``s_axi_arready`` low until the R transfer.
- Reads and writes proceed independently. When a read and a write are both
  ready to start in the same axi_clk cycle, the read starts first. A read
  never returns part of a write.
- A write takes effect on the bytes whose strobe is set. A write with no
  strobe set to a writable address answers OKAY and changes nothing.
- A write to a read-only or unmapped address answers SLVERR and changes
  nothing, whatever its strobes. A read of an unmapped address answers
  SLVERR. A read answered SLVERR returns data 0.
- Requests are served one at a time. A local register answers within 4
  axi_clk cycles of the start of service, and so does every SLVERR except
  that of a core request which a core reset ends during its service. A core
  address answers within 16. Every request, the wait for one in service
  included, is answered within 20 axi_clk cycles of being taken.

Every output of the slave changes only at a rising edge of ``axi_clk_out``
and meets the 1.0 ns output delay counted from that edge. The ready and valid
outputs are also gated by a clk register, the output hold, which holds them
low through an AXI reset. The output hold changes at a clk edge where
``axi_clk_out`` rises, or while both resets keep ``axi_clk_out`` stopped, so
the master sees each change a whole axi_clk period before its next sampling
edge.

Registers
=========

Local registers are in the axi_clk domain and answer directly. Core
addresses are served by the clk domain through one request at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 12 34

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO, local
     - 0x4C445043
     - identifier
   * - 0x0004
     - CONTROL
     - RW, local
     - 0x00000001
     - [0] freeze_on_failure
   * - 0x0008
     - OFFSET
     - RW, local
     - 0x00000001
     - [3:0] offset of the min-sum update
   * - 0x000C
     - COMMAND
     - WO, core
     -
     - [0] freeze, [1] re-arm, [2] clear counters. A read returns 0 with
       OKAY, or SLVERR during a core reset, and acts on nothing.
   * - 0x0010
     - STATUS
     - RO, core
     - 0x00000000
     - [0] frozen, [1] stream open
   * - 0x0014
     - FROZEN_POSITION
     - RO, core
     - 0x00000000
     - [15:0] index of the position at the last freeze
   * - 0x0018
     - FREEZE_LENGTH
     - RW, local
     - 0x00000000
     - [15:0] freeze_length, burst length at which a failure freezes the
       rings
   * - 0x0020
     - POSITIONS
     - RO, core
     - 0
     - positions decided
   * - 0x0024
     - FAILED_POSITIONS
     - RO, core
     - 0
     - positions with at least one bit error
   * - 0x0028
     - BIT_ERRORS
     - RO, core
     - 0
     - bit errors over all positions
   * - 0x002C
     - BURSTS
     - RO, core
     - 0
     - bursts begun
   * - 0x1000 + 8i
     - BURST_RING_LO i
     - RO, core
     -
     - burst entry i, bits 31:0, i = 0 to 255
   * - 0x1004 + 8i
     - BURST_RING_HI i
     - RO, core
     -
     - burst entry i, bits 63:32
   * - 0x2000 + 0x400k + 4i
     - ENGINE_RING k, i
     - RO, core
     -
     - entry i of engine k's unsatisfied-check ring, k = 0 to 3

Unused bits read 0 and ignore writes. The reset values of core registers are
those after a core reset, and of local ones those after an AXI reset.

FREEZE_LENGTH is the only register with a field in byte 1. A write sets bits
7:0 when ``s_axi_wstrb[0]`` is high and bits 15:8 when ``s_axi_wstrb[1]`` is
high.

Counters
--------

The four counters are 32 bits and stop at 0xFFFFFFFF. They count only real
positions, when a position's 8th decision beat has been checked. Counters and
burst entries include a position within 16 clk cycles of that beat. A position
fails when any of its 512 decisions is a one. The clear command sets all four
to 0 and the burst ring's write pointer to 0. A count that falls in the same
clk cycle as the clear is lost.

STATUS[1] is set when a beat with ``llr_first`` is taken and cleared when a
beat with ``llr_last`` is taken. A beat with both leaves it clear.

OFFSET and CONTROL are sampled by the clk domain at arbitrary cycles. A
position in flight when OFFSET changes may be decoded with either value in
each engine, so software changes OFFSET only between streams, once the last
stream's decisions have ended.

FREEZE_LENGTH is sampled by the clk domain at arbitrary cycles in the same
way. A failed position decided around a change may be judged against either
value. STATUS[1] clears when a stream's last beat is taken,
long before its last positions are decided, so it does not show that a change
is safe. Software changes FREEZE_LENGTH under the rule for OFFSET, only
between streams and once the last stream's decisions have ended.

Burst ring
----------

A burst is a run of consecutive failed positions of one stream. Its entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - index of the burst's first position
   * - 31:16
     - length in positions, stopping at 65535
   * - 55:32
     - bit errors, stopping at 2^24 - 1
   * - 56
     - open
   * - 63:57
     - zero

- A burst begins at a failed position whose predecessor in the stream did not
  fail, or which is the first position of its stream. Its entry is written at
  the write pointer with length 1, its bit errors and open = 1, then BURSTS
  and the pointer count up.
- Each further failed position adds to the length and the bit errors. The
  entry is rewritten, still open, when the length or the bit errors first
  reach their limit.
- The burst ends at the next position that does not fail, at its stream's
  last position, or at the first known-zero position after it, whichever
  comes first. The entry is then rewritten with open = 0. A burst that a
  stream's last position begins or continues is written once, closed, with
  that position counted, so the last burst of a stream reads closed within
  16 clk cycles of its last decision beat with no further input.
- The pointer is 8 bits and wraps. It equals BURSTS[7:0] until BURSTS
  saturates, and it keeps counting after that.
- A core reset leaves an open burst's entry as it was, with open = 1.
- After a clear, an open burst is still rewritten at its own entry.

A read of BURST_RING_LO i reads the whole 64-bit entry in one access, returns
bits 31:0 and keeps bits 63:32 as the snapshot of entry i. A read of
BURST_RING_HI i returns the snapshot when it holds entry i, and otherwise
reads bits 63:32 of the entry as it is. The snapshot is kept until the next
LO read that answers OKAY, and an AXI reset discards it. A HI read that finds
its entry in the snapshot is answered from it with OKAY, during a core reset
too. An entry read while it is being rewritten is returned whole, either as
before or as after the rewrite. Entries not written since power-up return
undefined data with OKAY.

Engine rings
------------

Engine k writes one entry for each position that is its newest, at address
position index[7:0], once that position's step has ended, unless the rings
are frozen. Known-zero positions are not written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - position index
   * - 24:16
     - unsatisfied rows of the position after this engine's pass, 0 to 256
   * - 31:25
     - zero

A ring read that meets a ring write of the same entry returns the new
entry. Entries not written since
power-up return undefined data with OKAY, and entries written before a core
reset keep their old content. The position index in each entry tells which
stream and position it belongs to.

Freeze
------

The rings freeze on a failure or on a freeze command.

- With CONTROL[0] = 1 and the rings not frozen, a real failed position
  freezes the rings when the length of its burst, counting this position and
  stopping at 65535, is at least max(freeze_length, 1). FROZEN_POSITION is
  then that position.
- A freeze command while the rings are not frozen freezes them.
  FROZEN_POSITION is then the last position decided (0 if none since the
  core reset).

The burst length is the one that the burst ring counts, under its rules (see
Burst ring). A burst begins at a failed position whose predecessor in the
stream did not fail, or at the first position of a stream. It ends at a
position that does not fail, at its stream's last position, or at a
known-zero position. A clear command
does not end an open burst, so its length runs on. With freeze_length at 0
or 1 every failed position freezes the rings.

A freeze command while frozen does nothing. The re-arm command clears the
freeze, and each engine writes the entry of every step that ends after the
re-arm has reached it, which can be the step under way. FROZEN_POSITION keeps
its value until the next freeze. A re-arm inside a burst that is already at or
over the threshold lets the next failed position of that burst freeze the
rings again.

Let q be FROZEN_POSITION after a freeze. Engine k's ring then holds the entry
of every position up to q + 10 - 3k that is among its last 256 writes, may or
may not hold q + 11 - 3k and q + 12 - 3k, and holds no later position. This
relies on the freeze reaching every engine within 24 clk cycles of the failed
position's last decision beat, or of the command reaching the clk domain.

A COMMAND write with both freeze and re-arm set re-arms and then freezes. A
failure that reaches the threshold in the same clk cycle as a freeze or re-arm
command acts after it, so the rings end frozen at the failed position. The
outcome when the failure does not reach the threshold is given in Requests
that meet.

The useful range of freeze_length is 0 to 244. A freeze at the threshold L
puts the burst's first position at q - L + 1. Engine 0's ring may already
hold q + 12, and its last 256 writes then reach back only to q - 243, so
every ring holds the burst's first position for L up to 244. Larger values
are accepted and act as stated, but the rings may have lost the start of the
burst. The same holds after a re-arm inside a long burst, whose next freeze
comes later than the threshold.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write start in the same axi_clk cycle
     - the read goes first and returns the value before the write
   * - Two core requests pending (a read and a write)
     - served one at a time, in the order in which they start
   * - Ring read and ring write in the same engine cycle
     - the read takes the port and the write waits one cycle. The read is
       still answered exactly 3 cycles after the request, with the new entry
       when both are for the same entry.
   * - Burst entry read while it is rewritten
     - the whole entry as before or as after, order free
   * - LO and HI reads of one entry with a rewrite between them
     - both halves from the snapshot taken by the LO read
   * - Input buffer read and write in the same cycle
     - the read first, and the write waits in the packer's staging. They
       never share an address.
   * - Core request outstanding when the core reset starts
     - SLVERR. Whether it acted is order free, and the reset clears its
       effect.
   * - Access to a core address during a core reset, COMMAND reads and writes included
     - SLVERR at once, no effect, and it never acts later
   * - Core request outstanding when the AXI reset starts
     - no response, but a write that had reached the core acts
   * - Freeze command and a failure in the same clk cycle, CONTROL[0] = 1
       and the failure's burst at or over the threshold
     - one freeze, at the failed position
   * - Freeze command and a failure in the same clk cycle, the failure's
       burst below the threshold
     - one freeze, at the last position decided before the failed one, not
       at the failed position
   * - Clear command and a counter update in the same clk cycle
     - the clear wins
   * - OFFSET or CONTROL write while positions are in flight
     - each engine takes the new value at an arbitrary cycle
   * - FREEZE_LENGTH write while positions are in flight
     - a failed position may be judged against either value

Resets
======

Each reset must be asserted for at least 16 clk cycles. The derivation of
that figure is in the specification's Resets section. Either reset may be
asserted at any time, alone or with the other. At power-up both must be
asserted together.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rst_n
     - axi_rst_n
   * - Clears
     - The decoder chain, input buffer, packer, feeder, checker, counters,
       burst pointer and freeze state. The chain refills with known-zero
       positions.
     - The AXI slave, CONTROL, OFFSET, FREEZE_LENGTH (to 0), the burst
       snapshot and the outstanding request.
   * - Keeps
     - Macro contents, CONTROL, OFFSET and FREEZE_LENGTH. The AXI slave and
       ``axi_clk_out`` run on.
     - The decoder, counters and rings.
   * - During the reset
     - ``llr_ready`` is low from at most 3 cycles after ``rst_n`` falls,
       and ``dec_valid`` and ``dec_last`` from at most 4. Core addresses
       answer SLVERR (a HI read found in the snapshot aside), and local
       registers answer normally.
     - Every s_axi ready and valid output is low from at most 8 clk cycles
       after ``axi_rst_n`` falls. The decoder runs with the reset values of
       OFFSET, CONTROL and FREEZE_LENGTH.
   * - After release
     - ``llr_ready`` stays low for at least 2 cycles after ``rst_n`` rises
       and is high within 8, so a beat offered from the first cycle is taken
       then. Core addresses may answer SLVERR for 4 axi_clk cycles after
       ``rst_n`` rises, and answer normally after that.
     - Requests are taken within 8 axi_clk cycles of ``axi_rst_n`` rising.
       One offered earlier waits with its valid high.

Beats taken in the cycles between ``rst_n`` falling and ``llr_ready`` going
low are discarded with the rest of the stream. A request taken in the cycles
between ``axi_rst_n`` falling and the slave's outputs going low gets no
response. A local register write among them may take effect until the reset
restores the register.

``axi_clk_out`` keeps toggling through both resets, except that the start of
an AXI reset may stretch one low phase to two clk periods, and it stays low
while both resets are asserted.

Partition ports
===============

Every port of ``ldpc_engine`` is on clk and registered at the port inside
the partition.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from a station register. The
       partition registers it at the port and acts on it one cycle later.
   * - hin_valid
     - in
     - 1
     - a hand-off beat is on ``hin_data``
   * - hin_start
     - in
     - 1
     - start pulse of a hand-off
   * - hin_data
     - in
     - 512
     - hand-off beat
   * - hout_valid
     - out
     - 1
     - a hand-off beat is on ``hout_data``
   * - hout_start
     - out
     - 1
     - start pulse of a hand-off
   * - hout_data
     - out
     - 512
     - hand-off beat, 0 while ``hout_valid`` is low
   * - cfg_offset
     - in
     - 4
     - offset, static between streams
   * - cfg_freeze
     - in
     - 1
     - level, no ring write while high
   * - cfg_ring_read
     - in
     - 1
     - one-cycle ring read request
   * - cfg_ring_address
     - in
     - 8
     - ring entry, valid with ``cfg_ring_read``
   * - cfg_ring_valid
     - out
     - 1
     - one-cycle response, exactly 3 cycles after the request
   * - cfg_ring_data
     - out
     - 32
     - ring entry, valid with ``cfg_ring_valid`` and held until the next
       response. A reset may change it, up to the first edge after ``rst_n``
       rises.
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs

The top issues at most one ring read per engine before its response.

Hand-off link
=============

The link has no ready. A hand-off is one pulse on ``hout_start`` followed by
20 beats marked by ``hout_valid``, on a timetable fixed from the pulse. The
receiver loads ``hin_data`` only on ``hin_valid``. ``hout_start`` and
``hout_valid`` are independent signals, and a start may share its cycle with
a posterior beat of the previous hand-off.

Every hop is exactly 2 cycles, so ``hin_*`` of a link equals ``hout_*`` of
its sender two cycles earlier. The receiver's own step starts 4 cycles after
the sender's pulse.

Timetable
---------

Cycle c of the sender's frame is the cycle after edge E(c), and the pulse is
in cycle 0. Layers are l = 0 to 3. Consecutive pulses are exactly 32 cycles
apart or at least 46, and the timetable runs to its end even if no further
pulse follows.

.. list-table::
   :header-rows: 1

   * - Sender cycle
     - Beat
   * - 0
     - ``hout_start``
   * - 8l + 2
     - record beat 0 (signs) for the receiver's layer l
   * - 8l + 3
     - record beat 1 (magnitudes)
   * - 8l + 4
     - record beat 2 (indices, header in layer 0)
   * - 8l + 14 + k
     - posterior beat of the B2 slot (l, k), column 2l or 2l + 1

The B2 slots (``SLOT_AGE`` = 2 in the generated schedule package) are at
k in {0, 1, 2, 3, 7}, column 2l before column 2l + 1, so posterior beats come
in column order. With the chosen schedule they leave at these sender cycles:

.. list-table::
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - B2 slot (l, k)
     - 0, 0
     - 0, 7
     - 1, 2
     - 1, 3
     - 2, 1
     - 2, 3
     - 3, 0
     - 3, 1
   * - Sender cycle
     - 14
     - 21
     - 24
     - 25
     - 31
     - 33
     - 38
     - 39

A hand-off therefore has beats in cycles 2, 3, 4, 10, 11, 12, 14, 18, 19,
20, 21, 24, 25, 26, 27, 28, 31, 33, 38 and 39, and ``hout_valid`` is low in
every other cycle.

Beat formats
------------

Lane i is row 64l + i of the layer for record beats, and variable i of the
column for posterior beats, which are in natural order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - record 0
     - 8i + k
     - sign of R' in slot k of lane i, 1 for negative
   * - record 1
     - 8i + 3 : 8i
     - m1 of lane i
   * -
     - 8i + 7 : 8i + 4
     - m2 of lane i
   * - record 2
     - 3i + 2 : 3i
     - slot of m1 in lane i
   * -
     - 223 : 192
     - header in layer 0, zero in layers 1 to 3
   * -
     - 511 : 224
     - zero
   * - posterior
     - 64b + i
     - bit b of the posterior of variable i, b = 0 to 6 (bit 6 is the sign)
   * -
     - 511 : 448
     - zero

The header describes the position whose posteriors the hand-off carries.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 207 : 192
     - position index (0 for a known-zero position)
   * - 208
     - known zero
   * - 209
     - last complete position of its stream
   * - 223 : 210
     - zero

Link 0, from the feeder, carries only 384 bits through its station. At
engine 0's input, bits 511:448 are zero and plane 5 is a copy of plane 4,
which every value that the feeder sends allows. Link 4 carries only the 64
decisions and the header to the decision path.

The records in a hand-off are those of the rows of the receiver's newest
position in the same step, from the sender's own pass over them. The feeder's
hand-offs carry zero records, the header and the channel LLRs, clipped and
sign-extended to 7 bits. A known-zero position's posterior beats are +63 in
every lane (bits 5:0 set, bit 6 clear). In every hand-off
\|P\| <= 63 and the record magnitudes are at most 12.
