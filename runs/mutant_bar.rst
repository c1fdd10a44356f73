Mutant bar of the top
=====================

At a release, sign-off draws 30 mutants over the top's RTL and counts the
design's own bench alone, which must catch 85% of them (26 of 30). The
bench catches 26 because mutant 13 (``message_store.sv:149``,
``u_engine3.reset_n`` stuck at 1 in ``record_beat <= 1'b0``) is replaced
once a proof shows that it changes no output. Mutant 12 is proved equivalent
as well, and 4, 17, 19 and 21 survive for the reasons in run record *Mutant
survivors of the default draw*, section Release 1.2. We read how long that
proof may run, whether the configuration's ``patience`` lengthens it, and
how much of it mutant 13 uses.

Proof limit
-----------

Sign-off first tries every drawn mutant with a combinational proof. A mutant
that the benches do not catch then gets a sequential proof from a start of
zeros, and one that this proves gets a strict sequential proof as well. Each
proof runs under ``prlimit``, and the mutant folder keeps the command
lines::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof13.blif; strash; miter proof.aig; ... dsat -C 1000'
   prlimit --cpu=55 --core=0 yosys-abc -c 'read_blif spread13.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

Both limit the process's CPU time, with the soft and hard limit equal. The
combinational proof gets 20 s and each sequential proof 55 s. The command
line sets no wall-time limit, so a loaded machine stretches only the wall
time. The combinational proof of mutant 13 runs into its 20 s in each of our
runs and decides nothing, and the sequential proof decides it.

We ran ``signoff run --only mutants -j 4`` from two scratch copies of the
top's configuration side by side, one with ``patience = 1`` and one with
``patience = 2``. Both wrote the same command lines, 52 with ``--cpu=20``
and 11 with ``--cpu=55``. The CPU limit that the kernel held for each proof
process sampled while it ran (31 combinational and 18 sequential) was 20 s
or 55 s in both runs. Patience does not scale the mutant proofs' limits, so
the top's configuration keeps no ``patience`` key and was not changed.

Processes of one proof
----------------------

Each sequential proof runs as a series of processes on a model that is
written again between them, and the folder keeps the command line and log of
the last one only. Mutant 13's plain proof took four processes in every run
of ours, and its strict proof followed the same pattern. The model sizes
were read in the three runs of the present configuration, and were the same
in each.

=======  =============  ==========================================
Process  Model (bytes)  Outcome in our five runs
=======  =============  ==========================================
1        48,931,752     ended after 14.6 to 18.6 s of CPU
2        48,955,944     ran into the 55 s limit
3        48,931,956     ended after 16.1 to 19.3 s of CPU
4        48,932,036     proved the mutant in 42.7 to 50.4 s of CPU
=======  =============  ==========================================

The fourth process decides, and its log is the one kept::

   Invariant F[61] : 1034 clauses with 0 flops (out of 49109) (cex = 0, ave = 29.48)
   Property proved.  Time =    35.58 sec

The time that the proof prints is wall time. The same program, given a small
equivalence problem on a core shared with a busy loop, printed 7.19 s after
3.49 s of CPU. Sign-off records no CPU time, so we read it from the running
processes about four times a second, and a figure below can be up to half a
second short.

The mutant check's model of release 1.1's ECO'd top (``proofs/proof.blif``)
is the same file as release 1.2's and the present top's (SHA-256
8bd59f77...), and only release 1.0's top differs. Mutant 13's kept proofs
on the ECO'd top reached the same invariant as ours (F[61], out of 49,109
flops). The run of release 1.1 in which the proof ran into its limit
therefore had the same netlist as every release 1.2 run that passed.

Mutant 13 in each run
---------------------

CPU is the fourth process's CPU time, and wall runs from its command line to
the last line of its log. Load is the one-minute load average of the 15-core
machine while that process ran. Our runs shared the machine with other
sign-off, layout and simulation runs, and the two patience runs with each
other. The count is by the design's own bench.

==========================================  ========  ========  ========  =====  ==========  =========
Run                                         Limit     CPU (s)   Wall (s)  Load   Mutant 13   Count
==========================================  ========  ========  ========  =====  ==========  =========
Release 1.0's top, release 1.1 whole run    55 s CPU  --        45.7      --     equivalent  26 of 30
ECO'd top, release 1.1 whole run            55 s CPU  --        48.2      --     equivalent  26 of 30
ECO'd top, release 1.1 release bars         55 s CPU  --        47.0      --     equivalent  26 of 30
ECO'd top, bench development run            55 s CPU  --        41.3      --     equivalent  26 of 30
ECO'd top, later whole run of 718abf2       55 s CPU  55        --        --     survivor    25 of 30
Release 1.2, mutants development run        55 s CPU  --        47.6      --     equivalent  26 of 30
Release 1.2, long-burst bench check         55 s CPU  --        43.7      --     equivalent  26 of 30
Release 1.2 whole run (fdc08b4)             55 s CPU  --        65.4      --     equivalent  26 of 30
Release 1.2 release bars                    55 s CPU  --        43.1      --     equivalent  26 of 30
Landing checks, top lane (-j 8)             55 s CPU  --        41.8      --     equivalent  26 of 30
Patience 1 (-j 4)                           55 s CPU  46.8      50.0      18-21  equivalent  26 of 30
Patience 2 (-j 4)                           55 s CPU  42.7      44.8      19-22  equivalent  26 of 30
Present configuration (-j 8)                55 s CPU  50.0      51.3      15-16  equivalent  26 of 30
Present configuration (-j 8)                55 s CPU  50.4      53.1      19-20  equivalent  26 of 30
Present configuration (-j 4)                55 s CPU  44.0      44.2      18-19  equivalent  26 of 30
==========================================  ========  ========  ========  =====  ==========  =========

The recorded runs kept neither CPU time nor load. Their wall time bounds the
CPU time from above, so in the landing checks the proof used 41.8 s at most.
The run of 718abf2 is not kept, and the releases document (section Release
1.1, A later whole run) says only that the proof ran into its limit. In
each of our runs the second process of the plain proof ran into the limit
(54.4 to 54.8 s sampled) before the fourth proved the mutant.

Count
-----

==========================================  ===============  ========
Mutant 13                                   All (bar 85%)    Control
==========================================  ===============  ========
Proved equivalent                           26 of 30, 86.7%  16 of 20
Counted as a survivor                       25 of 30, 83.3%  16 of 20
==========================================  ===============  ========

Both lines count the design's own bench. The long-burst bench, an extra
bench, also catches mutant 21 and adds one to the first column outside a
release. Each of our runs gave 27 of 30 and 16 of 20 with it, with mutants 12
and 13 proved equivalent.

Open
----

- The top's release bar rests on a proof that used up to 50.4 s of its 55 s
  CPU limit, a margin of 4.6 s, and no key of the configuration lengthens
  that limit. A run in which the fourth process needs 10% more CPU misses the
  bar by one mutant.
- The fourth process's CPU time varied from 42.7 to 50.4 s on the same
  model, and it did not follow the load average in our five runs. We did not
  find what moves it.
- No run of ours was on an idle machine. The cost of a larger patience in
  the landing checks and in sign-off was not measured, because patience does
  not reach these limits.
