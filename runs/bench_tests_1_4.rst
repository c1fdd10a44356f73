Bench tests of the release 1.4 fixes
====================================

Commit 8adb46c mends three faults in the top's RTL: a stream's last position
now closes an open burst, ``dec_data`` is 0 in a core reset, and the AXI
output hold changes only where ``axi_clk_out`` cannot rise at the next clk
edge. We added one test for each to the top's bench, written from these
rules of the Window-decoder cluster interface, and ran each on the RTL
before the fixes (the five RTL files of 8bc0ece with the new bench) and on
the mended RTL.

- *Burst ring*: "The burst ends at the next position that does not fail, or
  at the first known-zero position after it, whichever comes first. The
  entry is then rewritten with open = 0", and a stream's last position now
  ends any open burst.
- *Decision stream*: "While ``dec_valid`` is low, ``dec_data`` and
  ``dec_last`` are 0."
- *AXI4-Lite*: "The output hold changes at a clk edge where ``axi_clk_out``
  rises, or while both resets keep ``axi_clk_out`` stopped, so the master
  sees each change a whole axi_clk period before its next sampling edge."

The design file allows twelve bench runs and already had twelve, so each new
test runs after an existing one in the same run, from power-up again
(``+test=leftover+last_burst``, ``+test=core_reset+reset_decisions``,
``+test=both_resets+output_hold``). Each also runs alone.

Tests
-----

- ``last_burst`` plays one stream of five positions, beats back to back,
  positions 0 and 1 with every LLR at +15 and 2 to 4 at -15, with
  ``llr_last`` on the 80th beat and no further input. It reads BURST_RING_LO
  and HI of entry 0 once the 16 cycles that the interface gives for burst
  entries have passed after the fifth position's eighth decision beat, and
  again 1,000 cycles later. Both must read 0x00030002 and 0x00000600.
- ``reset_decisions`` plays streams whose every decision beat is all ones,
  and starts a 16-cycle core reset at each of the 32 offsets from the first
  beat of a position, one offset per stream. The decision monitor now checks
  ``dec_data`` and ``dec_last`` whenever ``dec_valid`` is low, in a core
  reset too, in every test.
- ``output_hold`` holds ``rst_n`` low for 16 cycles with the slave idle,
  drops ``axi_rst_n`` 0 to 4 cycles before ``rst_n`` rises and holds it for
  16 cycles, on both phases of ``axi_clk_out``, then reads ID. The protocol
  checker now fails, in every test, a change of any of the five ready and
  valid outputs that comes at a clk edge where ``axi_clk_out`` does not rise
  and is followed by a rise at the next edge.

Results
-------

Old RTL is 8bc0ece's burst_record.sv, decision_checker.sv, decision_path.sv,
axi_reset_control.sv and ldpc_cluster.sv. Mended RTL is 8adb46c. Both ran in
``signoff run signoff/ldpc_cluster.toml --only lock,design,bench``.

.. list-table:: Burst closed at its stream's end
   :header-rows: 1
   :widths: 16 12 72

   * - RTL
     - Run
     - Lines
   * - old
     - FAIL
     - ``ERROR 2112000 bench: burst 0 reads 0100020000010002 after the
       stream's last position, expected 0000060000030002``

       ``ERROR 3132000 bench: burst 0 reads 0100020000010002 1000 cycles
       later with no input, expected 0000060000030002``
   * - mended
     - PASS
     - ``BENCH PASS``

.. list-table:: dec_data zero in a core reset
   :header-rows: 1
   :widths: 16 12 72

   * - RTL
     - Run
     - Lines
   * - old
     - FAIL
     - ``ERROR 7520500 decisions: dec_last 0 dec_data ffffffffffffffff while
       dec_valid is low, rst_n low``

       ``ERROR 7556000 bench: decision outputs not 0 with dec_valid low, core
       reset at offset 3 from a first beat``

       The same pair at offsets 6, 7, 13, 15, 20, 21 and 28, then ``NOTE 32
       core resets over a position's step, 8 with decision outputs not 0``.
   * - mended
     - PASS
     - ``NOTE 32 core resets over a position's step, 0 with decision outputs
       not 0``

.. list-table:: AXI output hold against axi_clk_out
   :header-rows: 1
   :widths: 16 12 72

   * - RTL
     - Run
     - Lines
   * - old
     - FAIL
     - ``ERROR 8698500 protocol: AXI ready and valid outputs went from 11100
       to 00000 one clk period before axi_clk_out rose``

       ``ERROR 8738000 bench: AXI ready or valid off the axi_clk_out rule,
       axi_rst_n falling 1 clk before rst_n rose, axi_clk_out 0 at the core
       reset's start``

       The same pair with ``axi_clk_out 1``. Leads 0, 2, 3 and 4 pass.
   * - mended
     - PASS
     - ``BENCH PASS``

On the old RTL the ``freeze_length`` run fails as well, on the case
length_change that 8adb46c regenerated with its burst closed (``burst 0 is
0100020000010006, the model has 0000080000040006``). The other eight runs
pass there, so the two standing checks find nothing in the existing tests on
the old RTL.

The rewritten assertion ``output_hold_edge`` was run on a bad input: the
mended RTL with 8bc0ece's axi_reset_control.sv. The ``both_resets`` part
passes and ``output_hold`` stops at the first lead of 1::

   [8699000] %Error: ldpc_cluster.sv:117: Assertion failed in ldpc_cluster_tb.dut.output_hold_edge: 'assert' failed.

That is the clk edge at 8698.5 ns, where the protocol checker reports the
change on the old RTL. The simulator rounds the assertion's time to whole
nanoseconds. On the mended RTL the assertion holds in all twelve runs.

Protocol checker correction
---------------------------

Before the change the protocol checker held ``dec_valid`` and ``dec_last``
low from 3 cycles after ``rst_n`` falls, which is the interface's figure for
``llr_ready``. The Resets table gives 4 cycles for the decision outputs.
``reset_decisions`` found this on the mended RTL, at offsets 4, 7, 8, 14,
16, 21, 22 and 29, where a decision beat falls in the fourth cycle of the
reset. The checker now takes 4 cycles for them.

Bench time
----------

Each figure is sign-off's time for its bench check on the same machine, with
4 cores, one run after the other. Most of it is the build.

==================================  ============  ====================  ===========================
Bench                               Bench check   Simulation, 12 runs   Simulated clk cycles
==================================  ============  ====================  ===========================
8adb46c                             80.9 s        13.8 s                187,720
Bench tests (7228b9b)               83.0 s        16.6 s                207,331
==================================  ============  ====================  ===========================

``reset_decisions`` adds 17,244 cycles (1.3 to 1.8 s of simulation),
``last_burst`` 1,704 and ``output_hold`` 663. A first version
took the test names in a loop around the bench's case statement. Its bench
check took 149 s and 153 s, because the compile of the file that holds the
bench's initial block went from 38 s to 96 s. A run therefore takes at most
one added test, with no loop.

Fault runs and coverage
-----------------------

The fault runs of the landing checks still see their faults, and none of
them uses a changed file:

- ``make freeze-unit-bench-fault``: ``freeze decision fault seen``
- ``make unit-bench-fault``: ``UNIT BENCH FAULT SEEN: all 2 cases failed
  with inverted expected ring entries``
- ``make long-burst-bench-fault``: ``long burst fault seen`` (104 s)

``signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage``
on the mended RTL with the new bench passed coverage in 386 s: lines 100%
(847 of 847) and branches 98.8% (323 of 327), with the long-burst bench
counted. By the design's own bench alone, which binds at a release, lines
are 99.9% and branches 98.2%. The four branches not reached are the
saturations in burst_record.sv (lines 55 and 91) and decision_checker.sv
(line 134), and the ring bypass in unsatisfied_ring.sv (line 144). Release
1.3 had 100% and 98.8%. The figures by the design's bench alone were not
taken before the change.

Not run
-------

- Mutants, which take too long for this change. The two standing checks
  make the bench stricter, but the decision outputs now have one cycle more
  to fall in a core reset, so the count can differ and was not taken.
- Gate-level runs (gatesim), the landing checks as a whole, the model's
  tests and the case check, and ``--release``.
- The lock check is not applicable in a clone outside the project's folder.
