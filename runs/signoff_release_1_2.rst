Release 1.2: whole sign-off
===========================

``make signoff ENGINE_SIGNOFF_ARGS="-j 4 --record"
CLUSTER_SIGNOFF_ARGS="-j 3 --record"`` in a fresh clone of fdc08b4 with an
empty build folder. DRC seeds of the partition and then of the top, and for
its first 21 minutes a run of the landing checks on a clone of the same
commit, shared the machine with it. It rebuilt both levels from
synthesis with their spares, signed off the partition and then the top, and
ran every own check, in one run of 7,345 s (2 h 2 min)::

   own checks failed and listed in signoff/pending: flat-ir
   own checks passed or listed
   make signoff exit 0 after 7345 s

An earlier run of 947111c in a fresh clone of the same folder was stopped
during the top's sign-off, once its equivalence check had failed on 11 spare
flops (see below). fdc08b4 differs from it only by the pending row of that
item and the spare check's QN rule. Its layouts were the same as this run's:
the partition's final DEF had the same SHA-256.

Verdicts
--------

The logs are runs/signoff_engine.txt and runs/signoff_cluster.txt::

   SIGNOFF PASS ldpc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_cluster (not signed off): 27 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both runs wrote their figures with ``--record``, so their record checks had
nothing to compare, and the clone had no lock to compare. The top's open
item is its equivalence check::

   OPEN  equiv        5 of 6 items passed, 152 s
           error registers: 11 of 4548 registers' next states are undecided: spare_bank0_flop_1,
           spare_bank0_flop_7, spare_bank1_flop_1, spare_bank1_flop_2, spare_bank1_flop_4 and 6 more [open: tool: ...]

runs/spare_cells.rst gives the diagnosis: the 11 flops are spares on
axi_clk with D on their tie cells, SE on scan_en and QN into scan inputs
alone, and the same check passed with them moved onto a clk leaf in a
scratch copy of the DEF.

Figures
-------

==============================  ======================  ======================  ======================
Figure                          Release 1.1 run         Release 1.2, partition  Release 1.2, top
==============================  ======================  ======================  ======================
Setup WNS, SS (sign-off)        +40.4 / +42.1 ps        +69.5 ps                +65.9 ps
Hold WNS, FF (sign-off)         +7.3 / +4.6 ps          +6.9 ps                 +3.4 ps
IR drop, sign-off               0.52% / 1.69%, 1.57%    0.47%                   1.69% VDD, 1.58% VSS
Power (workload)                76.40 / 323.44 mW       76.66 mW                324.77 mW
Cells at synthesis              37,324 / 13,078         37,324                  13,165
Cells placed                    45,609 / 20,846         46,842                  21,980
Utilisation                     53.3% / --              53.9%                   67.1%
Coverage, lines and branches    -- / 99.9%, 98.2%       --                      100%, 98.8%
Mutants, all and control        96.7%, 100% / 86.7%,    96.7%, 100%             90% (27 of 30, 2
                                80%                                             proved equivalent),
                                                                                80% (16 of 20)
SLVT share                      0.7% / 1.4%             0.7%                    2.7%
Clock-pin slew (sign-off)       43.2 / 38.2 ps          43.8 ps                 33.8 ps
==============================  ======================  ======================  ======================

The release 1.1 column gives the partition and the ECO'd top of the release
1.1 run. The top's mutant figure counts its extra bench, the long-burst
bench, which catches mutant 21. By the design's own bench alone, which binds
at a release, the top catches 86.7%; with mutant 13 counted as a survivor as
well, 83.3% by the bench alone and 86.7% with the extra bench.

Own checks
----------

==========================  ============================================================
Check                       Result
==========================  ============================================================
make flat-timing            func SS setup +55.8 ps, func FF hold +5.3 ps, shift alike
make port-table             8,416 port checks, none over budget by more than 10 ps;
                            smallest margins +67.8 ps setup (u_engine1 rst_n) and
                            -2.4 ps hold (u_engine3 cfg_* outputs)
make check-clock-tree       insertion 563.4 ps, skew 44.0 ps at SS (378.9 and 53.7 ps
                            at FF), function and shift alike
make check-vt-share         SLVT 0.7% partition, 2.7% top
make flat-ir                3.944% VDD, 3.859% VSS: open, listed (top's part 3.02% and
                            3.20%, partition's part 1.07% and 1.06%)
make scan-flush             4 partition chains of 3,048 to 3,049 flops and 16 top chains
                            of 3,338 to 3,340 flops shift through
make four-state             RTL and netlist, no control output unknown
make floorplan-check        0 failures; channels 10.88 um; chains 3,048 to 3,049
                            (partition) and 290 to 291 (top's own)
make check-spares           PASS at both levels, worst reach 18.93 um and 20.19 um
==========================  ============================================================

DRC coverage
------------

``make drc-coverage`` with further seeds, on this run's final layouts:

=========  ====================================  =============================
Level      Runs                                  Windows checked, markers
=========  ====================================  =============================
Partition  seeds 2 to 6 and the whole run's      160 of 264 (60.6%), none
Top        seeds 2 to 5 and the whole run's      833 of 1,595 (52.2%), none
Partition  seeds 2 to 10 and the whole run's     191 of 264 (72.3%), none
Top        seeds 2 to 9 and the whole run's      1,100 of 1,595 (69.0%), none
=========  ====================================  =============================

The first two rows are the runs made right after the release run; seeds 7
to 10 of the partition and 6 to 9 of the top ran later in the same clone on
the same layouts (``make drc-coverage`` with ``DRC_MORE`` naming the earlier
runs' folders), each passing with no judged marker. The release bars' run on
the top drew the whole run's windows again and adds none. The rest of the
windows were not checked.

Hand-over
---------

``make handoff`` in the same clone gathered 57 files (775 MB), and its
MANIFEST.txt gives the final DEF and GDS of both levels with the SHA-256
that runs/spare_cells.rst records.

The release bars (``signoff run signoff/ldpc_engine.toml --release``) passed
on the partition in the same clone, with the record check comparing the
run's figures (17 of 17)::

   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars on the top (``signoff run signoff/ldpc_cluster.toml
--release -j 4``) ran later in the same clone, on the same build, in
62 min 51 s; the equivalence item, open in the whole run, fails there as
the release bars require::

   ERROR equiv        5 of 6 items passed, 51 s
           error registers: 11 of 4548 registers' next states are undecided: spare_bank0_flop_1, spare_bank0_flop_7, spare_bank1_flop_1, spare_bank1_flop_2, spare_bank1_flop_4 and 6 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3299 s
   PASS  drc          3 of 3 items passed, 3766 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ldpc_cluster (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed, the record check comparing the run's figures with
runs/signoff.csv (19 of 19). By the design's own bench alone the top caught
26 of 30 mutants (4, 17, 19 and 21 survived; 12 and 13 were proved
equivalent, mutant 13's proof ending within its CPU limit once more) and 16
of 20 in control logic. With mutant 13 a survivor it would have caught 25 of
30, one short of the bar; that case did not arise in any release 1.2 run.

Equivalence tried again
-----------------------

The equivalence check was run again alone on this build
(``signoff run signoff/ldpc_cluster.toml --only equiv``) with the same
sign-off command, 1.6d, and once with ``patience = 8`` in a scratch copy of
the configuration: both left the same 11 next states undecided, in 22 and
23 s. The final netlist shows what the 11 share. Each is an axi_clk spare
flop whose QN reaches the scan input of a functional register of the AXI
clock, directly or through one hold buffer: nine registers of the register
block (write_word[7], read_word[7], [9], [10] and [11], freeze_length[0],
[1] and [6], and wready_q) and two of the burst record's read_data. Of the
other 29 axi_clk spare flops, 24 feed only other spares' scan inputs, two
a scan output port (one through repair buffers), and three a functional
register's scan input (write_word[1], freeze_length[2] and [4]): 11 of the
14 whose QN reaches a functional register are undecided, and none of the
others. No spare flop
on clk is undecided, though many feed functional registers' scan inputs.
With scan_en held at 0 as the check holds it, no scan input is read, so the
item stays listed as the tool's.

