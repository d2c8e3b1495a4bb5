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

The layout met B0's clocks where r16's projection missed by 81 ps, because synthesis and repair now worked at
0.833 ns. The margin was small, and its causes were the shared counters in the read stage and the adder chain of
the count stage. r20 changes both.

Not checked
-----------

* This layout was not run through sign-off, and its database was overwritten by r21's.
