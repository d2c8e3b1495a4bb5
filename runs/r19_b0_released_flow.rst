The released flow at the 1.2 GHz grade
======================================

B0's first layout ran A0's flow unchanged on the A1 RTL, with B0's constraints (flow/config_b0.mk,
constraints/b0/func.sdc) and A0's core of 261.36 x 187.92 um given as ``CORE_SIZE``. Synthesis now targets 0.833 ns,
so the netlist is not A0's: 16,193 cells against A0's 15,637.

=======================  ===========  ===========  ==========  ==========
Stage (flow's report)    clk_core     clk_ctrl     hold at FF  cells
=======================  ===========  ===========  ==========  ==========
placement (ideal clock)  +43.4 ps     +40.5 ps     +1.5 ps     19,624
clock tree               +28.3 ps     +20.8 ps     +20.0 ps    21,167
global route             +7.8 ps      +20.7 ps     +19.4 ps    21,395
routed                   +10.4 ps     +22.5 ps     +8.3 ps     21,395
=======================  ===========  ===========  ==========  ==========

Global route left 13 units of overflow after its incremental passes, and the detailed router none and no marker.
The SLVT share was 9.5%.

Paths at placement
------------------

The worst paths at placement were the read stage of each level, as in r16's projection. The worst ran from
level 5's node SRAM (240 ps clock to output) through the child select (AO33, OR5, OR4, NOR2, AND2) to a buffer
driving 36 loads, and only then through the counters (two full adders and the carry logic) to
``count_partial[10]``. Synthesis had shared one set of counters between the child and the leaf vectors, so the
select that the RTL meant to come after the counts came before them.

Paths when routed
-----------------

``make b0-setup-report`` with the flow's extracted parasitics, worst of each class:

==============================  ==========  =====================================================================
Class                           Slack (ps)  Path
==============================  ==========  =====================================================================
SRAM output                     +10.4       level 2's node SRAM to ``u_level2.count_partial[10]``, 13 stages
SRAM input                      +17.8       ``u_level9.count_partial[14]`` to ``u_leaf.u_bank2`` ``ce_in``, 16 stages
clk_core register to register   +28.1       ``u_level7.count_base[2]`` to ``u_level8.read_result[10]``, 7 full adders
scan-enable tree                +14.9       ``scan_en`` to ``u_regs`` group register enables, 14 buffers and inverters
port (scan)                     +51.2       a leaf-group register to ``scan_out[11]``
port (verdict)                  +88.4       ``u_verdict.out_valid`` to ``vrd_pass``
crossing                        +116.8      ``u_regs.leaf_base_q[0]`` to ``u_update.cmd_done``
write bus                       +839.7
==============================  ==========  =====================================================================


The 20 worst endpoints, from the same report:

====  ==========  ================  =============================  ============================================  ======  ==============================================================================================
Rank  Slack (ps)  Class             Startpoint                     Endpoint                                      Stages  Cells on the path
====  ==========  ================  =============================  ============================================  ======  ==============================================================================================
1     10.4        SRAM output       u_level2 node SRAM/rd_out[2]   u_level2.count_partial[10]/D                  13      FAx1 x3, INVx1 x2, AND4x1 x2, OA33x2 x1, AND2x2 x1, INVx4 x1, AO33x2 x1, NAND2x1 x1, AO32x1 x1
2     10.7        SRAM output       u_level7 node SRAM/rd_out[6]   u_level7.count_partial[25]/D                  11      AO33x2 x2, OR4x1 x2, FAx1 x2, INVx1 x1, AND2x2 x1, BUFx6f x1, AO21x1 x1, XOR2x2 x1
3     13.4        SRAM output       u_level2 node SRAM/rd_out[2]   u_level2.count_partial[9]/D                   13      FAx1 x3, INVx1 x2, AND4x1 x2, OA33x2 x1, AND2x2 x1, INVx4 x1, AO33x2 x1, NAND2x1 x1, OA21x2 x1
4     13.5        SRAM output       u_level4 node SRAM/rd_out[12]  u_level4.count_partial[19]/D                  14      INVx1 x3, FAx1 x3, AND4x1 x2, OA33x2 x1, AND2x4 x1, INVx3 x1, AO33x2 x1, NOR2x1 x1, AND2x2 x1
5     14.9        scan-enable tree  scan_en                        u_regs.g_leaf_group[0].group_leaves_q[77]/SE  14      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, BUFx6f x1, BUFx3 x1
6     15.2        SRAM output       u_level6 node SRAM/rd_out[7]   u_level6.count_partial[25]/D                  13      FAx1 x3, AO33x2 x2, INVx1 x2, OR4x1 x1, OR5x1 x1, OR2x6 x1, BUFx6f x1, AND2x2 x1, OA21x2 x1
7     15.3        scan-enable tree  scan_en                        u_regs.g_leaf_group[0].group_leaves_q[63]/SE  14      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, BUFx6f x1, BUFx3 x1
8     15.5        scan-enable tree  scan_en                        u_regs.g_leaf_group[0].group_leaves_q[51]/SE  14      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, BUFx6f x1, BUFx3 x1
9     15.7        scan-enable tree  scan_en                        u_regs.g_leaf_group[0].group_leaves_q[78]/SE  14      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, BUFx6f x1, BUFx3 x1
10    15.7        scan-enable tree  scan_en                        u_regs.g_leaf_group[0].group_leaves_q[75]/SE  14      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, BUFx6f x1, BUFx3 x1
11    16.0        SRAM output       u_level2 node SRAM/rd_out[2]   u_level2.count_partial[2]/D                   13      FAx1 x3, INVx1 x2, AND4x1 x2, OA33x2 x1, AND2x2 x1, INVx3 x1, AO33x2 x1, NAND2x1 x1, AO32x1 x1
12    17.1        SRAM output       u_level7 node SRAM/rd_out[6]   u_level7.count_partial[26]/D                  12      OR4x1 x3, AO33x2 x2, INVx1 x1, AND2x2 x1, BUFx6f x1, FAx1 x1, XOR2x2 x1, NAND2x1 x1, AO32x1 x1
13    17.1        scan-enable tree  scan_en                        u_axi.arready_q/SE                            15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
14    17.2        scan-enable tree  scan_en                        u_axi.read_step_q/SE                          15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
15    17.2        scan-enable tree  scan_en                        u_regs.read_leaf_q[1]/SE                      15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
16    17.3        scan-enable tree  scan_en                        u_regs.read_leaf_q[16]/SE                     15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
17    17.5        scan-enable tree  scan_en                        u_regs.read_leaf_q[0]/SE                      15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
18    17.7        scan-enable tree  scan_en                        u_regs.read_leaf_q[12]/SE                     15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
19    17.8        scan-enable tree  scan_en                        u_regs.read_leaf_q[11]/SE                     15      INVx6 x8, INVx8 x2, BUFx2 x1, BUFx12f x1, INVx5 x1, INVx2 x1, BUFx3 x1
20    17.8        SRAM input        u_level9.count_partial[14]     u_leaf.u_bank2 SRAM/ce_in                     16      FAx1 x7, INVx1 x3, OR2x2 x1, AND3x1 x1, INVx2 x1, AO332x1 x1, AO32x1 x1, BUFx2 x1
====  ==========  ================  =============================  ============================================  ======  ==============================================================================================

The layout met B0's clocks where r16's projection missed by 81 ps, because synthesis and repair now worked at
0.833 ns. The margin was small, and its causes were the shared counters in the read stage and the adder chain of
the count stage. r20 changes both.

Not checked
-----------

* This layout was not run through sign-off, and its database was overwritten by r21's.
