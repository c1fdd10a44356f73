Mutant survivors of the default draw
====================================

The default draw of sign-off's mutant check leaves one survivor in the
partition and eight at the top. We ran ``signoff run signoff/ldpc_engine.toml
--only mutants`` and ``signoff run signoff/ldpc_cluster.toml --only mutants``
on commit d764b12, and both gave the same survivors, with the same places and
changes, as the whole sign-off run of commit c5d7dbc::

   survivor 9 (all): rtl/ldpc_engine.sv:61: '!reset_n' stuck at 1, in the logic of u_link_gate.enable
   survivor 4 (all): rtl/engine_control.sv:217: u_engine1.u_control.magnitude_load stuck at 1
   survivor 17 (all): rtl/check_ram.sv:11: u_engine3.u_messages.ram_write stuck at 0 at pin we_in of u_engine3.u_messages.u_low.u_macro
   survivor 19 (all): rtl/lane_array.sv:75: '!rst_n' stuck at 0, in the logic of u_engine2.u_lanes.u_write_gate.enable
   survivor 21 (all): rtl/burst_record.sv:48: u_burst_record.length[13] stuck at 0 in 'length != 16'hFFFF', ...
   survivor 91 (control): rtl/unsatisfied_ring.sv:49: u_engine1...rst_n stuck at 0 in '!rst_n', in the logic of u_engine1.u_ring.u_data_gate.enable
   survivor 95 (control): rtl/feeder.sv:218: u_feeder.overlap stuck at 1 in 'overlap & SHIFT_EDGES[edge_previous]', in the logic of u_feeder.shift
   survivor 97 (control): rtl/unsatisfied_ring.sv:49: u_engine0.u_ring.u_data_gate.enable stuck at 1
   survivor 106 (control): rtl/record_buffer.sv:31: u_engine1...rst_n inverted in '!rst_n', in the logic of u_engine1.u_records.u_magnitude_gate.enable

Seven of the nine change only when a gated register loads. Sign-off's
testbench rules do not let a testbench reach inside the design, and its mutant
builds flatten the design, so a count of gated-clock edges is not open to
either bench. A change of that kind can be tested only where the register
drives a port, which is the case for the ring data register alone. We
therefore looked for the first place at which each change shows, and added a
check where that place is a port that a bench drives.

Survivors
---------

============  =============================================  ================================================  ======================================
Mutant        Change                                         Where it shows                                    Test, or reason none can see it
============  =============================================  ================================================  ======================================
9 (engine)    The hand-off input register of the partition   Only in its gated clock. link_data then follows   Reason. The unit bench drives noise
              loads in every cycle, not only on hin_valid    hin_data between beats, and the engine reads it   on hin_data between beats, so a read
              and in reset.                                  only at the beats of its timetable, when both     at any other time would fail there.
                                                             versions hold the beat.
4 (top)       Engine 1's magnitude staging register loads    Only in its gated clock. The record register      Reason.
              in every cycle.                                takes the staged magnitudes in the cycle after
                                                             the magnitude beat (read slots 2 and 3), when
                                                             both versions hold that beat.
106 (top)     Engine 1's magnitude staging register loads    Only in its gated clock, as for 4. The register   Reason.
              in every cycle outside reset and never in      has no reset value to keep.
              reset.
19 (top)      Engine 2's write-back registers do not load    Only in its gated clock. Neither write_data nor   Reason.
              during reset.                                  row_parity has a reset, and after a reset each
                                                             write and each row parity starts from a new
                                                             load (slot 0 restarts the parity).
91, 97 (top)  The ring data register of engine 1 (91) and    At the partition's cfg_ring_data, which then      New unit bench check that
              engine 0 (97) loads in every cycle.            changes between responses. The top's              cfg_ring_data holds between
                                                             configuration station takes cfg_ring_data only    responses. No top port shows it, so
                                                             with cfg_ring_valid.                              both stay survivors at the top.
17 (top)      Engine 3's low check-message macro is never    At engine 3's hout_data record beats. Of engine   The unit bench compares every record
              written.                                       3's link the top keeps only the decisions and     beat with the model and fails on
                                                             the header.                                       this change. Reason at the top.
95 (top)      The feeder's word window also shifts at the    Only in the window's gated clock. The extra       Reason. No case shows it (see below).
              previous step's late shift edges when the      shifts fall in cycles 4 and 5 of a step that
              steps do not overlap.                          starts after a pause, before its first word
                                                             comes in at E12, and in the idle cycles after
                                                             a step's last column has left at E39.
21 (top)      The burst length's saturation compare          In a read of an open burst's entry after 65,536   Reason. About 2.1 million cycles,
              ignores bit 13.                                consecutive failed positions. The entry is then   with no way to preload the length.
                                                             rewritten at every further failed position, so
                                                             it shows newer bit errors than the original's.
============  =============================================  ================================================  ======================================

New check
---------

The unit bench now fails when cfg_ring_data changes in a cycle without
cfg_ring_valid, from the second edge after rst_n rises, and fails when the
check never ran. The interface states the hold in the partition's port table.
The top's mutant builds cannot run the unit bench, so we applied the change
of survivor 97 (the data gate's enable tied high in rtl/unsatisfied_ring.sv)
to a scratch copy of the partition's RTL and ran the unit bench on it in
Verilator. Both runs of the partition's configuration failed::

   ERROR cycle 137: cfg_ring_data went from 00070001 to 00000000 without a response
   ERROR cycle 297: cfg_ring_data went from 00060006 to 00000000 without a response
   BENCH FAIL: 2 errors                    (+case=tests/cases/short +engine=0)
   BENCH FAIL: 4 errors                    (+case=tests/cases/gaps +engine=2 +gap=40)

The same scratch run with the low check-message macro's write enable tied
low (the change of survivor 17) failed at the fourth hand-off::

   ERROR cycle 123: hand-off 3 beat 1 differs

On the unmodified RTL both runs pass and check the hold in 753 and 1,822
cycles.

Survivor 95
-----------

The feeder shifts its two-word window at edges E12, E13, E20, E23, E24, E29,
E30, E32, E37 and E38 of a step. Steps start 32 cycles apart, when the
overlap flag covers the previous step's shifts at E32, E37 and E38, or at
least 46 cycles apart. With the change, the previous step's shifts also act
in steps that start after a pause and after cycle 13 of every step. Every
column is taken from words that the step itself shifted in from E12 on, and
no column uses the tail register with this schedule, so none of those shifts
reaches hout_data. We ran the feeder against a scratch copy with the change
in Verilator, 20 runs of 20,000 cycles with random position_ready,
position_first, position_last and resets, and read data that changed in
every cycle. The shift differed in 28 to 2,233 cycles of each run, and no
output of the feeder differed in any cycle. A copy that dropped the shift at
E20 differed in 648 cycles of the first run.

Results
-------

Both levels' coverage and mutants ran again on this branch with ``--only
coverage,mutants``. The before column is the same run on commit d764b12 (for
the top's mutants, the ``--only mutants`` run above). The draw did not move,
because no RTL changed.

=======================  ===============================  ===============================
Check                    Before (d764b12)                 After
=======================  ===============================  ===============================
Partition, mutants       29 of 30 (bar 85%), 20 of 20     29 of 30, 20 of 20; survivor 9
                         (bar 70%); survivor 9
Top, mutants             26 of 30, 16 of 20; survivors    26 of 30, 16 of 20; the same
                         4, 17, 19, 21, 91, 95, 97, 106   survivors
Partition, coverage      lines 100%, branches 100%        lines 100%, branches 100%
Top, coverage            lines 100%, branches 98.4%       lines 100%, branches 98.4%
=======================  ===============================  ===============================

The top meets its bar of 85% with one mutant to spare. A draw that puts two
more of these gate enables into the first 30 would fail it.

The new check adds no run of its own. Each unit bench run took 0.02 to 0.07 s
of wall time in the mutant builds before and after. The sign-off runs' own
times below were taken with other runs beside them on the machine, and
differ by that load, not by the change.

=======================================  ==================  ==================
Run (seconds)                            Before              After
=======================================  ==================  ==================
Partition, coverage and mutants          195 and 339         176 and 284
Top, coverage and mutants                87 and 744          119 and 1,085
=======================================  ==================  ==================

The partition's landing step (``--only lock,design,bench,coverage,mutants``)
passed on this branch in 208 s of wall time, with no other sign-off run of this branch beside it.
The top's bench did not change.

Not done
--------

- No check counts gated-clock edges, for the reasons above.
- The unit bench in the simulator ends with BENCH PASS but exits 1 on 1,140
  failures of check_lane's posterior_bound assertion in the short case, the
  same count before and after this change. They fall at the write-back slot
  where a flagged position's write is followed by an unflagged one, and
  write_flagged reads 1 at those edges, so the simulator appears to take the
  disable condition after the edge's updates. Verilator passes the same runs.
- The scratch copies and the feeder comparison are not kept in the
  repository.

Release 1.2
-----------

Release 1.2's top has release 1.1's RTL, so its draw is release 1.1's, with
release 1.0's survivors 97 and 106 numbered 98 and 107. Mutant 21
(``burst_record.sv:55``, bit 13 of the length stuck at 0 in the compare that
stops it at 65535) shows only after the 65,535th failed position of one
burst, when the open entry is written again on every further failure. Sign-off
mutates the top as one flattened design, so a bench of the burst record
alone never runs a mutant, and the freeze-decision unit bench, which reaches
the stop, does not count. The long-burst bench (tb/long_burst_tb.sv) drives
the whole cluster through one burst of 65,567 failed positions at full rate,
with OFFSET at 15 so that each position fails on one to three bits, and
reads the open entry in a pause of the stream. It now catches mutant 21::

   21,all,caught,long_burst_tb.default,"rtl/burst_record.sv:55: u_burst_record.length[13] stuck at 0 ..."

By hand, the same change in a copy of burst_record.sv fails the bench in the
project's simulator (``open burst entry in the pause is 01020023ffff0005,
expected 0101fffeffff0005``).

Mutant 13 (``message_store.sv:149``, engine 3's reset stuck at 1 at
``record_beat <= 1'b0``) is proved equivalent when its proof ends within its
CPU limit, which it did in every release 1.2 run, and survives simulation
when it does not, as in a later whole run of release 1.1.

==================  ======================  ========================  ===============================
Top, default draw   Release 1.1 run         Release 1.2 run           Release 1.2, mutant 13
                                                                      counted as a survivor
==================  ======================  ========================  ===============================
All (bar 85%)       26 of 30, 86.7%         27 of 30, 90% (2 proved   26 of 30, 86.7%
                                            equivalent)
Control (bar 70%)   16 of 20, 80%           16 of 20, 80%             16 of 20, 80%
Survivors           4, 17, 19, 21, 91,      4, 17, 19, 91, 95, 98,    the same and 13
                    95, 98, 107             107
==================  ======================  ========================  ===============================

By the design's own bench alone, which binds at a release (``signoff run
--release``), the top catches 26 of 30 (86.7%), and 25 of 30 (83.3%) with
mutant 13 a survivor.

The release bars' run on the top, later in the same clone, gave that figure:
4, 17, 19 and 21 survived, 12 and 13 were proved equivalent, 26 of 30 and
16 of 20 were caught, and the mutant check passed (run record *Release 1.2:
whole sign-off*, section Hand-over).

Survivors 4, 17, 19, 91, 95, 98 and 107 keep the reasons in the table above
(there numbered as in release 1.0). The partition's draw and its survivor 9
are unchanged.
