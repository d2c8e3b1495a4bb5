B0 sign-off
===========

``make b0-gds`` built B0 with the RTL and settings of r24 (four threads) and gave the same layout, cell for cell.
``signoff run signoff/urpf_b0.toml --record`` then gave SIGNOFF PASS with the pending list empty, and wrote B0's
rows of runs/signoff.csv::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_lookup_mps=1200.5 bench_latency_cycles=25 synth_cells=16920 die_area_um2=51074 ...
      power_mw=98.915 period_ns=0.833 setup_slack_ns=0.04928 hold_slack_ns=0.014846
    SIGNOFF PASS urpf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table holds ports, pins, pin order and outline to A0's final DEF (0 changes each).

=========================  =========  =========  =========  ===========
Stage (flow's report)      clk_core   clk_ctrl   hold       cells
=========================  =========  =========  =========  ===========
placement (ideal clock)    +2.1 ps    +31.7 ps   +1.5 ps    20,666
clock tree                 +22.9 ps   +14.1 ps   +25.0 ps   24,520
global route               +35.0 ps   +45.4 ps   +24.8 ps   24,762
routed                     +44.4 ps   +53.7 ps   +11.2 ps   24,762
sign-off                   +49.3 ps (both clocks) +14.8 ps
=========================  =========  =========  =========  ===========

Global route ended with no overflow; its incremental passes after repair rerouted what they left, and the
detailed router left no marker.

Worst setup endpoints
---------------------

``make b0-setup-report`` with sign-off's SS parasitics, worst of each class (the flow's timer reads up to a few ps
worse than sign-off's):

==============================  ==========  ===============================================================
Class                           Slack (ps)  Path
==============================  ==========  ===============================================================
scan-enable tree                +50.9       ``scan_en`` to the test enable of ``u_regs.u_set_gate``, 10 buffers
clk_core register to register   +55.6       ``u_level4.count_base[2]`` to ``u_level5.read_result[11]``, 7 full adders
SRAM input                      +59.9       ``u_level9.count_partial[26]`` to ``u_leaf.u_bank2`` ``ce_in``
port (scan)                     +74.2       ``spare_15_flop`` to ``scan_out[15]``
SRAM output                     +91.5       level 8's node SRAM to ``u_level8.count_partial[20]``
port (verdict)                  +105.0      ``u_verdict.out_valid`` to ``vrd_pass``
crossing                        +125.8      ``u_regs.leaf_base_q[3]`` to ``u_update.cmd_done``
port (lookup)                   +185.9      ``lkup_family`` to ``u_ingress.ingress_key[95]``
port (AXI4-Lite)                +386.4      ``s_axi_wvalid`` to ``u_regs.write_strobe_q[1]``
port (irq)                      +510.1      ``u_rst_ctrl.stage2`` to ``irq``
clk_ctrl register to register   +723.1      ``u_regs.core_rst_q`` to ``u_axi.rdata_q[1]``
write bus                       +868.6      ``u_update.wr_data_q[97]`` to level 1's node SRAM ``wd_in[97]``
==============================  ==========  ===============================================================

The 20 worst endpoints:

====  ==========  =============================  ==========================  =============================================  ======  =============================================================================================
Rank  Slack (ps)  Class                          Startpoint                  Endpoint                                       Stages  Cells on the path
====  ==========  =============================  ==========================  =============================================  ======  =============================================================================================
1     50.9        scan-enable tree               scan_en                     u_regs.u_set_gate.u_cell/SE                    10      INVx8 x6, BUFx6f x2, INVx6 x2
2     53.2        scan-enable tree               scan_en                     u_regs.g_leaf_group[4].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
3     53.5        scan-enable tree               scan_en                     u_regs.g_leaf_group[5].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
4     53.7        scan-enable tree               scan_en                     u_regs.g_leaf_group[6].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
5     54.2        scan-enable tree               scan_en                     u_regs.u_dp_gate.u_cell/SE                     11      INVx8 x6, BUFx6f x3, INVx6 x2
6     55.6        clk_core register to register  u_level4.count_base[2]      u_level5.read_result[11]/D                     13      FAx1 x7, OR2x2 x2, INVx1 x1, OR3x1 x1, NOR2x1 x1, XNOR2x1 x1
7     56.2        scan-enable tree               scan_en                     u_regs.g_leaf_group[7].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
8     56.2        scan-enable tree               scan_en                     u_regs.g_leaf_group[0].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
9     56.3        scan-enable tree               scan_en                     u_regs.g_leaf_group[1].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
10    56.5        scan-enable tree               scan_en                     u_regs.g_leaf_group[3].u_gate.u_cell/SE        10      INVx8 x6, BUFx6f x2, INVx6 x2
11    56.8        scan-enable tree               scan_en                     u_regs.u_node_gate.u_cell/SE                   10      INVx8 x6, INVx6 x2, BUFx6f x1, BUFx3 x1
12    58.7        scan-enable tree               scan_en                     u_counters.g_counter[0].u_high_gate.u_cell/SE  14      INVx8 x6, INVx6 x3, BUFx6f x1, BUFx12f x1, INVx4 x1, INVx2 x1, INVx1 x1
13    59.4        scan-enable tree               scan_en                     spare_15_flop/SE                               12      INVx4 x4, BUFx6f x2, INVx3 x2, INVx1 x2, BUFx2 x1, BUFx3 x1
14    59.8        scan-enable tree               scan_en                     u_counters.g_counter[4].u_high_gate.u_cell/SE  12      INVx8 x6, INVx6 x3, BUFx6f x1, BUFx12f x1, INVx4 x1
15    59.9        SRAM input                     u_level9.count_partial[26]  u_leaf.u_bank2 SRAM/ce_in                      16      FAx1 x6, INVx1 x3, AND2x2 x1, OA21x2 x1, OR3x2 x1, NOR2x1 x1, XNOR2x2 x1, AO21x2 x1, BUFx3 x1
16    61.0        SRAM input                     u_level4.count_base[2]      u_level5 node SRAM/addr_in[4]                  9       FAx1 x5, INVx1 x2, OR2x2 x1, AO32x1 x1
17    61.1        scan-enable tree               scan_en                     u_regs.set_slots_q[35]/SE                      13      INVx8 x6, INVx6 x3, BUFx3 x2, BUFx6f x1, INVx1 x1
18    61.1        scan-enable tree               scan_en                     u_regs.set_slots_q[37]/SE                      13      INVx8 x6, INVx6 x3, BUFx3 x2, BUFx6f x1, INVx1 x1
19    61.2        scan-enable tree               scan_en                     u_regs.set_slots_q[36]/SE                      13      INVx8 x6, INVx6 x3, BUFx3 x2, BUFx6f x1, INVx1 x1
20    61.2        scan-enable tree               scan_en                     u_regs.set_slots_q[34]/SE                      13      INVx8 x6, INVx6 x3, BUFx3 x2, BUFx6f x1, INVx1 x1
====  ==========  =============================  ==========================  =============================================  ======  =============================================================================================

None of the 12 paths in sign-off's setup report at SS passes a hold buffer, where A0's worst path had one of
65 ps (``hold5186``) just ahead of ``ce_in``; with the bank gates on their stage's access, that ``ce_in`` path keeps
+59.9 ps. Against r16's projection to B0 the SRAM output class gained 166 ps, the SRAM input class 141 ps and the
register-to-register class 73 ps.

Worst hold endpoints
--------------------

``make b0-hold-report`` at FF with sign-off's FF parasitics, functional mode (shift mode reads the same):

====================  ==========  ==================================================================
Class or port group   Slack (ps)  Worst endpoint (startpoint)
====================  ==========  ==================================================================
AXI write inputs      16.7        ``u_regs.write_leaf_q[4]/D`` (``s_axi_awaddr[4]``)
scan inputs           17.3        ``spare_50_flop/SI`` (``scan_in[0]``)
scan chain            20.3        ``u_level4.count_tag[9]/SI``
register to register  22.2        ``u_set.read_iif[5]/D``
AXI read inputs       22.2        ``u_regs.read_leaf_q[28]/D`` (``s_axi_araddr[3]``)
SRAM pin              23.5        ``u_leaf.u_bank3`` ``ce_in``
lookup inputs         25.9        ``u_ingress.ingress_tag[9]/D`` (``lkup_tag[9]``)
====================  ==========  ==================================================================

Sign-off's worst hold, +14.8 ps, is the scan-input path above (``scan_in[0]`` to ``spare_50_flop/SI``, behind two
hold buffers). The two timers take the input delay from the mean arrival at different reference pins, which
moves port paths by a few ps.

Own checks
----------

* Floorplan: utilization 52.3% placed, 20 macros in A0's columns, 4,133 scan flops on 16 chains of at most 600,
  71 spare clusters, every core point within 26.2 um of one. Its bad case fails.
* Clock tree, finished layout: insertion 288.5 ps at SS (the deepest sink is a level's SRAM behind its gate),
  skew 21.7 ps over both clocks, port registers within 8.1 ps of the mean, every one of the 112 nets above the
  leaves with the double-spacing rule. Both bad cases fail.
* Final: SLVT 10.1% of 24,762 cells, utilization 53.0%, spares 2.20% of cell area in 71 clusters of A0's contents
  with no spare in use, every core point within 26.2 um. The setup kept for the A1 change is not checked, since B0
  holds A1's function. The bad case fails on SLVT and spares.
* Four-state reset simulation of B0's RTL and final netlist, and scan shift of all 16 chains of the final
  netlist: pass.
* Drop at the other three alignments (``make b0-ir-alignments``), each a power and ir run of its own:

==============  ========  ========  =========================================
Alignment (um)  VDD       VSS       Worst point of the weaker rail
==============  ========  ========  =========================================
(0, 0)          0.82%     2.13%     ``u_set.u_bank1`` (sign-off run)
(50, 0)         2.05%     0.74%     ``u_leaf.u_bank2``
(0, 50)         0.72%     2.02%     ``u_set.u_bank0``
(50, 50)        2.13%     0.76%     ``u_set.u_bank1``
==============  ========  ========  =========================================

The same target checks that B0's grid gives A0's feed points at the origin, byte for byte.

After the whole sign-off below, four moves off the alignments that failed or came close on A0 (r14) were run on
B0 the same way, each with a feed file from ``make bumps`` and a power and ir run of its own
(``signoff run signoff/urpf_b0.toml --only power,ir -D bumps=... --out build/b0/ir-off-...``). All pass:

==============  ========  ========  ============
Array offset    VDD       VSS       A0 (r14)
==============  ========  ========  ============
(47, -3)        2.25%     0.76%     3.00% (fails)
(-3, 47)        0.74%     2.18%     2.92%
(-9, 0)         0.91%     2.49%     3.21% (fails)
(0, 20)         0.76%     2.58%     3.44% (fails)
==============  ========  ========  ============

Whole sign-off from an empty build folder
-----------------------------------------

The first ``make signoff`` covering all three layouts, on commit 79998b3, ended with "signoff: 0 steps failed", but
its log shows B0's folder rebuilt with A0's RTL and settings by the sub-makes of the floorplan, clock-tree and hold
checks and of the feed points, and A0's folder rebuilt twice more. Make's source stamps were brought up to date
whenever make read its files, with the settings of that call, and several B0 targets passed only part of B0's
settings to their sub-makes. So the floorplan and clock-tree checks and the hold and setup reports of that run
looked at a wrong layout, and the run does not count. Its three sign-off runs matched their records. Commit ca7b682
brings a stamp up to date only when its stage is needed and gives every B0 sub-make B0's whole settings.

``make signoff`` on commit ca7b682 then built A0, A1 and B0 once each, from an empty folder, and ran the three
sign-off runs and every own check. B0 came out as above (24,762 cells, +44.4 ps and +11.2 ps in the flow's
report, the same own-check figures), and each sign-off run matched its rows of runs/signoff.csv::

    SIGNOFF PASS urpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS urpf_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    b0-rtl-equiv: the top and 37 slices of the SRAM wrappers are equivalent to A1
    b0-rtl-equiv-selftest: the gate enabled by we was found in 3 s, as expected
    b0-rtl-equiv-selftest: the access pin that misses ce was found in 53 s, as expected
    b0-views: the B0 abstract equals A0's
    signoff: 0 steps failed

``signoff run signoff/urpf_b0.toml --release`` passed on the r26 layout (30 passed, the record matched).

Not checked
-----------

* Power and drop depend on the workload's use of the SRAMs (r18).
* Only the four alignments and the four moves above were run, not the whole range of phases.
* The scan-enable tree is now the worst setup class. It is built by timing repair, as in A0, and was not changed.
