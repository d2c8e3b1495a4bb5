B0 read and count stages, SRAM clock gates and hold margin
==========================================================

Runs r20 to r25 built B0 through routing with one change at a time, from the released flow of r19, each in a folder
of its own. r20, r24 and r25 ran at four threads, r21 to r23 at eight. Figures are the flow's own reports at SS
(setup) and FF (hold) on the routed layout, and ``make b0-setup-report`` with the flow's extracted parasitics.

=====  ======================================================  ========  ========  ========  ========  =======
Run    Change                                                  clk_core  clk_ctrl  hold      cells     SLVT
=====  ======================================================  ========  ========  ========  ========  =======
r19    released flow at 0.833 ns                               +10.4     +22.5     +8.3      21,395    9.5%
r20    counts kept apart, counts added as a tree               +48.3     +60.3     +9.3      21,838    5.5%
r21    r20, SRAM clocks gated by ``ce``, hold margin 30 ps     +18.8     +22.4     +18.6     25,702    6.2%
r22    r20, SRAM clocks gated by ``ce``                        +12.1     +31.1     +10.3     22,506    6.9%
r23    r22, leaf and set banks gated by their stage's access   +23.9     +51.9     +0.4      23,100    5.9%
r24    r23, hold margin 25 ps                                  +44.4     +53.7     +11.2     24,762    10.1%
r25    r23, hold margin 30 ps                                  +26.0     +12.5     +10.1     26,127    n/a
=====  ======================================================  ========  ========  ========  ========  =======

Setup and hold are slacks in ps. Every run had one unit of global-route overflow and no router marker.

Read and count stages (r20)
---------------------------

In r19 the read stage chose the child or the leaf vector before counting it, because synthesis shared one set of
counters between the two. The RTL now writes the pick as gates (``urpf_level`` in rtl_b0), which keeps both
counts apart with the child bit at their end. The count stage added eight nibbles and the base in one chain; it now
adds the nibbles in pairs, then the pairs, and the base last. The worst path moved from the read stage to the count
stage, and both clocks gained about 38 ps.

SRAM clock gates (r21, r22)
---------------------------

r18 found the SRAM views' clock pins drawing 64.5 mW of B0's 156 mW. Each SRAM wrapper of B0 (rtl_b0) puts the
project's clock gate ahead of the macro's clock pin. In r21 and r22 the gate was enabled by the macro's ``ce`` and
``ce_in`` was tied high, so that the macro sees an edge exactly when A1's macro would act. r21's sign-off run
(``signoff run signoff/urpf_b0.toml``) passed every check but power, ir and record, which stopped on the
configuration (the workload's plusargs, since mended, and no row yet in runs/signoff.csv); setup read +22.4 ps and
hold +21.3 ps. The same layout's power and drop, run on their own::

    signoff run signoff/urpf_b0.toml --only power,ir -j 2 --out build/b0/ir-r21
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=96.087

==========================  =============  =============
Origin alignment            r16 at B0      r21
==========================  =============  =============
Power on the workload       155.9 mW       96.1 mW
Drop on VDD                 1.26%          0.84%
Drop on VSS                 3.27%          1.92%
==========================  =============  =============

The gates cut 59.8 mW (38%) of the block's power, or 95 mA of supply current at 0.63 V, close to the 59.5 mW that
r18 foretold from the activity, and the drop on the weaker rail by 41%.

The gates cost setup on the four leaf banks. A bank's ``ce`` comes from bits 11:10 of level 9's sum, the last
bits of its carry chain, and in r22 that path ended at the gate's enable (+12.1 ps)::

    u_level9.count_base[0] (clock at 269.3 ps) ... u_leaf.u_bank2.u_clock_gate.u_cell/ENA  922.9
    u_leaf.u_bank2.u_clock_gate.u_cell/CLK (clock at 187.3 ps)                            1009.6
    library setup time                                                                    -74.1

The tree builder balances the SRAM's clock pin behind the gate with the registers, so the gate's own clock pin
is reached 82 ps before them, and the gate's setup is 74 ps where the macro's is 50 ps.

Early enable for the banks (r23)
--------------------------------

The 256x64 wrapper, which serves the leaf and the set banks, now takes a second enable for its clock gate: any
access to the bank's stage (``read | write`` in the leaf stage, a valid lookup with checking on, or a write, in the
set stage). These come from registers within two gates. ``ce_in`` keeps the exact bank enable, as in A1. The
other wrappers keep the gate on ``ce`` with ``ce_in`` high, since their ``ce`` comes from registers too. The leaf
banks now see a clock edge on every leaf read, not only on reads of their own bank.

The 20 worst endpoints of r22, where the leaf banks' gates lead:

====  ==========  =============================  =========================================  =======================================  ======  =============================================================================================
Rank  Slack (ps)  Class                          Startpoint                                 Endpoint                                 Stages  Cells on the path
====  ==========  =============================  =========================================  =======================================  ======  =============================================================================================
1     12.1        clk_core register to register  u_level9.count_base[0]                     u_leaf.u_bank2.u_clock_gate.u_cell/ENA   13      FAx1 x4, AND2x2 x2, AOI21x1 x2, INVx1 x1, OA21x2 x1, NAND2x1 x1, AO32x1 x1, OR2x2 x1
2     21.1        port scan                      u_regs.g_leaf_group[3].group_leaves_q[82]  scan_out[13]                             4       INVx2 x2, AND2x2 x1, BUFx2 x1
3     22.5        SRAM output                    u_level3 node SRAM/rd_out[44]              u_level3.count_partial[23]/D             7       FAx1 x3, AO32x1 x1, OR2x2 x1, OA33x2 x1, INVx2 x1
4     25.1        SRAM output                    u_level5 node SRAM/rd_out[35]              u_level5.count_partial[17]/D             9       FAx1 x3, INVx1 x2, NAND2x1 x1, NOR2x1 x1, AO221x1 x1, AO332x1 x1
5     26.9        scan-enable tree               scan_en                                    spare_6_flop/SE                          7       BUFx6f x2, BUFx4 x1, INVx6 x1, INVx1 x1, BUFx2 x1, BUFx3 x1
6     27.3        SRAM input                     u_level4.count_base[2]                     u_level5 node SRAM/addr_in[5]            12      FAx1 x6, INVx1 x3, OR2x2 x1, AO32x1 x1, BUFx2 x1
7     33.4        scan-enable tree               scan_en                                    spare_14_flop/SE                         7       BUFx6f x2, BUFx4 x1, INVx6 x1, INVx1 x1, BUFx2 x1, BUFx3 x1
8     33.7        clk_core register to register  u_counters.g_counter[3].low_q[6]           u_counters.g_counter[3].low_q[27]/D      12      OR4x1 x5, AND2x2 x3, INVx2 x1, AND5x1 x1, INVx1 x1, OA211x2 x1
9     34.6        scan-enable tree               scan_en                                    u_regs.g_leaf_group[1].u_gate.u_cell/SE  8       INVx6 x3, BUFx6f x2, INVx8 x2, INVx1 x1
10    34.8        scan-enable tree               scan_en                                    u_regs.g_leaf_group[4].u_gate.u_cell/SE  9       INVx6 x3, INVx8 x2, INVx2 x2, BUFx6f x1, INVx5 x1
11    34.9        scan-enable tree               scan_en                                    u_regs.g_leaf_group[5].u_gate.u_cell/SE  9       INVx6 x3, INVx8 x2, INVx2 x2, BUFx6f x1, INVx5 x1
12    35.0        clk_core register to register  u_counters.g_counter[0].low_q[7]           u_counters.g_counter[0].low_q[31]/D      13      OR4x1 x4, OR2x2 x2, INVx2 x1, AND3x1 x1, INVx1 x1, NOR2x1 x1, NAND2x1 x1, OR3x1 x1, XOR2x1 x1
13    35.7        SRAM output                    u_level5 node SRAM/rd_out[21]              u_level5.count_partial[11]/D             7       FAx1 x3, AO32x1 x1, OR2x2 x1, OA33x2 x1, INVx1 x1
14    35.9        SRAM output                    u_level4 node SRAM/rd_out[44]              u_level4.count_partial[22]/D             8       FAx1 x3, AO32x1 x2, BUFx2 x1, OR2x2 x1, XOR2x1 x1
15    37.4        scan-enable tree               scan_en                                    u_regs.u_set_gate.u_cell/SE              8       INVx6 x3, BUFx6f x2, INVx8 x2, INVx1 x1
16    37.5        SRAM output                    u_level3 node SRAM/rd_out[32]              u_level3.count_partial[17]/D             8       FAx1 x3, NAND2x1 x1, AND2x2 x1, INVx1 x1, OA211x2 x1, OA332x1 x1
17    37.5        scan-enable tree               scan_en                                    u_regs.u_node_gate.u_cell/SE             8       INVx6 x3, BUFx6f x2, INVx8 x2, INVx1 x1
18    37.7        scan-enable tree               scan_en                                    u_regs.g_leaf_group[3].u_gate.u_cell/SE  9       INVx6 x3, INVx8 x2, BUFx6f x1, INVx5 x1, INVx1 x1, INVx4 x1
19    37.7        SRAM output                    u_level9 node SRAM/rd_out[113]             u_level9.count_partial[26]/D             8       AO32x1 x2, FAx1 x2, INVx1 x2, NOR2x1 x1, AND3x1 x1
20    37.8        scan-enable tree               scan_en                                    u_regs.g_leaf_group[2].u_gate.u_cell/SE  9       INVx6 x3, INVx8 x2, BUFx6f x1, INVx5 x1, INVx1 x1, INVx4 x1
====  ==========  =============================  =========================================  =======================================  ======  =============================================================================================

and of r23, with the early enable:

====  ==========  =============================  ========================================  ==============================  ======  ================================================================================================
Rank  Slack (ps)  Class                          Startpoint                                Endpoint                        Stages  Cells on the path
====  ==========  =============================  ========================================  ==============================  ======  ================================================================================================
1     23.9        clk_core register to register  u_level8.count_partial[20]                u_level9.read_result[11]/D      14      FAx1 x7, NOR2x1 x2, INVx1 x2, OR2x2 x1, OR3x1 x1, XNOR2x2 x1
2     28.8        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank2 SRAM/ce_in       16      FAx1 x6, INVx1 x3, AND2x2 x1, OA21x2 x1, OR3x2 x1, NOR2x1 x1, XNOR2x2 x1, AO21x1 x1, BUFx3 x1
3     31.0        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank1 SRAM/ce_in       15      FAx1 x6, INVx1 x2, AND2x2 x1, OA21x2 x1, OR3x2 x1, NOR2x1 x1, AOI21x1 x1, AO32x2 x1, BUFx2 x1
4     33.3        SRAM input                     u_level4.count_base[0]                    u_level5 node SRAM/addr_in[4]   9       FAx1 x5, INVx1 x2, OR2x2 x1, AO32x1 x1
5     36.1        clk_core register to register  u_level8.count_partial[20]                u_level9.read_result[10]/D      14      FAx1 x7, NOR2x1 x2, INVx1 x2, OR2x2 x1, OR3x1 x1, AOI21x1 x1
6     36.1        clk_core register to register  u_level3.count_partial[14]                u_level4.read_result[11]/D      17      FAx1 x7, INVx2 x3, INVx1 x2, BUFx2 x1, OR2x2 x1, AND3x1 x1, OR3x1 x1, XOR2x1 x1
7     37.2        clk_core register to register  u_level5.count_partial[29]                u_level6.read_result[11]/D      13      FAx1 x7, NOR2x1 x2, INVx1 x2, OR4x1 x1, XNOR2x1 x1
8     37.4        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank3 SRAM/addr_in[6]  14      FAx1 x6, INVx1 x2, INVx2 x2, AND2x2 x1, OA21x2 x1, XOR2x2 x1, AO32x1 x1
9     37.9        clk_core register to register  u_level5.count_partial[29]                u_level6.read_result[9]/D       13      FAx1 x7, NOR2x1 x2, INVx1 x2, OR2x2 x1, XNOR2x2 x1
10    37.9        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank3 SRAM/ce_in       14      FAx1 x6, INVx1 x2, AND2x2 x1, OA21x2 x1, OR3x2 x1, NOR2x1 x1, AOI21x1 x1, AO32x2 x1
11    38.0        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank2 SRAM/addr_in[6]  14      FAx1 x6, INVx1 x2, INVx2 x2, AND2x2 x1, OA21x2 x1, XOR2x2 x1, AO32x1 x1
12    39.9        clk_core register to register  u_set.read_bank                           u_set.check_empty/D             13      INVx2 x4, INVx3 x3, OR4x1 x2, OR5x1 x2, AO32x1 x1, INVx1 x1
13    40.4        clk_core register to register  u_level3.count_partial[14]                u_level4.read_result[10]/D      17      FAx1 x7, INVx2 x3, INVx1 x2, BUFx2 x1, OR2x2 x1, AND3x1 x1, OR3x1 x1, AO32x1 x1
14    43.4        SRAM output                    u_level8 node SRAM/rd_out[52]             u_level8.count_base[11]/D       9       AO33x2 x1, AO331x1 x1, OR4x1 x1, OR5x1 x1, INVx1 x1, AND2x2 x1, BUFx6f x1, OA21x2 x1, AO332x1 x1
15    44.1        SRAM input                     u_level9.count_partial[1]                 u_leaf.u_bank1 SRAM/addr_in[6]  14      FAx1 x6, INVx1 x2, INVx2 x2, AND2x2 x1, OA21x2 x1, XOR2x2 x1, AO32x1 x1
16    44.3        clk_core register to register  u_level7.count_partial[8]                 u_level8.read_result[11]/D      14      FAx1 x5, INVx1 x3, MAJx2 x2, AND2x2 x1, OR4x1 x1, NOR2x1 x1, XNOR2x2 x1
17    45.3        port scan                      u_regs.g_leaf_group[7].group_leaves_q[8]  scan_out[11]                    4       BUFx3 x2, AND2x2 x1, BUFx2 x1
18    45.7        clk_core register to register  u_level4.count_base[0]                    u_level5.read_result[11]/D      13      FAx1 x7, OR2x2 x2, INVx1 x1, OR3x1 x1, NOR2x1 x1, XNOR2x1 x1
19    46.2        SRAM output                    u_level4 node SRAM/rd_out[44]             u_level4.count_partial[17]/D    8       OR4x1 x2, AO33x2 x1, AO331x1 x1, OR2x2 x1, BUFx6f x1, OA211x2 x1, OA332x1 x1
20    46.4        SRAM output                    u_level4 node SRAM/rd_out[44]             u_level4.count_partial[24]/D    8       OR4x1 x2, AO33x2 x1, AO331x1 x1, OR2x2 x1, BUFx6f x1, OA211x2 x1, OA332x1 x1
====  ==========  =============================  ========================================  ==============================  ======  ================================================================================================

r24 is the layout of r26, whose endpoints that record gives.

Hold margin (r24, r25)
----------------------

r23 left 0.4 ps of hold on ``spare_49_flop/SI``, driven from ``scan_in`` at the chain's head. Those wires read up to
20 ps less at extraction than in global route's estimate, as A0 found. A repair margin of 25 ps (r24) left
11.2 ps at the worst endpoint, and 30 ps (r25) left 10.1 ps with 1,365 more cells and less setup. B0 keeps 25 ps.

Not checked
-----------

* Runs r20, r22 to r25 were not run through sign-off. r21's sign-off is the only one before the final run.
* The SLVT share of r25 was not read. r24's layout is r26's, built again by make.
* The setup report by class was run on r21 and r22 to r24 only, and its 20 worst endpoints are kept here for r22
  and r23; r21's were overwritten with its folder.
