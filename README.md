# Ejea-uRPF

Ejea-uRPF is the unicast reverse-path-forwarding check engine of a service-provider line card, one instance for each
400 Gb/s port group. It takes one source-address lookup per cycle, walks a nine-level multibit trie held in 20
single-port SRAM macros, and returns a pass or fail verdict 25 cycles later. Software programs the tables, reads the
counters and takes the interrupt over AXI4-Lite at half the lookup clock. The block is hardened flat in ASAP7, at
1.0 GHz (A0 and its metal stepping A1), at 1.2 GHz (B0), at 1.0 GHz in a 15% smaller die (C0), and at 1.0 GHz
with four times the deep nodes and twice the leaves in 24 macros (D0 and its metal stepping D1).

![Routed layout: cells in grey, macros by table, clock wires by layer](doc/images/layout.png)

The picture (make picture) is the routed A0 layout of run r16, drawn without the supply grid and the signal
wires: standard cells in grey, the 20 SRAM macros framed and named by table, and the clock tree's wires coloured by
layer (M4 blue, M5 red, M6 green, M7 orange). A1 differs from it only in a few wires from V1 up. The same
drawing of the other base layouts is [doc/images/b0_layout.png](doc/images/b0_layout.png) (B0, run r26,
`make b0-picture`), [doc/images/c0_layout.png](doc/images/c0_layout.png) (C0, run r28, `make c0-picture`) and
[doc/images/d0_layout.png](doc/images/d0_layout.png) (D0, run r33, `make d0-picture`), from which D1 differs
only in a few wires from V1 up.

## Release 1.4.2

Release 1.4.2 keeps the six layouts of release 1.4.1, rebuilt byte for byte from an empty build folder (run r38),
and changes no RTL, constraint or flow setting. Every setup and hold figure is now marked as an estimate that rests
on the SRAM macros' typical view, and `make sram-spread` gives each layout's margins with the macros scaled to the
kit's own corner spread (known weaknesses below). A1's frozen exception names the six spare nets that its change
used, in place of patterns that took out the tie and chain nets of all 67 clusters, and A1 gives SIGNOFF PASS
with it (r38). The interface notes and plan now give the edges at which each reset acts, how long a command keeps
`busy`, which writes a reset keeps, and the remaining AXI4-Lite and SLVERR rules.

## Release 1.4.1

Release 1.4.1 holds the six layouts of release 1.4 unchanged, their final DEFs byte for byte in a whole rebuild
(run r37), and hardens D1's checks (run r36): the equivalence self-test takes a shorter route to its difference
and ends in about a minute on four threads, the bench's model takes the one edge at which the control reset clears D1's two bits, with a late
and an early copy of that clear as sign-off faults, and D1's drop was run at D0's other alignments and moves.

Release 1.4 added D1 to the layouts of release 1.3. A0 is the base layout at 1.0 GHz. A1 is a metal-only stepping
of it in which a loose lookup that ends on the null-route set fails, a sticky empty-set flag raises the interrupt,
and `STATUS` bit 8 reads 1 (see the interface notes for the register map of each revision). B0 is a new layout of
A1's function at 1.2 GHz in A0's outline, with A0's pins and pin order, so that its abstract is the same file as
A0's. Its SRAM clocks are gated, which keeps the static drop within 3% at the faster clock (runs r18 and r21). C0
is a new layout of A1's function (B0's RTL) at A0's clocks in a die of 43,231 um2, 85% of A0's, with seven macro
columns in place of eight (plan, C0 section), A0's ports on A0's edges, and its own pin positions and abstract.
D0 is a new layout of A1's function with 256 nodes at each of levels 5 to 9 (one 256x256 each) and 8,192 leaves
(eight 256x64 banks), at A0's clocks in a die of 69,200 um2 with nine macro columns (plan, D0 section). Software
tells it apart by `STATUS.deep_tables`, and no SRAM of D0 is read or written while `scan_en` is high. D1 is a
metal-only stepping of D0, made from 35 of its spare cells as A1 was made from A0: `CTRL.default_fail` fails
lookups that end on set 1, where software keeps the default route, `CTRL.empty_irq_mask` keeps the empty-set flag
off the interrupt, and `STATUS.default_check` reads 1 (interface notes, Default route and interrupt mask in D1).
All six give SIGNOFF PASS with an empty pending list.

## Targets and results

Figures come from the sign-off runs recorded in runs/signoff.csv (A0: run r16 on the flow of commit ed2c874; A1:
run r17, made from that layout; B0: run r26 on commit a5da77b; C0: run r28 on the flow of commit 93cd6c2; D0: run r33
on the flow of commit 873ab47; D1: run r35, made from D0's r33 layout by the change of commit 88d67f8, with its drop off the origin from run r36) and from the
project's own checks on the same layouts, unless the row says otherwise. B0's targets are those of the
specification's 1.2 GHz grade; C0's and D0's are A0's but for the outline, and D1's are D0's.

| Target | A0 and A1 target | A0 | A1 | B0 target | B0 | C0 target | C0 | D0 target | D0 | D1 (D0's targets) | Source |
|---|---|---|---|---|---|---|---| --- | --- | --- |---|
| Lookup rate | 1,000 M/s | 1,000 M/s | 1,000 M/s | 1,200 M/s | 1,200 M/s | 1,000 M/s | 1,000 M/s | 1,000 M/s | 1,000 M/s | 1,000 M/s | bench, workload run |
| Latency, request to verdict | at most 38 cycles | 25 cycles | 25 cycles | at most 38 cycles | 25 cycles | at most 38 cycles | 25 cycles | at most 38 cycles | 25 cycles | 25 cycles | bench, every run |
| Setup at SS, both modes (estimate) | 0 ps slack | +86.3 ps | +86.3 ps | 0 ps slack at 0.833 ns | +49.3 ps | 0 ps slack | +68.4 ps | 0 ps slack | +90.0 ps | +90.0 ps | sign-off |
| Hold at FF, SS and TT, both modes (estimate) | 0 ps slack | +10.9 ps | +10.6 ps | 0 ps slack | +14.8 ps | 0 ps slack | +17.5 ps | 0 ps slack | +13.1 ps | +13.7 ps | sign-off |
| Hold buffers in the routed layout | | 1,251, 97.1 um2 | unchanged | | 3,162, 244.0 um2 | | 1,481, 116.5 um2 |  | 1,538, 120.0 um2 | unchanged | stage report |
| Clock insertion at SS with derate | at most 350 ps | 265 ps | 265 ps (tree frozen) | at most 350 ps | 288.5 ps | at most 350 ps | 271.9 ps | at most 350 ps | 310.1 ps | 310.2 ps (tree frozen) | clock-tree check |
| Clock skew | at most 80 ps | 17.4 ps over both clocks | unchanged | at most 80 ps | 21.7 ps | at most 80 ps | 24.4 ps | at most 80 ps | 29.5 ps | 29.6 ps | clock-tree check, sign-off frozen |
| Port registers from mean arrival | within 35 ps (plan) | 6.7 ps | unchanged | within 35 ps (plan) | 8.1 ps | within 35 ps (plan) | 7.0 ps | within 35 ps (plan) | 10.4 ps | 10.4 ps | clock-tree check |
| Clock nets above the leaves with the double-spacing rule | all | 82 of 82 | unchanged | all | 112 of 112 | all | 102 of 102 | all | 129 of 129 | 129 of 129 | clock-tree check |
| SLVT share | at most 32% of cells | 8.3% | 8.3% | at most 32% | 10.1% | at most 32% | 1.6% | at most 32% | 5.6% | 5.6% | final check |
| Utilization | 52% at the start | 51.9% placed, 52.2% routed | 52.2% | A0's core | 52.3% placed, 53.0% routed | what the outline gives, about 63% | 61.8% placed, 62.2% routed | 52% at the start | 52.0% placed, 52.2% routed | 52.2% | floorplan and final checks |
| Die area | 50,500 to 51,100 um2 | 51,074 um2 | 51,074 um2 | A0's outline, 50,500 to 51,100 um2 | 51,074 um2, outline, ports, pins and pin order as A0 | at most 43,400 um2, about 1.4:1 | 43,231 um2, 244.08 x 177.12 um, ports as A0 | 68,800 to 69,600 um2 round the fixed outline, about 1.4:1 | 69,200 um2, 311.04 x 222.48 um, ports as A0 | 69,200 um2, D0's outline, ports, pins and pin order | sign-off goals and frozen, floorplan check |
| Abstract (LEF) | | | same file as A0's | same pins as A0 | same file as A0's | its own | its own, checked | its own | its own, checked | same file as D0's | make views |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7, no M1 wire | up to M7 | M2 to M7 | up to M7 | M2 to M7 | up to M7 | M2 to M7 | M2 to M7, no M1 wire | sign-off routing, layout XOR |
| Static IR drop per rail, four bump alignments | at most 3% | 2.74% worst | 2.74% worst | at most 3%, SRAM figures x1.2 | 2.13% worst | at most 3%, and off the alignments | 1.21% worst, 1.59% at four moves off them | at most 3%, and off the alignments | 2.64% worst, 2.85% at four moves off them | 2.64% worst, 2.85% at four moves off them | sign-off, alignment runs |
| Scan chains | at most 600 flops | 16 chains, at most 270 | same chains | at most 600 | 16 chains, 4,133 flops | at most 600 | 16 chains, 4,236 flops, at most 270 | at most 600 | 16 chains, 4,252 flops, at most 272 | same chains | scan shift simulation |
| Spare cells | at least 2% of cell area, 30 um cover | 2.32%, 26.5 um | 13 spares used | the same, on the routed layout | 2.20%, 26.2 um | the same, on the routed layout | 2.32%, 27.5 um | the same, on the routed layout | 2.29%, 28.6 um | 35 spares used, 58 clusters untouched | final check |
| Setup kept at the endpoints of a metal change | at least 300 ps | 509 ps (read data) | 394 ps after the change | (A1 function in the base) | not checked | (A1 function in the base) | not checked | (A1 function in the base) | not checked | 341 ps after the change (D1's D inputs) | final check, ECO report |
| Cells added, removed, resized, moved by the metal change | 0 | | 0, 0, 0, 0 | | | | |  |  | 0, 0, 0, 0 | sign-off frozen and goals |
| Power on the workload | (no limit) | 130 mW, 123 mW in the SRAMs | 130 mW | (no limit) | 98.9 mW | (no limit) | 82.3 mW, 76.0 mW in the SRAMs | (no limit) | 126.7 mW on its lookup traffic, 119.4 mW in the SRAMs | 126.7 mW on its lookup traffic | sign-off |
| Cells | about 48,000 (estimate) | 15,637 synthesized, 19,993 routed | 15,668 synthesized | | 16,920 synthesized, 24,762 routed | | 16,904 synthesized, 21,435 routed |  | 16,916 synthesized, 22,371 routed | 16,846 synthesized, 22,371 routed | sign-off, flow |

The setup and hold figures are estimates, since the SRAM macros have only a typical view, which timing takes at
every corner with a derate of 1.10 late and 0.90 early; the known weaknesses below give the margins with the macros
scaled to the kit's own corner spread. The IR and power figures are estimates too, since the macros' power is the
specification's figure plus that view's. The IR figures also assume that the chip's bumps land on 30 um pads over
the block, at one of four alignments that the integration notes give (Power). A0's four alignments were run in
r14, B0's in r26 (`make b0-ir-alignments`) and C0's, with four moves off them, on the r28 layout
(`make c0-ir-alignments`), D0's likewise on the r33 layout (`make d0-ir-alignments`), and D1's on the r35 layout (`make d1-ir-alignments`,
run r36). B0's and C0's power on
the workload is below A0's because they stop each SRAM's clock in idle cycles (r18, r21), so it depends more on how
deep the lookups reach. D0's power is averaged over its workload's lookup traffic, in which every lookup reads
the deep levels, and not over the whole run, most of which programs the tables (96.6 mW in r30). Sign-off's own
placement figure for C0 reads 67.5% utilization, because it counts the core as the rows' extent, which leaves out
the DP column.

## Status

Closed for A0, A1, B0, C0, D0 and D1. D1 gives SIGNOFF PASS with an empty pending list (run r35, recorded in
runs/signoff.csv), and again in run r36 with its two faults on the reset's clear of the new bits (31 passed, faults
4 of 4, record matched); `signoff run --release` passed for signoff/urpf_d1.toml on that layout (31 passed, record
matched). Its own checks pass on that layout: the equivalence of the routed netlist with the patched RTL from the
resets and its self-test (a set-1 flag without the mode term is found different, with the AXI write channel held
on a write of `CTRL`, in 61 to 68 s on four threads in r36), the drop at the other three alignments and four
moves off them (r36), the layout XOR against D0
(differences on V1 to V6 and M2 to M7 only) and its moved-cell case, the clock-tree check, the final check with
the spares used and left, scan shift and four-state reset simulation of the final netlist (with a read of `CTRL`
after the reset, whose self-test fails on a `default_fail` without reset), and D1's views, whose abstract equals
D0's. The D1 bench passes on D1, and each D1 run fails on D0 (`make bench-d1-on-d0`). D0 gives SIGNOFF PASS with an
empty pending list (run r33, recorded in
runs/signoff.csv), and its own checks pass on that layout: the floorplan check with D0's outline, aspect,
utilization and macro count (its wrong-outline case failing), the clock-tree check with the rule, the final check
with spares and utilization, scan shift and four-state reset simulation of the final netlist, the equivalence of
D0's RTL at A0's sizes with B0's and its self-test, the drop at the other three alignments and four moves off
them, and D0's views. `signoff run --release` passed for signoff/urpf_d0.toml on that layout (31 passed, record matched). C0 gives SIGNOFF PASS with an empty pending list (run r28, recorded in
runs/signoff.csv), and its own checks pass on that layout: the floorplan check with C0's outline, aspect and
utilization (and its wrong-outline case failing), the clock-tree check with the rule, the final check with
spares and utilization, scan shift and four-state reset simulation of the final netlist, the drop at the other
three alignments and at four moves off them, and C0's views. `signoff run --release` passed for
signoff/urpf_c0.toml on that layout (31 passed, record matched).

`make signoff` from an empty build folder on commit 8cdd996 (run r38, on a new machine) built A0, A1, B0, C0, D0
and D1 once each, gave SIGNOFF PASS for all six with their recorded figures matched, and passed every own check,
each bad case failing ("signoff: 0 steps failed", 188 minutes, with D1's equivalence self-test in 55 s); the
six final DEFs are byte for byte those of release 1.4. Later commits change no RTL, constraint or flow setting. On
that build A1's sign-off was run again with its frozen exception by name (commit 60f72f7: SIGNOFF PASS, 30
passed, record matched), and `make sram-spread` with its self-test, which `make signoff` now runs last, passed on
commit 0c4c7fa. Closed in detail:

- A0: specification, RTL (frozen at commit a85dd22), reference model and bench; the clock stage with its
  routing rule and layers (r13); the hold endpoints by class and the port groups' margins (r16); the worst setup
  endpoints by class at B0's clocks (r16); the spares measured on the routed layout; the write-bus fault that the
  bench's assertion catches; the IR drop at four bump alignments (r14).
- A1: specification, RTL patch (eco/a1.patch), the A1 bench runs (passing on A1 and failing on A0), mutants on
  the patched RTL, the metal change as make stages on A0's routed database, equivalence of the A1 layout with the
  patched RTL, the four-state reset simulation and scan shift of the A1 netlist, the A1 sign-off with its frozen
  table, the layout XOR (differences from V1 up only) and the hand-off views of both revisions (the abstracts
  are the same file).
- B0: the 1.2 GHz specification (plan, B0 section) and constraints; the drop of A0's layout at B0's clocks and
  where its current goes (r18); the released flow at the new clocks (r19); the RTL changes for the read and count
  stages and the SRAM clock gates (rtl_b0/, r20 to r25), with the locked bench passing unchanged and the RTL
  proved equal to A1's by the equivalence tool (`make b0-rtl-equiv`); the B0 sign-off with ports, pins, pin
  order and outline frozen to A0's routed layout (r26); the drop at all four alignments; the floorplan,
  clock-tree and final checks, reset simulation and scan shift of the final netlist; and B0's views, whose
  abstract is the same file as A0's.
- C0: the floorplan designed from the data flow (plan, C0 section, with the column table and its reasons, and
  design review rows C0-1 to C0-3); the drop of the first floorplan at the four alignments, from which the
  outline was fixed (r27); the channels judged at global route by the congestion map (`make congestion-map`,
  doc/images/c0_congestion.png of r28); global route's layer values fitted to sign-off's extraction of the first
  C0 layout (`make c0-layer-rc`), which lifted the scan-input hold from +9.3 to +24.4 ps at A0's repair margin
  (r28); the setup report by class and the hold report by class and port group (r28); three sign-off faults on
  the SRAM clock gates, each failing the bench. C0 needed no RTL change (its RTL is B0's) and no ECO stage, since
  no violation was left after routing.
- D0: the specification of the deep tables, `STATUS.deep_tables` and the SRAMs in shift (plan and interface, D0
  sections) before the RTL; D0's RTL (rtl_d0/, B0's with the sizes as parameters) proved equal to B0's at A0's
  sizes with `scan_en` low (`make d0-rtl-equiv`, whose self-test finds a leaf gate that misses reads); the
  reference model and bench with the table sizes as settings, running A0's, A1's, B0's and C0's runs unchanged,
  and D0's own random tables, limit cases, deep workload and shift run; three sign-off faults on D0's RTL, each
  failing the bench; the floorplan from the data flow with its tree and drop read first (r29 to r30), the
  outline fixed from them; the channels judged by the congestion map (doc/images/d0_congestion.png of r30);
  global route's values fitted to D0's extraction (`make d0-layer-rc`); the tree's skew bound and buffer distance
  (r29, r32, r33); the setup and hold reports by class and port group (r33), now on the open timer that sign-off
  uses; review rows D1 to D5. D0 needed no ECO stage, since no violation was left after routing.
- D1: the specification of the two control bits and the status bit, with the edge at which a new `default_fail`
  acts (interface notes, D1 section) before the patch; D0's layout read first for D1 (run r34: slack at every D
  input that D1 feeds, the spares within reach by clock, global route's usage over them); the RTL patch
  (eco/d1.patch); the model's D1 setting and six D1 bench runs, passing on D1 and failing on D0; mutants of the
  patched RTL; four sign-off faults on D1's RTL, each failing the bench (the clear of the new bits one edge late
  and one edge early added in r36); the metal change as make stages on D0's
  routed database with its change report (run r35: 35 spares of 13 clusters, gates per term, slew on every new net,
  setup and hold at each D input before and after); equivalence from reset and its self-test; the layout XOR; the
  D1 sign-off with its frozen table against D0's routed layout; review rows D6 to D9. The r33 record's global
  route overflow was found to be the figure before global route's last iteration, which ends with none (run r34),
  and the plan's D0 clock segments now give the signed-off tree's (r33) beside the first tree's (r30). Run r36 found
  why the equivalence self-test's time varied and gave it a shorter route, made the model take one reset edge for
  the new bits, and ran D1's drop at the other alignments and moves.

Open and known weaknesses:

- The SRAM macros have a typical view only (218 ps from clock to read data, 50 ps setup and hold), which the
  constraints derate by 1.10 late and 0.90 early at every corner, so setup and hold rest on it. The kit's flops
  run up to 1.666 times their typical clock to output at SS and down to 0.645 times at FF. With the macros scaled
  so and the 5% OCV on top (delays and setup checks 1.749 times typical at SS, delays 0.613 times at FF, hold
  checks at typical), `make sram-spread` (run r38) finds that the worst node read misses setup at SS by 47.2 ps
  in A0 and A1 (level 7), 38.8 ps in B0 (level 8, at 0.833 ns), 73.0 ps in C0 (level 6) and 5.9 ps in D0 and D1
  (level 2). These layouts meet setup only while an SRAM read at SS takes at most 334, 343, 308 and 375 ps as
  timed, 1.53, 1.57, 1.41 and 1.72 times the typical view. Paths into the macros keep +48.8, +22.5, +54.9 and
  +52.6 ps with the setup checks scaled alike. At FF the paths from the macros keep at least +104.7 ps, and the
  paths into them keep their signed-off margins. In scan shift every SRAM path keeps over 8.9 ns, and D0 and D1
  time none. Closure against a real SRAM's slow and fast views stays open.
- The sign-off frozen check counts a V1 cut with its M1 pad as M1, so the 32 nets that the A1 change rewired,
  and the 70 that D1's did, are listed under their exceptions with that reason, by name but for the changes' own
  new nets (`a1_*`, `d1_*`); the layout XOR, which finds the M1 mask unchanged, covers M1.
- D1's equivalence is proved from the two resets. From any power-up state the checker also proves D1 equal, but it
  gives no answer on the self-test's wrong RTL, whose difference shows only after a write and a lookup.
- D1's equivalence self-test holds the AXI write channel on a write of `CTRL` with `default_fail` set. With those
  inputs free the checker needed a 1,678-frame trace, which it finds only where it has a thread to spare for its
  random walk: 104 to 109 s on four threads, and no answer after 2,348 s on one thread or 2,489 s on one CPU
  (run r36). The held job takes 61 to 68 s on four threads and 330 s on one CPU, so a machine that gives the
  checker fewer CPUs still makes the self-test slower.
- The sign-off bench takes at most twelve runs, so D1's six runs enter it joined to A1's runs in four
  (`d1_a1_verdict_flag`, `d1_a1_reset_core`, `_ctrl`, `_both`); `make bench-d1` runs each separately.
- The model takes the edge at which the control reset takes effect from `irq` where `irq` was high before it, and
  otherwise from the pin's timing, since in simulation the synchronizer takes exactly two edges after a pin that
  falls between edges (the interface notes allow two or three). The edge at which the reset clears
  `CTRL.empty_irq_mask` cannot be seen at the ports, because `irq` stays low through the reset, so a copy that
  clears the mask late passes the bench; the equivalence check from the resets covers that edge in the layout (r36).
- No bench run changes a reset pin in the time step of a clock edge. If one did, the model's edges for that reset
  could be one control edge late for every check, not only for D1's bits; this is left as it is so that the runs
  without D1's setting stay unchanged, and the D1 reset runs fail if a control pin ever falls on an edge.
- The IR pass holds only at the four bump alignments. For A0 a move of a few um off them reads over 3% (r14);
  B0 reads at most 2.13% at the four and at most 2.58% at four moves off them (r26), and C0 at most 1.21% and
  1.59% (r28), but the whole range of phases was not run.
- B0's and C0's power and drop depend on the workload's use of the SRAMs, since their clocks are gated (r18).
- The sign-off fault on leaf bank 3's gate is caught only by the bench runs that read leaves 3072 to 4095
  (corners, axi and the reset runs), not by the workload.
- D0's and D1's drop leave 0.15 points at a move of 9 um in x off the alignments (2.85%, leaf bank 4, r33 and
  r36), and their power is taken over the lookup traffic of one workload whose lookups all reach the deep levels.
- The first clock edge after `scan_en` falls acts on the shifted state and can write an SRAM of D0, as a capture
  cycle can, so its tables must be loaded again after a scan test. The bench's shift run checks the tables after
  the shift, which holds in RTL and for the pattern that its shift leaves in the netlist.
- The D0 bench's shift run checks the SRAM enables only inside a fixed window of its own run, and the random tables
  number the deep nodes in order, so a node index cut to six bits is caught by the limit cases and the deep sweep
  rather than by the random tables.
- The D0 equivalence covers A0's sizes with `scan_en` low; D0 at its own sizes and in shift rests on the bench. A
  gate that misses only the update unit's writes got no answer from the equivalence tool.
- Global route leaves one unit of overflow on M3 in the A0 build with eight threads, which the detailed router
  resolves with no violation (r16).
- Sign-off's routing check holds the clock nets to the LEF's spacing rather than to their double-spacing rule
  (it says so in a note); the clock-tree check reports the rule on every net above the leaves.
- One mutant survives in every configuration (a level's valid register without reset), which no output can show
  under the specification's minimum reset length; in D0 and D1 it is level 8's.
- B0's worst setup class is the scan-enable tree (+50.9 ps), which timing repair builds as in A0.
- The SRAM gates' test enables are tied low in B0 and C0, so scan cannot control the macro clocks there, and their
  SRAM enables, driven by shifting flops, read and write the macros at random during shift. D0 takes them from
  `scan_en`.
- The earlier setup reports (C0's r28, B0's) ran on the layout tool's own timer, which read one OA332x1 arc 11.2 ps
  slower than sign-off's; the reports now run on the open timer and read as sign-off.

The block is hardened as one flat level, so sign-off times it whole and the project has no script of its own for
flat timing across a hierarchy.

## Building

The sign-off is the machine's `signoff` command (`signoff run signoff/urpf.toml`); only SIGNOFF PASS counts as
signed off. The flow needs the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions.

| Command | What it does |
|---|---|
| `make ci` | The landing checks, the project's test command: function in sign-off (lock, design, bench, coverage, mutants), the A1 patch and bench, B0's RTL with the A1 bench at 0.833 ns, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the reset simulation, then C0's bench at 1.0 ns and C0 through placement with its floorplan check and early sign-off, then D0's bench and mutants and D0 through placement with its floorplan check and early sign-off, then D1's bench and mutants, in 1,008 s from a clean clone of commit bc1dd84 in run r38 |
| `make bench` | Every bench run in Verilator, in the four-state simulator, and from a random start state |
| `make equiv-synth`, `make equiv-placed` | Equivalence of a netlist with the RTL |
| `make synth` ... `make gds` | The flow by stage, under `build/flow`, each stage restarting from the one that changed |
| `make signoff` | A clean rebuild of A0 to GDS, its sign-off run and own checks, then A1 made on it with its sign-off run and own checks, then B0, C0 and D0, each with its sign-off run and own checks, then D1 made on D0 with its sign-off run and own checks, then the SRAM spread estimate over all six |
| `make views` | The hand-off views of A0, A1, B0, C0, D0 and D1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) under `build/views`, `build/views-a1`, `build/views-b0`, `build/views-c0`, `build/views-d0` and `build/views-d1`, checked, the A1 and B0 abstracts compared with A0's and D1's with D0's |
| `make a1` ... `make a1-signoff` | The A1 RTL copy, its synthesis, the metal change, its GDS, and its checks |
| `make bench-a1`, `make bench-a1-on-a0` | The A1 bench runs on A1, and the same runs seen to fail on A0 |
| `make b0-rtl`, `make b0-synth` ... `make b0-gds` | B0's RTL (A1's with rtl_b0/ put in) and its flow by stage under `build/b0` |
| `make b0-signoff-run`, `make b0-rtl-equiv`, `make b0-ir-alignments` | B0's sign-off run, the equivalence of B0's RTL with A1's, and the drop at the three other bump alignments |
| `make c0-synth` ... `make c0-gds`, `make c0-signoff-run`, `make c0-ir-alignments` | C0's flow by stage under `build/c0` (B0's RTL, C0's column table and outline), its sign-off run, and the drop at the other three alignments and four moves off them |
| `make c0-layer-rc`, `make congestion-map`, `make c0-congestion-picture` | Global route's layer values fitted to extraction of a routed C0 layout (writes flow/layer_rc_c0.tcl), and global route's congestion by gcell and channel |
| `make d0-rtl`, `make d0-synth` ... `make d0-gds`, `make d0-signoff-run`, `make d0-ir-alignments`, `make d0-rtl-equiv` | D0's RTL (B0's with rtl_d0/ put in), its flow by stage under `build/d0`, its sign-off run, the drop at the other alignments and moves, and the equivalence of its RTL at A0's sizes with B0's |
| `make d0-layer-rc`, `make d0-congestion-picture`, `make d0-clock-tree-cts` | D0's fitted layer values (writes flow/layer_rc_d0.tcl), its congestion picture, and its tree read at the tree stage |
| `make d1-rtl`, `make d1` ... `make d1-signoff` | The D1 RTL copy (D0's with eco/d1.patch), its synthesis, the metal change on D0's routed database with its change report, its GDS, and its sign-off run |
| `make d1-readiness`, `make d0-clock-segments`, `make d0-overflow-trial` | D0's layout read for D1 (slack at the D inputs that D1 feeds, spares within reach, usage over them), the signed-off tree's segments, and D0's global route run again to show its overflow before and after the last iteration |
| `make bench-d1`, `make bench-d1-on-d0`, `make d1-equiv`, `make d1-xor`, `make d1-ir-alignments`, `make d1-views` | The D1 bench runs on D1 and seen to fail on D0, the equivalence of D1's layout with the patched RTL, the layout XOR against D0, the drop at D0's other alignments and moves on D1's layout, and D1's views |
| `make picture`, `make b0-picture`, `make c0-picture`, `make d0-picture` | The layout pictures in doc/images |
| `make setup-report`, `make b0-setup-report`, `make c0-setup-report`, `make d0-setup-report`, `make hold-report`, `make b0-hold-report`, `make c0-hold-report`, `make d0-hold-report` | The worst setup endpoints by class (projected from A0's layout to B0's clocks, or on B0's or C0's layout), and the worst hold endpoints by class and port group |
| `make floorplan-check`, `make clock-tree-check`, `make final-check`, `make reset-sim`, `make scan-shift` | The project's own checks of what sign-off does not measure, each with a bad case that must fail |
| `make sram-spread`, `make sram-spread-selftest` | Each final layout's worst setup at SS and hold at FF with the SRAM macros scaled to the kit's own corner spread, beside sign-off's figures on their typical view, after the six sign-off runs; the self-test times A0 with B0's constraints and must fail the comparison |

`build/` may be a link to a cache folder; a clean clone makes a plain one. A stage is redone when its sources'
content changes, not their dates, so a new checkout reuses such a folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking, the B0 grade, the C0 and D0
  derivatives and D0's metal stepping D1
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): views, revisions and grades, pins, clocks, port timing and power for
  the chip
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [runs/](runs/): the run table and a record of each run that decided something
