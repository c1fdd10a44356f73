Bench test: counters after a core reset
=======================================

The checker's finish flag (``finish_real`` in rtl/decision_checker.sv) marks
the cycle in which a real position finishes, and in that cycle the counters
add the position and the checker takes its index as the last decided
position. Its clear in the core reset is one line. With that line removed,
a core reset that starts in the one cycle where the flag is high keeps the
flag high through the reset, and at the first clk edge after the reset the
counters add that position again and the last decided position takes its
index. The top's bench of 3c861e9 passed all its twelve runs with the line
removed (``signoff run signoff/ldpc_cluster.toml --only design,bench``:
``PASS bench 15 of 15 items passed``).

The rules that this breaks, from the Window-decoder cluster interface:

- *Resets*: rst_n "Clears: The decoder chain, input buffer, packer, feeder,
  checker, counters, burst pointer and freeze state."
- *Freeze*: "A freeze command while the rings are not frozen freezes them.
  FROZEN_POSITION is then the last position decided (0 if none since the
  core reset)."

Test
----

``reset_counters`` plays streams of 24 positions, beats back to back, whose
every LLR is -15, so that each position fails with 512 bit errors. It starts
a 16-cycle core reset at each of the 32 offsets from the first decision beat
of the second position, one offset per stream, and stops the input 4 cycles
after ``rst_n`` falls, once the core is in reset. Positions finish in the
checker once every 32 cycles, so one of the 32 resets starts in the cycle in
which a position finishes. After each reset and 24 cycles it reads
POSITIONS, FAILED_POSITIONS, BIT_ERRORS, BURSTS and STATUS, which must all
be 0, gives a freeze command, reads FROZEN_POSITION, which must be 0, and
re-arms. It runs after ``axi_reset`` in the same bench run, from power-up
again (``+test=axi_reset+reset_counters``), because the design file allows
twelve runs and has twelve.

Results
-------

Both ran in ``signoff run signoff/ldpc_cluster.toml --only design,bench``
(all twelve bench runs) in clones of 3c861e9 with the new bench and design
file, once with ``finish_real <= 1'b0;`` in the decision checker's reset
branch replaced by an empty statement, and once with the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - RTL
     - Run
     - Lines
   * - line removed
     - FAIL, 14 of 15 items
     - ``ERROR 17143000 bench: POSITIONS is 1 after a core reset at offset
       25 from a first beat``

       ``ERROR 17159000 bench: BIT_ERRORS is 512 after a core reset at
       offset 25 from a first beat``

       ``ERROR 17191000 bench: FROZEN_POSITION is 1 after a freeze command,
       with no position decided since a core reset at offset 25 from a first
       beat``

       ``NOTE 32 core resets over a position's step, 1 with a register not
       at its reset value``
   * - as it stands
     - PASS, 15 of 15 items
     - ``NOTE 32 core resets over a position's step, 0 with a register not
       at its reset value``

       ``BENCH PASS``

Only the run ``axi_reset+reset_counters`` failed with the line removed.
FAILED_POSITIONS stays 0 there, because the failure flag that travels with
the finish flag is still cleared in the reset; the test reads it all the
same. The test adds about 20,000 simulated clk cycles to its run, which
ended at 21 us of simulated time after 2.5 s.

On the RTL as it stands, ``signoff run signoff/ldpc_cluster.toml --only
design,bench,coverage,mutants`` with the new bench (before the stream
start was moved into a task that ``reset_decisions`` shares, which leaves
that test's stimulus as it was) gave the same coverage and mutant figures as
the release 1.4 run: lines 99.9% and branches 98.2%, mutants 83.3% and 80.0%
in control logic by the design's own bench, survivors 4, 13, 17 and 19.

The landing checks (``.ci/run``) on a clone of c93f684 passed 16 of 16
steps in 1,260 s while a whole sign-off run shared the machine; the top's
bench step gave the same coverage and mutant figures.

Whole sign-off with the new bench
---------------------------------

``make signoff`` of c93f684 in a fresh clone with an empty build folder,
without ``--record``, ended "own checks passed or listed" with exit 0 after
10,902 s (it shared the machine with the landing checks for its first 21
minutes). Its last lines at each level:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1596 s
   PASS  gatesim      24 of 24 items passed, 2602 s
   PASS  mutants      2 of 2 items passed, 5972 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldpc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   own checks open and listed in signoff/pending: flat-ir
   own checks passed or listed

The record check compares the run's figures with runs/signoff.csv and
passed at both levels, so the slack, power and size figures are within its
bounds of release 1.4's. The top's gate-level runs, which run every bench
run on the synthesized and the final netlist, include ``reset_counters``.
The mutant figures are release 1.4's (86.7% and 80.0%, 83.3% by the
design's own bench, survivors 4, 13, 17 and 19). ``make stage-hashes`` in
that clone gave 66 files in 22 stages, and ``python3
scripts/compare_stage_hashes.py runs/stage_hashes_release_1_4.txt
build/stage_hashes.txt`` printed "Stage hashes agree: 66 files in 22
stages": the layouts and views are release 1.4's byte for byte.
