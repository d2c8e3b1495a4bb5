A0 closure: whole sign-off on the layout with the clock rule
============================================================

``make signoff`` on the flow of commit ed2c874 (the clock stage of r13, the grid of r12) rebuilt A0 from an empty
build folder with eight threads and gave SIGNOFF PASS, 30 checks passing, the pending list empty. The record check
found every figure within 2% of r12's row. Every own check passed and each bad case failed.

::

    PASS  slack        36 of 36 items passed, 63 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  faults       1 of 1 items passed, 91 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=130.44 period_ns=1 setup_slack_ns=0.08628 hold_slack_ns=0.010931 ...
    SIGNOFF PASS urpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check now has one entry, the write-bus case of tests/cases. With it, the bench's assertion in the
update unit fails in every run (``urpf_update.v:285: Assertion failed``), which is the check that the two-cycle
write-bus paths of the functional constraints rest on.

=======================================  ===============  ================
Figure                                   r12              r16
=======================================  ===============  ================
setup at SS, sign-off                    +82.2 ps         +86.3 ps
hold at FF, sign-off                     +12.0 ps         +10.9 ps
clock insertion at SS, clock-tree check  265.0 ps         265.0 ps
skew over both clocks at SS              17.9 ps          17.4 ps
port registers from their mean           7.6 ps           6.7 ps
IR drop VDD / VSS                        1.05% / 2.74%    1.05% / 2.74%
SLVT share, final check                  7.9%             8.3%
spare clusters, routed layout            not measured     2.32%, 26.5 um
global-route overflow                    0                1 (M3)
router violations                        0                0
=======================================  ===============  ================

The global router left one unit of overflow on M3 in a tile at (147, 144) um, in the channel between columns 4
and 5, which the detailed router resolved with no violation. The r13 build with four threads had none. We did not
chase it, since the routing check and the deck are clean.

Spares on the routed layout
---------------------------

The final check now measures the spares on the routed database: 67 clusters of NAND2, NOR2, INV, AOI21, XOR2,
AO22, a scan flop and a tie cell, 2.32% of the cell area, every core point within 26.5 um of a cluster (the
farthest at (104, 130) um), every unused spare's inputs on its tie net, and every spare flop on a clock leaf and
on a chain. Its bad case, which also takes one spare input off its tie and one flop off its chain, fails on both.

Worst hold endpoints
--------------------

flow/report_hold.tcl with the FF view alone, sign-off's FF parasitics and the functional constraints (the shift
mode gives the same 20, and its worst SRAM pin reads 19.4 ps, on the write bus). It reads 10.4 ps at the
worst endpoint where sign-off reads 10.9 ps.

====  ==========  ====================  ==================================================================
Rank  Slack (ps)  Class                 Endpoint (startpoint)
====  ==========  ====================  ==================================================================
1     10.4        input port            spare_50_flop/SI (scan_in[9])
2     12.5        input port            spare_46_flop/SI (scan_in[1])
3     13.1        input port            spare_49_flop/SI (scan_in[0])
4     16.2        input port            u_regs.write_data_q[25]/D (s_axi_wdata[25])
5     16.7        input port            u_ingress.ingress_key[110]/D (lkup_addr[110])
6     16.9        scan                  u_level5.read_tag[11]/SI (u_level3.count_base[11])
7     17.1        input port            u_ingress.ingress_key[99]/D (lkup_addr[99])
8     17.1        input port            u_regs.write_leaf_q[11]/D (s_axi_awaddr[6])
9     17.2        input port            u_regs.write_leaf_q[36]/D (s_axi_awaddr[6])
10    17.3        input port            u_ingress.ingress_key[107]/D (lkup_addr[107])
11    17.3        input port            u_ingress.ingress_key[103]/D (lkup_addr[103])
12    17.4        scan                  u_level8.read_tag[0]/SI (u_level9.count_tag[12])
13    17.4        scan                  u_level5.read_valid/SI (u_level6.count_tag[5])
14    17.9        scan                  u_update.wr_data_q[128]/SI (u_level5.read_iif[0])
15    18.0        input port            u_ingress.ingress_key[95]/D (lkup_addr[95])
16    18.1        input port            u_ingress.ingress_iif[8]/D (lkup_iif[8])
17    18.1        scan                  u_regs.g_leaf_group[6].group_leaves_q[44]/SI (group_leaves_q[27])
18    18.1        input port            u_ingress.ingress_key[93]/D (lkup_addr[93])
19    18.1        scan                  u_level3.key_pipe.read_key[35]/SI (u_level4 count_key[6])
20    18.3        scan                  u_level2.key_pipe.read_key[6]/SI (u_level1 count_key[6])
====  ==========  ====================  ==================================================================

The worst of each class: input port 10.4 ps, scan chain 16.9 ps, register to register 18.7 ps (level 4 to level
5), SRAM pin 19.7 ps (u_dp's address), output port 59.2 ps. No SRAM pin or register-to-register path is among the
20. Every internal path keeps more than the +12 ps that A0 had at r12, and the port groups' margins are in the
integration notes (Port timing).

Not run here: the A1 stepping, which is made on this layout in r17.
