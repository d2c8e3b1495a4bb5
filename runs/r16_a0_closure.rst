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

Worst setup endpoints at the 1.2 GHz grade
------------------------------------------

``make setup-report`` (flow/report_setup.tcl) times the r16 layout at SS with sign-off's SS parasitics and A0's
constraints, sorts every endpoint into a class and takes each path's loss at B0's clocks off its slack: 167 ps on
a clk_core path, on irq and on a crossing, 100 ps on the lookup ports, 92 ps on the verdict and scan ports and on
the scan-enable tree, 184 ps on the AXI4-Lite ports, and 334 ps on a clk_ctrl path and on the two-cycle write bus.
The ranking is by that B0 slack. The same layout timed with B0's own constraints gives every one of the 14,791
endpoints the same B0 slack within 0.001 ps, and the worst A0 path reads +86.2 ps where sign-off reads +86.3 ps.
Stages count the cells between launch and capture, a full adder whose carry and sum both lie on the path once.

====  =======  =======  ===========  =============================  =============================  ======  ===================================================================================================================
Rank  B0 (ps)  A0 (ps)  Class        Startpoint                     Endpoint                       Stages  Cells on the path
====  =======  =======  ===========  =============================  =============================  ======  ===================================================================================================================
1     -80.8    86.2     SRAM input   u_level9.count_partial[18]     u_leaf.u_bank1 SRAM/ce_in      17      FAx1 x7, INVx1 x3, NAND2x1 x1, OR3x1 x1, OR2x2 x1, NOR2x1 x1, AO21x1 x1, AO32x2 x1, BUFx2 x1
2     -74.2    92.8     SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[10]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, AO32x1 x1
3     -71.1    95.9     SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[22]/D   12      AO33x2 x2, OR5x1 x2, FAx1 x2, OR4x1 x1, OR2x6 x1, INVx1 x1, NOR2x1 x1, AND2x2 x1, XOR2x2 x1
4     -70.4    96.6     SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[9]/D    13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, OA21x2 x1
5     -58.1    108.9    SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[14]/D   13      AO33x2 x2, OR5x1 x2, FAx1 x2, NOR2x1 x2, OR4x1 x1, OR2x6 x1, INVx1 x1, NAND2x1 x1, AOI21x1 x1
6     -55.0    112.0    SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[2]/D    15      AO33x2 x2, OR5x1 x2, FAx1 x2, INVx1 x2, AND2x2 x2, OR4x1 x1, OR2x6 x1, BUFx3 x1, NOR2x1 x1, OA21x2 x1
7     -49.8    117.2    SRAM input   u_level1.count_partial[18]     u_level2 node SRAM/addr_in[7]  14      FAx1 x7, INVx1 x2, AO32x1 x2, BUFx2 x2, OR2x2 x1
8     -47.0    120.0    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[11]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, NOR2x1 x1
9     -45.9    121.1    SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[21]/D   13      AO33x2 x2, OR5x1 x2, FAx1 x2, INVx1 x2, OR4x1 x1, OR2x6 x1, NOR2x1 x1, AND2x2 x1, OA21x2 x1
10    -45.1    121.9    SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[23]/D   12      AO33x2 x2, OR5x1 x2, FAx1 x2, AND2x2 x2, OR4x1 x1, OR2x6 x1, INVx1 x1, NOR2x1 x1
11    -44.8    122.2    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[22]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, BUFx6f x1, INVx1 x1, NAND2x1 x1, XNOR2x1 x1
12    -44.2    122.8    SRAM output  u_level8 node SRAM/rd_out[6]   u_level8.count_partial[25]/D   13      AO33x2 x2, FAx1 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, BUFx6f x1, INVx1 x1, NOR2x1 x1, NAND2x1 x1, OA21x2 x1
13    -43.1    123.9    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[14]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, AO32x1 x1
14    -42.7    124.3    SRAM input   u_level9.count_partial[24]     u_leaf.u_bank2 SRAM/ce_in      16      FAx1 x7, INVx1 x2, NAND2x1 x1, OR3x1 x1, OR2x2 x1, NOR2x1 x1, XOR2x2 x1, AO32x1 x1, BUFx2 x1
15    -42.5    124.5    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[21]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, BUFx6f x1, INVx1 x1, NAND2x1 x1, OA21x2 x1
16    -41.5    125.5    SRAM output  u_level5 node SRAM/rd_out[11]  u_level5.count_partial[2]/D    12      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x4 x1, INVx1 x1, NAND2x1 x1, AO32x1 x1
17    -40.3    126.7    SRAM output  u_level1 node SRAM/rd_out[55]  u_level1.count_partial[13]/D   12      AO33x2 x2, OR5x1 x2, FAx1 x2, OR4x1 x1, OR2x6 x1, INVx1 x1, NOR2x1 x1, NAND2x1 x1, OA21x2 x1
18    -39.3    127.7    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[2]/D    13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, AO32x1 x1
19    -39.0    128.0    SRAM output  u_level7 node SRAM/rd_out[1]   u_level7.count_partial[13]/D   13      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x2 x1, INVx6 x1, INVx1 x1, NAND2x1 x1, OA21x2 x1
20    -38.0    129.0    SRAM output  u_level5 node SRAM/rd_out[11]  u_level5.count_partial[1]/D    12      FAx1 x3, AO33x2 x2, AO331x1 x1, OR4x1 x1, OR5x1 x1, OR2x4 x1, INVx1 x1, NAND2x1 x1, OA21x2 x1
====  =======  =======  ===========  =============================  =============================  ======  ===================================================================================================================

The worst path of each class:

=============================  =======  =======  ========================================  ============================  ======
Class                          B0 (ps)  A0 (ps)  Startpoint                                Endpoint                      Stages
=============================  =======  =======  ========================================  ============================  ======
write bus                      918.9    1252.9   u_update.wr_data_q[2]                     u_dp.u_ram SRAM/wd_in[2]      6
scan-enable tree               50.4     142.4    scan_en                                   u_regs.u_dp_gate.u_cell/SE    6
port lookup                    130.1    230.1    u_rst_core.stage2                         lkup_ready                    5
port verdict                   129.0    221.0    u_rst_core.stage2                         vrd_tag[1]                    6
port AXI                       411.3    595.3    s_axi_rready                              u_axi.rdata_q[10]/D           8
port irq                       459.2    626.2    u_rst_ctrl.stage2                         irq                           5
port scan                      56.7     148.7    u_regs.g_leaf_group[6].group_leaves_q[6]  scan_out[13]                  4
port reset                     746.5    913.5    rst_core_n                                u_rst_core.stage1/D           2
SRAM output                    -74.2    92.8     u_level7 node SRAM/rd_out[1]              u_level7.count_partial[10]/D  13
SRAM input                     -80.8    86.2     u_level9.count_partial[18]                u_leaf.u_bank1 SRAM/ce_in     17
crossing                       14.7     181.7    u_regs.cmd_req_q                          u_update.position_q[5]/D      11
clk_core register to register  -17.0    150.0    u_level7.count_partial[14]                u_level8.read_result[11]/D    15
clk_ctrl register to register  721.6    1055.6   u_regs.read_set_if23_q                    u_axi.rdata_q[7]/D            12
=============================  =======  =======  ========================================  ============================  ======


Every path that misses at B0 starts or ends at a level's SRAM. The read stage runs from a node SRAM's output
(240 ps clock to output) through the 64-bit child select, whose result picks the vector that is counted, so the
select and the count lie in series. The count stage runs a ripple of full adders from ``count_partial`` to the next
level's address and enable pins, and the worst of them carries the 65 ps hold buffer ``hold5186`` just ahead of
``ce_in``. clk_ctrl's +141.8 ps in the flow's own report (+144.8 ps in sign-off's) is set by the scan-enable tree,
from ``scan_en`` to the test enable of ``u_regs.u_dp_gate``; the worst clk_ctrl register-to-register path keeps
+1,055.6 ps.

Not run here: the A1 stepping, which is made on this layout in r17.
