=============
Design review
=============

The plan was reviewed against the requirements by engineers who had no part in
it. Each finding below came with a concrete failing case, and the plan was
fixed before the RTL. Findings R1 to R15 are from the review of the plan, S1 to
S6 from the second review of the refined design, A1 to A4 were found while
the specification was written, and B1 to B9 while the design was built.
E1 to E9 are from the review of the release 1.1 change (freeze at a burst
length), made against the requirements and the released design. F1 to F7 are
from the review of the release 1.2 change (spare cells in the base layers of
both levels, with release 1.1's change taken into the RTL), made against the
requirements, the flow scripts of release 1.1 and the sign-off command's
notes. G1 to G6 are from the review of the release 1.3 plan (the spare base
signed off at every level and rebuilt exactly), made against release 1.2's
run records.
Bench runs are named by their test, model tests are under model/tests,
timing checks are named by the sign-off check, and runs by their record. Each
fix states whether the finding is fixed or open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Q parity is not the syndrome. A row with every P at +10 and an old
       message of +12 gives Q = -2 and an odd row with no bit wrong, and one
       leftover wrong bit makes three positions fail.
     - serious
     - Fixed. A position fails on bit errors only. The unsatisfied count comes
       from the signs of the updated posteriors.
     - leftover (one error, one closed burst of length 1), model/tests
   * - R2
     - With a FIFO write order, incoming posterior groups had nowhere to wait
       before their first touch, and records timed from the sender's next step
       arrived late when the input paused.
     - serious
     - Fixed. Each B2 write slot writes the incoming group of its column. The
       hand-off runs on a fixed timetable from the releasing step.
     - model/tests (arrival against first touch), gaps, link assertions in
       every run
   * - R3
     - Q can reach -64 in 7 bits, so the record needed 25 bits, and the -64/+63
       asymmetry breaks all-zero testing.
     - minor
     - Fixed by S1. With R' clipped to 12 no value leaves +/-63 and the record
       is 19 bits.
     - model/tests (inputs at the negative limit), clean
   * - R4
     - A burst that never ended was never recorded, since entries were written
       at the end only.
     - minor
     - Fixed. The entry is written at the first position and rewritten at the
       end or when a field saturates.
     - burst_end
   * - R5
     - 256 positions wrap every 8.2 us, faster than software can read the
       rings.
     - minor
     - Fixed. The four rings freeze together on the first failure or on a
       command, with the frozen index.
     - freeze
   * - R6
     - The divided clock had no pin, so a master on the other phase met the 1.0
       ns budget with 0 ps left, and the unreset divider stayed unknown.
     - serious
     - Fixed. axi_clk is forwarded on ``axi_clk_out`` and the AXI delays count
       from it. The AXI reset clears the divider.
     - axi_reset, four-state simulation, flat timing
   * - R7
     - A counter gated by the LLR handshake sees no edge while ``llr_ready`` is
       held low in reset and keeps its power-up value.
     - serious
     - Fixed. Every clock-gate enable is ORed with its domain's reset, and the
       reset lengths count the gate cycle.
     - core_reset, axi_reset, gate-level runs from all ones
   * - R8
     - AXI-domain counters sampled clk strobes on alternate edges and counted
       every failure or none, by divider phase. A one-cycle AXI request lasted
       two clk cycles and acted twice.
     - serious
     - Fixed. Counters stay in the clk domain and AXI reads held copies.
       Requests cross as toggles.
     - axi_reset (release on odd and even cycles), registers
   * - R9
     - ``llr_first`` stranded the positions resident in the chain, or passed
       them on half decoded as a false burst.
     - serious
     - Fixed. Known-zero positions terminate one stream and start the next, and
       a flush follows ``llr_last``.
     - restart
   * - R10
     - A core reset in mid-read cleared the stations and RVALID never rose.
       After an AXI reset a late response answered the next read.
     - serious
     - Fixed. One outstanding core request with a tag, SLVERR during the core
       reset, mismatched responses dropped.
     - core_reset, axi_reset, both_resets
   * - R11
     - A divider at the end of the south branch put axi_clk flops near 750 ps,
       over the 600 ps limit and 200 ps late on timed crossings.
     - serious
     - Fixed. Divider and shift mux on a tap near the H root, axi_clk leaves
       balanced to 550 ps.
     - flat timing, slack, clocks
   * - R12
     - The budget table gave 52,000 as the partition ceiling, but the size bar
       is 1.5 times the locked setting, and the plan's own inventory came to
       about 32,000 cells.
     - serious
     - Fixed. The table gives the locked setting (twice the plan) and the bar
       apart. Q waits in a fixed 9-stage delay line with no read mux. The first
       synthesis gave 37,114 cells, still within the locked 52,000, and the
       specification's Size section gives the cause.
     - first synthesis, design and size checks
   * - R13
     - The e1 to e2 hop and the feeder and decision ends are short, so about
       1,500 bits missed hold by 24 to 44 ps at 60 ps skew.
     - minor
     - Fixed. Station-to-port-register skew within 20 ps, and about 3,000 hold
       cells in the top's estimate. Flat hold is met at SS and FF, with 5,353
       hold buffers in the routed top.
     - flat timing (hold at SS and FF, table per instance), run records
       *Cluster top: clock tree, routing and GDS* and *Flat timing of both
       levels: first run*
   * - R14
     - Hold buffers, shift-mode hold, taps, tree and repair add about 650 um2,
       so an outline set at 54% from synthesis ends near 58%.
     - minor
     - Fixed. 54% is the routed utilisation and the outline is sized for the
       growth (90 x 238 um first, 103.68 x 238.14 um as built). The growth
       came out at 7%, and the routed partition is at 54.0%.
     - floorplan check in CI, run record *Engine partition: narrower
       outline*
   * - R15
     - A shift mux on a late branch left AXI flops about 120 ps late against
       chain neighbours stitched by location.
     - minor
     - Fixed. The mux shares the divider's early tap.
     - slack (shift-mode hold at FF)
   * - S1
     - A posterior saturated at +63 minus a full-size message is no longer the
       sum of the other messages, so a correct bit can flip.
     - serious
     - Fixed. R' is clipped to 12, which bounds \|P\| at 63 exactly. No
       saturation logic remains.
     - model/tests, assertion on every write-back in every run
   * - S2
     - With delays counted from the pin, a 550 ps clock tree leaves the
       decision outputs 0 ps and ``llr_ready`` 50 ps of the cycle for
       clock-to-output and wire.
     - serious
     - Handled. LLR and decision delays count from the mean clock arrival at
       the port registers (``at_mean_arrival``). The integration notes ask for
       the neighbours' clocks to be balanced to that arrival.
     - slack, clocks (port registers), integration notes
   * - S3
     - With axi_clk stopped for the whole AXI reset, the domain's synchronous
       reset saw no edge and stale ready and valid outputs could take a
       transfer as the clock came back.
     - serious
     - Fixed. The divider is cleared only at the start of the reset, and every
       ready and valid is held low during it.
     - axi_reset, both_resets
   * - S4
     - A reset of one side cleared its toggle while the other side's copy held
       the old value, and the mismatch issued a false request.
     - serious
     - Fixed. While either domain is in reset, each receiving copy follows its
       toggle without acting.
     - both_resets (each reset in each cycle of a command write)
   * - S5
     - The checker skips flagged positions, so a burst open at a stream's end
       ran on into the next stream's first failure.
     - minor
     - Fixed. A stream's last position ends any open burst, failed or not,
       and so does the first flagged position after a real one. A burst open
       at its stream's end reads closed within 16 clk cycles of its last
       decision beat, with no further input.
     - burst_end, last_burst, length_change read with no further input
   * - S6
     - A reset asserted asynchronously into a running domain reached its
       synchronous-reset flops in different cycles, so a handshake could be
       half cleared.
     - serious
     - Fixed. Both edges of every reset pass the synchronizers.
     - core_reset, axi_reset, both_resets (reset start in every cycle)
   * - A1
     - A flush of 8 known-zero positions leaves the last four positions of a
       stream in the chain when the input runs dry. A position sent in feeder
       step f leaves engine 3 in step f + 12.
     - serious
     - Fixed. The flush is 12 positions, or stops after at least 2 when a new
       stream is ready.
     - every run waits for all decisions of its case, leftover, clean
   * - A2
     - A stream cut short by ``llr_first`` had its last position already sent
       without the last flag, or not, depending on buffer fill, so ``dec_last``
       was not predictable.
     - minor
     - Fixed. The input buffer releases a position only once the next one of
       its stream is complete or the stream has ended, so the last complete
       position always carries the flag.
     - restart
   * - A3
     - With ``axi_rst_n`` asserted from power-up the start detector has no
       known previous value. A four-state simulation of the first divider and
       synchronizer RTL left axi_clk unknown after both resets ended.
     - serious
     - Fixed. The detector's previous value is cleared by the core reset, the
       AXI reset is stretched by four cycles after the divider restarts, and
       both resets are asserted at power-up.
     - four-state simulation, both_resets
   * - A4
     - BURSTS saturating at 0xFFFFFFFF would stop the ring pointer at 255.
     - minor
     - Fixed. The pointer wraps on its own.
     - not simulated (2^32 bursts take at least 275 s of traffic)
   * - B1
     - A final posterior of zero has its sign bit clear and was decided as a
       zero, so in all-zero testing a bit that the decoder had not decided
       counted as correct.
     - serious
     - Fixed. A bit is decided as one when P <= 0, in the model, the cases and
       the decision path, which decides from all seven planes.
     - model test test_zero_posterior_counts_as_an_error, pass_through (offset
       15, zero posteriors in every lane)
   * - B2
     - With both resets asserted at power-up, axi_clk is held, so the core
       reset ended before the AXI domain's reset register saw an edge. The
       core's request logic read that unknown register, and the four-state run
       of the synthesized top ended with ``s_axi_rvalid`` unknown from 58.0 ns
       on. The RTL run hid it, because an unknown condition is taken as false
       there.
     - serious
     - Fixed. core_requests holds its request state with the clk-domain copy of
       the AXI reset, which is known from power-up and leads the AXI domain's
       reset by at least one clk cycle.
     - make four-state (RTL and synthesized netlist), both_resets
   * - B3
     - The first stage of the core reset synchronizer also fed the packer's
       ``llr_ready`` logic, a second load on a flop that can go metastable.
       Sign-off's crossing check reported it.
     - serious
     - Fixed. A register follows the two stages and the reset leaves from it,
       one cycle later, and the packer's early copy comes from the second
       stage. The minimum reset lengths were recomputed (12 of 16 cycles).
     - sign-off crossings check (to be rerun on this RTL), core_reset
   * - B4
     - A lane sum that leaves +/-63 wraps in 7 bits, and the wrapped value can
       still decide correctly, so the testbench could not see a clip larger
       than 12 at the top ports.
     - minor
     - Fixed. The assertions q_bound and posterior_bound in check_lane check
       both lane sums on every Q and every write-back.
     - seen to fire in the workload, gaps and restart runs with the clip raised
       to 20, while the bench passes with the clip at 12
   * - B5
     - In shift mode the clock mux feeds the 136 AXI-domain registers from the
       divider's early tap, at 442 ps against 513 to 561 ps for every other
       flop at SS, so flat skew is 119.0 ps against the 100 ps limit.
     - serious
     - Fixed. Six delay buffers at the mux's test input give the AXI registers
       their function-mode arrival in shift mode too, and flat shift-mode skew
       equals the function mode's.
     - make check-clock-tree, run record *Cluster top: clock tree, routing and
       GDS*
   * - B6
     - Before the rebudget, flat setup misses the 250 ps port budget at 1,506
       of 4,208 timed ports, 1,382 of them by more than 10 ps, on three hops,
       on ``cfg_*`` of u_engine1 and u_engine2 and on every scan port. Hold
       misses its 0 ps budget at 98 ``hout_*`` ports, 4 of them by more than 10
       ps.
     - serious
     - Fixed. The one revision gives each group its worst outside part over
       the four placements with about 20 ps to spare.
     - make port-table, run record *Partition port budgets: the one revision*
   * - B7
     - After the revision, a rebuild of the top put u_engine2's
       ``hout_valid`` 52.2 ps and ``cfg_freeze`` 17.5 ps over their budgets
       while the top met both paths by over 100 ps, because the partition's
       timing view gives the top all the slack that the partition leaves.
     - serious
     - Fixed. The top's layout repair gives every path through an engine pin
       a max delay of the period less the partition's slack at that port and
       a 15 ps margin. Hold budgets are checked, not given to the repair.
     - make port-table, run record *Partition port budgets: the one revision*
   * - B8
     - The floorplan check followed at most eight repeaters between scan
       elements, so it reported whole chains as broken once repair buffered a
       long ``scan_out`` wire with more (chains 11 and 15, and with the placed
       abstract chains 4, 9, 11 and 15).
     - minor
     - Fixed. The trace follows up to 64 repeaters.
     - make floorplan-check, make scan-flush, run record *Engine partition:
       narrower outline*
   * - B9
     - Fed from the specification's bump array instead of every M9 pin, the
       top's grid of 1.6 um M8 and M9 straps every 10.8 um dropped 5.1% on
       VDD and 5.3% on VSS against the top's 2.25%, nearly all of it laterally
       between bumps 100 um apart.
     - serious
     - Fixed. M8 and M9 straps are 2.0 um, the kit's widest, every 6.0 um.
     - sign-off ir, run record *Both levels: whole sign-off from a clean
       checkout*
   * - E1
     - The top is synthesized flat with generated names, so a name-based
       difference of the patched and frozen netlists lists most of the top's
       14,000 gates as removed and added, and the placement exceptions and
       cell ceiling lose their meaning.
     - serious
     - Fixed. The new logic is synthesized as its own module and joined to
       named nets of the routed netlist by query. The ECO adds 225 cells and
       removes none.
     - the ECO record's list of added and removed cells, the ECO
       configuration's goals, sign-off equiv and rtl of the ECO'd netlist
       against the patched RTL
   * - E2
     - The nearest leaf to the new register can be a clk leaf or the burst
       record's capture gate. A FREEZE_LENGTH write is then taken only while a
       ring read opens the gate, and the threshold stays 0. Extra sinks also
       add delay where insertion is 569.4 ps of 600.
     - serious
     - Fixed. The new flops take a leaf buffer of their own on the input net
       of the register block's nearest ungated axi_clk leaf buffer, so no
       leaf grows. Insertion (569.4 ps) and skew (45.2 ps) are measured again
       on the ECO'd top.
     - sign-off equiv (clock and edge of each register), bench case that
       writes FREEZE_LENGTH with no ring read in flight, make
       check-clock-tree on the ECO'd top
   * - E3
     - With freeze_length in CONTROL[23:8], software that writes ones to
       unused bits (the bench writes 0xFFFFFFFE) sets the threshold to 65535,
       and single failures stop freezing.
     - serious
     - Fixed. The threshold is a new register, FREEZE_LENGTH at 0x0018, reset
       0. No other address, field or reset value changes.
     - release 1.0's bench runs on the patched RTL and netlists, 0x0018
       access checked by the patched bench
   * - E4
     - A stream whose last four positions fail ends, and software writes a new
       threshold once STATUS[1] clears. Those positions are decided hundreds of
       cycles later against the new value, which hides the burst or freezes
       below the old threshold.
     - serious
     - Fixed. FREEZE_LENGTH follows the rule for OFFSET and changes only
       between streams, once the last stream's decisions have ended.
     - bench case that changes FREEZE_LENGTH after the last decision of a
       stream
   * - E5
     - The ECO's repair locked only unchanged cells, so legalization could
       shift a resized cell, and repair could remove a buffer, which breaks
       the kept placement.
     - serious
     - Fixed. The repair marks every start cell and net untouchable, so it
       can size or buffer only new cells and nets, and the new cells alone
       are legalised. No start cell moved, changed size or went.
     - the ECO configuration's frozen check and its cells_moved goal of 0
   * - E6
     - The register needs its own write-data holding flops and a read-back
       mux, which the first size estimate left out.
     - minor
     - Fixed. 29 new flops, each with a hold mux and an inverter, 225 cells
       in all.
     - the ECO record's cell count
   * - E7
     - The write-data and strobe bits that the new register reads were still
       listed as unread inputs.
     - minor
     - Fixed. The ECO configuration no longer lists ``s_axi_wdata[15:4]`` and
       ``s_axi_wstrb[1]``.
     - the ECO configuration's structure allowances
   * - E8
     - A freeze command in the same cycle as a failed position below the
       threshold had no stated outcome.
     - minor
     - Fixed. It freezes at the last position decided before the failed one,
       as the interface document states (section Requests that meet).
     - bench case of a freeze command in the same cycle as a failed position
       below the threshold
   * - E9
     - Above a threshold of about 244 the rings no longer hold the burst's
       first position, since engine 0's ring runs up to 12 positions ahead of
       the decisions.
     - minor
     - Fixed. The interface document gives the useful range, 0 to 244
       (section Freeze).
     - the interface document's useful range
   * - F1
     - Spare flops had every input tied low, SE included, and the location
       stitch rewires only SI. In shift mode a spare with SE low reloads its
       tied D, so every bit shifted in ahead of it is lost and its chain fails
       the flush, while a chain check that traces SI to QN still passes.
     - serious
     - Fixed. Spares are created before the chains are stitched, and a spare
       flop has only D on its group's tie cell, with SE on the scan enable and
       SI and QN in the chain (specification, section Spare cells).
     - make scan-flush through every chain of both levels, and make
       check-spares-fault, in which a flop with its SE tied must fail the spare
       check
   * - F2
     - 20 to 30 groups at the top left a station flop at the spine's edge 31
       to 38 um from a group. A partition grid counted from the core corner
       put two columns inside memory halos and none beside the link
       registers, which were left about 60 um from a group. Release 1.1's
       change alone needed 29 flops beside the register block.
     - serious
     - Fixed. The count is derived from each level's row area and the 25 um
       reach: groups are sited for 20 um on tiles of at most 34 um, which
       gives 30 groups in the partition, one column of them between the
       memory stack's halo and the link region, and 69 at the top over the
       spine and the south strip, with a bank of 32 flops and 60 gates beside
       the register block (specification, section Spare cells).
     - make check-spares (reach of each type) on both routed levels, and make
       check-clock-tree for insertion and skew with the spare flops on their
       leaves
   * - F3
     - With the lock holding release 1.2's sources, a rebuild of the commit of
       release 1.1, or of release 1.0, inside the working checkout fails the
       lock check at every level.
     - serious as written
     - Fixed. Earlier releases are rebuilt from their commits in a clone of
       their own outside the working checkout, which has no lock beside it.
     - the rebuild command in the release notes (section Release 1.2,
       Rebuilding earlier releases), whose steps up to ``make signoff`` were
       run in a clone of each commit, where the lock check had nothing to
       compare
   * - F4
     - Placement has varied between builds of one commit, and the post-route
       stage places fill again. A metal-only change on release 1.2 as make
       rebuilds it could start from other places and fill than the released
       masks, and its base_layers check would pass against the wrong base.
     - serious
     - Fixed. The release records the SHA-256 of both levels' final DEF and
       GDS, and the hand-over carries both databases. A metal-only change
       checks its start's hash, keeps base_layers, ports, pins, pin_order and
       outline in its [frozen] table, and runs no fill removal and no repair
       that adds cells (integration notes, section Metal-only changes).
     - the hashes recorded in runs/ and in the hand-over manifest, and the
       start check of the next change
   * - F5
     - The freeze-decision unit bench, the only bench that reaches the 65,535
       threshold and the burst length's saturation, had its make rules with
       the ECO stage that leaves the build, the top's configuration had no
       extra bench, and the top's design file lacked the ``freeze_length``
       test. A mutant in that compare or saturation would pass CI and
       sign-off.
     - serious
     - Fixed otherwise than planned. Sign-off mutates the top as one
       flattened design, so a bench of the decision checker and burst record
       alone never runs a mutant, and sign-off's mutant build of the
       freeze-decision bench also fails in its simulator. A long-burst bench
       of the whole cluster, 65,567 failed positions in one burst, is the
       top's extra bench instead. The freeze-decision bench and its fault
       run stay landing checks (``make freeze-unit-bench``), and the top's
       design file runs ``freeze_length``.
     - sign-off mutants at the top, where the long-burst bench catches the
       saturation mutant (21), and ``make long-burst-bench-fault`` and
       ``make freeze-unit-bench-fault`` in CI
   * - F6
     - The first estimate gave the partition's groups 0.4 to 0.5 points of
       utilisation. A group is under 2 um2 (1.84 um2 by the kit's LEF), so
       even the 30 groups as built add 55 um2, about 0.2 points.
     - minor
     - Fixed. The specification gives the estimate from the group's area, and
       the routed partition's utilisation is measured again against the
       specified 54% (53.9% in the release 1.2 run).
     - sign-off placement on the routed partition
   * - F7
     - Legalisation, the clock tree and repair move spares after they are
       created, so a table written at insertion gives wrong places.
     - minor
     - Fixed. The spare check writes the spare table (instance, cell, group,
       x and y, clock) from each level's final database.
     - make check-spares on the final DEF of each level, and the table in the
       hand-over package
   * - G1
     - By the design's own bench the top catches 26 of 30 mutants at a
       release only because mutant 13's proof of equivalence ends within its
       CPU limit. It did in every release 1.2 run, loaded or not, and ran
       into the limit on release 1.1's larger ECO'd netlist. No other
       survivor can be caught in the bench's time (4 and 19 show only in
       gated clocks, the top never reads 17, 21 needs about 2.1 million
       cycles), so a bar with 13 as a survivor is 25 of 30.
     - serious
     - Open. Sign-off's ``patience`` does not scale the mutant proofs' CPU
       limits (20 s and 55 s at patience 1 and 2), so the configuration is
       unchanged. Mutant 13's deciding proof took 42.7 to 50.4 s of its
       55 s in five runs (run record *Mutant bar of the top*). The README
       gives the count both ways and says that the release bar rests on
       that proof.
     - five ``signoff run --only mutants`` runs of the top, all on a loaded
       machine, each with mutant 13's CPU time against its limit; the top's
       release bars
   * - G2
     - With each spare segment ordered by location, a change that uses bank
       flops in the middle of a segment leaves the unused spare ahead of them
       feeding a used flop's scan input, the pattern of the undecided flops
       of release 1.2.
     - serious
     - Fixed. A change moves its used spare flops in metal to the front of
       their segment, right after the last functional flop (integration
       notes, section Metal-only changes), and the spare check's QN rule
       applies to unused flops only, with the change's used flops listed.
     - ``make spare-use-trial``: two mid-segment bank flops wired as a 2-bit
       register and moved pass sign-off's equivalence, the spare check and
       the scan flush; left in place they fail the spare check (sign-off's
       equivalence passed that variant too)
   * - G3
     - Two agreeing builds do not show an exact rebuild, since the
       partition's global placement has differed within one clone from the
       same inputs.
     - serious
     - Fixed. The placement followed make's goal, because the view rules'
       and the later stages' variables reached the stages that a goal built
       first, and the GDS held its writing date (run record *Release 1.3:
       rebuilding a commit exactly*). Both are fixed where they arose, and
       the thread count is set in the Makefile. Twenty place-stage runs in
       two clones, one set under load, and seven whole builds in three goal
       orders agree in every stage output.
     - ``make stage-hashes`` lists of the builds in that record, the
       release run's list in runs/, and the comparison's fault run in the
       landing checks
   * - G4
     - A rule against any entry on a spare or a scan input would also
       remove the top's existing hold of the engines' scan inputs, which its
       equivalence check has always had.
     - minor
     - Fixed. The rule forbids only new entries: none names a spare or a
       scan input, and the existing hold of the engines' scan inputs stays.
     - sign-off's equivalence on both levels of the release 1.3 run, with
       the configurations of that commit
   * - G5
     - A spare segment that ended up the spine would move the top's
       ``scan_out`` path out of the south strip, and a chain that ended there
       once missed the 400 ps budget by 168.8 ps.
     - minor
     - Fixed. The segment follows the chain's engine part and the functional
       flop beside ``scan_out`` and closes on the spare nearest the pin.
     - the floorplan check's chain table, and sign-off's port budgets in
       both modes on the release 1.3 layout
   * - G6
     - SIGNOFF PASS at both levels does not meet the flat IR-drop target of
       3% per rail.
     - minor
     - Open. The flat IR drop stays a listed miss in signoff/pending and in
       the README.
     - ``make flat-ir`` in the release 1.3 run
