Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second set of
cases was raised later against the plan. The C0 rows come from a reading of the C0 plan and its limits against the
budgets, before C0's design work, and the D0 rows likewise from a reading of the D0 plan before its design work.
The rows D6 to D9 come from a reading of the D1 plan against the built D0 before the D1 change was written.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it. "Open" in the last column means that the
test or run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The DP column (170.6 um with halos) left 27 um of a 198 um core, less than one 256x32, and the opposite
       column needed 252 um for two levels.
     - high
     - One level per column, eight columns (plan, Floorplan).
     - Floorplan script and its check (make floorplan-check); no global-route overflow in runs r04 and r08.
   * - R2
     - A 320 ps insertion target was below what 475 um of clock path and two buffer levels allow.
     - medium
     - A budget per segment, one leaf level below each tap, clock gates only near the root, limit 350 ps.
     - Clock-tree check (make clock-tree-check) at SS, FF and TT in both modes: 240 ps in run r08.
   * - R3
     - Port registers 60 ps apart met the skew target but failed sign-off's port-register bar.
     - medium
     - Registers on port paths within 35 ps of their clock's mean arrival.
     - Sign-off's clocks check and the clock-tree check: port registers within 6 ps of the mean in run r08.
   * - R4
     - The A1 sticky bit lost half of isolated events across the clock crossing, had no reset and needed a 250 um
       path through spares.
     - high
     - A ``clk_core`` spare flop beside the counters, set from their registered event, cleared by the control
       strobe and by the core reset through D.
     - A1 bench runs a1_flag and a1_reset_core, a1_reset_ctrl, a1_reset_both on the patched RTL, and the same
       runs seen to fail on A0; four-state reset simulation and scan shift of the A1 netlist; equivalence of the
       A1 layout with the patched RTL; A1 sign-off (runs r15 and r17). A0 counters on isolated events of both
       phases (bench run corners).
   * - R5
     - The spare clusters named a MUX2, which the kit lacks.
     - low
     - AO22x1 with the cluster's INV.
     - Floorplan check: cluster contents, area share (2.28% in r04) and coverage.
   * - R6
     - A reset of one domain during a node command could hang the handshake or write a wrong node.
     - high
     - Staging in the register file, a request held for the whole command, stop before the next write, update
       error on a core reset, no restart.
     - Bench runs reset_core, reset_ctrl and reset_both.
   * - R7
     - A0 could pass strict and feasible lookups on set 0.
     - medium
     - Set 0 fails strict and feasible in A0.
     - Bench run corners (set 0 with a matching slot in each mode).
   * - R8
     - A ready output could accept a transfer after its reset was asserted.
     - medium
     - Synchronous reset inside, ready and valid outputs from the synchronized reset.
     - Bench reset runs during handshakes; four-state reset simulation (make reset-sim) on the RTL and the placed
       netlist.
   * - R9
     - 100 ps of slack kept for A1 was less than one trip to a spare cluster.
     - medium
     - 300 ps at SS on the D inputs of ``vrd_pass``, the interrupt and read-data registers, clusters within 10 um.
     - Floorplan check (clusters within 1.8 um of those registers) and final check on the routed layout
       (at least 517 ps in run r08).
   * - R10
     - The leaf table, not the node tables, bounds the number of nodes.
     - low
     - Stated in the plan; no leaf write when ``child_vec`` is all ones.
     - Bench runs corners (full leaf table) and axi (block past the table).
   * - S1
     - A reset that asserted asynchronously into synchronous logic could clear the staging registers an edge before
       the command request, so the core wrote a node from cleared values.
     - high
     - Reset assertion is synchronized as well as release, and the ports follow the same clocked reset.
       The minimum lengths include the synchronizer's cycles.
     - Bench reset runs at every cycle of a command; zero-delay simulation cannot show the race itself.
   * - S2
     - Staging registers could be overwritten while the update unit still read them, and a second start was lost.
     - high
     - Writes to staging registers and ``CMD`` get SLVERR while busy and change nothing.
     - Bench run axi, with such writes in each phase of a command.
   * - S3
     - Columns 6 and 7 stand back to back, so about 70 um of their seam was over 30 um from any cluster site.
     - medium
     - A strip of rows between columns 6 and 7 for spare clusters.
     - Floorplan check: every core point within 26.5 um of a cluster in r04.
   * - C1
     - The plan put the clock trunk on M6 and M7 under a double-spacing rule, but no flow script set either, and
       only 9 of the 82 nets above the leaf buffers had a rule (the tree builder's own, narrower one).
     - medium
     - The clock stage creates the rule at twice each layer's spacing, assigns it to every root, trunk and
       branch net and keeps those nets on M6 and M7 (plan, Clocks).
     - Clock-tree check, which reports rule and layers by level and fails on a net without the rule (bad case
       in tests/cases); runs r13 and r16.
   * - C0-1
     - In the first C0 arrangement columns 4 (256x128, pins west) and 5 (64x256, pins east) stood back to back,
       leaving 58 um without rows along 140 um, and the middle of that seam read about 32 um from a cluster.
     - medium
     - A strip of rows (3.456 um) between the two columns for spare clusters (plan, C0 Columns).
     - Floorplan and final checks of the C0 layout: the farthest core point from a cluster.
   * - C0-2
     - Levels 1 and 2 have their 256x128 in channel A and their 256x32 in channel B, so the count stage's base word
       and the next address cross column 3.
     - low
     - Kept, with the cost stated (plan, C0 Columns): B0 kept 61 ps on the matching level 4 path at 0.833 ns.
     - Setup report by class on the C0 layout (make c0-setup-report).
   * - C0-3
     - The die goal gave only a ceiling, so any smaller die of any aspect passed, including one 173 um tall that
       leaves one net a single row of two bumps at the sign-off alignment.
     - low
     - The outline is fixed in the plan from the first C0 layout's drop at the four alignments (run r27), and the
       floorplan check holds the die's size, the core's aspect and the utilization.
     - C0 floorplan check, whose wrong-outline case fails; drop runs at the four alignments (make c0-ir-alignments).
   * - D1
     - Every deep column listed its lower level first, north to south, while the 256x128 and 256x256 give read data
       at the foot of the pin edge and the address at the top. The hand-overs after levels 2, 4, 6 and 8 then
       climbed 130 to 165 um, and level 8 to 9 about 205 to 240 um, where C0's deep hand-overs under 90 um kept
       +72.6 to +92.3 ps. At a fixed 25 cycles no transport register can take the delay.
     - high
     - The stacks alternate as in C0 (level 4 over 3, 5 over 6, 8 over 7, level 9 at the top of column 7), so only
       the hand-overs from 3 to 4 and from 7 to 8 climb a column, each inside one channel (plan, D0 Columns).
     - Setup report by class on the first D0 layout (run r30): the worst level hand-over, level 5 to 6, keeps
       +58.4 ps.
   * - D2
     - Column 9 faced east into a channel at the die's edge, so the leaf index crossed columns 8 and 9 (100 to
       140 um) to bank 7's enable, on B0's worst SRAM-input class, with a 13-bit sum and an eight-way decode added.
     - medium
     - Column 9 faces west into channel E between columns 8 and 9, and the verdict pins cross column 9 on M6.
     - Setup report's SRAM-input class on the first D0 layout (run r30).
   * - D3
     - The workload estimate of 95 mW was low (C0 drew 82.3 mW on 67 mW of SRAM figures, and D0's figures are
       84 mW), and at some alignments one net's upper bump row lies about 98 um below the north edge, 130 um from
       the northeast leaf banks.
     - medium
     - The plan states about 105 mW and has the first floorplan's drop measured at the four alignments and at moves
       off them before the outline is fixed.
     - Drop runs of the first D0 layout (run r30): 96.6 mW, at most 2.01% over the four alignments and four moves,
       worst at leaf bank 4.
   * - D4
     - A0's clock budget is about 0.4 ps/um to the taps, 212 ps at D0's 530 um, and sums to 372 ps against the
       specification's 350 ps.
     - low
     - D0 has its own segment budget (215, 40, 45 and 50 ps), read at the first clock tree (plan, D0 Clock tree).
     - Clock-tree check of the first D0 trees (runs r29 and r30).
   * - D5
     - The plan said that stacks of five 256x64 would free a column, but ten banks in stacks of five still fill two
       columns, and a stack of five needs 219.2 um on the 2.16 um grid, over a core of 218.16 um.
     - low
     - The sentence is struck from the plan, and the leaf banks stand in stacks of four.
     - No run: the D0 column table keeps stacks of four.
   * - D6
     - With the default route in set 1 and ``CTRL`` = 0x3, a lookup in mode off (or any lookup while ``enable`` is
       clear, which the ingress turns into mode off) never reads the DP or trie macros, so its leaf value is the
       macros' held output, often 1 after a strict lookup. A decode of the twelve value bits alone raises the set-1
       flag, and the verdict fails a lookup that must pass. An equivalence proof against a patch with the same
       fault would pass it.
     - high
     - The flag is ``active & route & (leaf value == 1)``, formed as D0 forms the null-route flag (plan, D1).
     - The D1 bench's ``d1_verdict`` run (mode-off and enable-clear lookups while the macros hold a set-1 leaf
       from a strict lookup, ``default_fail`` set); the sign-off fault ``d1_set1_flag_without_mode`` (run r35);
       ``make d1-equiv-selftest``, which finds the flag without the mode term different from D1's layout (run
       r36: with the AXI write channel held on a write of ``CTRL``, at frame 62 to 344 of a trace from the
       resets).
   * - D7
     - Every spare is an x1. At SS an SDFHx1 or INVx1 output reaches the library's 320 ps transition near 22 fF,
       about 125 um of wire at D0's fitted capacitance, and the register file stands 109 to 155 um of wire from
       ``out_pass`` (run r34).
     - medium
     - The ``default_fail`` net runs through two spare INVs, each stage driving at most 100 um, and the change
       stops with an error if a stage is longer.
     - The change report's slew column (run r35: 82.5, 61.4 and 74.8 um, at most 235.3 ps on any new net) and
       sign-off's electrical check on D1.
   * - D8
     - A read and a write of ``CTRL`` accepted at one ``clk_ctrl`` edge E. A ``clk_core`` flop loads at E + 1 ns
       and ``rdata_q`` samples at E + 2 ns, so the read returns the new bits 1 and 2 with the old ``enable``, where
       the interface says it returns the value before the write. The edge at which a new ``default_fail`` acts
       was also unstated, so the model and the patch could differ on about 21 verdicts after each write.
     - medium
     - Both bits are ``clk_ctrl`` spare flops by the register file (clusters 6 and 63), and the interface notes
       state that the first verdict using a new ``default_fail`` is the one registered at the third ``clk_core``
       edge after the write is accepted; the model uses the same edge.
     - The ``d1_verdict`` run's read and write of ``CTRL`` accepted at one edge with bits 1 and 2 changing, and
       the ``d1_traffic`` run, which writes ``default_fail`` under back-to-back lookups and checks every verdict
       against the model's edge (it fails with the model's edge one core edge early or late).
   * - D9
     - A write to ``CTRL`` with ``wstrb`` = 0000 leaves ``enable`` unchanged in D0, but a hold mux on the select
       and the data alone loads bits 1 and 2.
     - low
     - The load term is ``write_ctrl_q & write_strobe_q[0]``, an AOI21 wired as a NOR2 of their QN, shared by both bits.
     - The ``d1_verdict`` run's write of ``CTRL`` with ``wstrb`` = 0000 and bits 1 and 2 in the data.
