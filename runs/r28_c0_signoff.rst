C0 with global route's values fitted to extraction
==================================================

r28 is C0 rebuilt with ``flow/layer_rc_c0.tcl`` in place of the platform's values (``FLOW_LAYER_RC``), on r27's
floorplan. The flow reads the file in every stage, not only at global route, so placement and the tree came out
a little different from r27's too (19,730 cells placed against 19,596, +95.7 ps at placement against +85.4), and
the file is now a source of the floorplan stage, so that a change to it rebuilds C0 from there. The hold repair
margin stays at A0's 20 ps.

Global route
------------

Hold repair at global route now sees the scan-input wires at about their extracted delay and added 323 hold
buffers in place of r27's 301 (after 1,158 at the tree, against 1,152). The router again ended with one gcell edge one track over, with free tracks beside it.
Channel C reads 12.3, 28.7, 23.7, 25.0, 22.4 and 28.2% on M2 to M7, with 209, 153 and 244 gcells over 90% on M3,
M4 and M7 and none over 100%; every other channel stays under 18%. The map of this run is
``doc/images/c0_congestion.png``. The detailed router finished with no violation.

Hold at its cause
-----------------

=====================================  ===============  ===============
Sign-off hold at FF                    r27              r28
=====================================  ===============  ===============
worst endpoint                         9.3 ps           17.5 ps
``scan_in`` ports                      9.3 ps           24.4 ps
hold buffers in the final layout       1,453            1,481
hold buffer area                       114.8 um2        116.5 um2
=====================================  ===============  ===============

A0 has 1,251 hold buffers (97.1 um2) and B0, at a margin of 25 ps, 3,162 (244.0 um2). The scan-head paths are
mended where they are, by the estimate of their own wires, for 28 buffers (1.7 um2) more than r27, where B0's
raised margin cost 1,662 cells; no margin is raised for every path. ``make c0-hold-report`` gives the worst by class and port group (func mode; shift mode
reads the same but for an SRAM write-data pin at 22.4 ps)::

    class                 worst_slack_ps  startpoint                        endpoint
    scan                  17.5            u_level9.read_iif[4]/QN           spare_17_flop/SI
    register to register  18.7            u_level3.key_pipe.read_key[6]/QN  u_level3.key_pipe.count_key[6]/D
    input port            22.3            lkup_mode[1]                      u_ingress.ingress_mode[1]/D
    SRAM pin              22.6            u_level9.count_base[11]/QN        u_leaf.u_bank3.u_macro/ce_in
    output port           59.1            u_verdict.out_tag[9]/QN           vrd_tag[9]

    group      worst_slack_ps  startpoint     endpoint
    lookup     22.3            lkup_mode[1]   u_ingress.ingress_mode[1]/D
    axi_write  24.4            s_axi_wvalid   u_regs.write_data_q[29]/D
    axi_read   26.0            s_axi_araddr[3] u_regs.read_leaf_q[29]/D
    scan       24.4            scan_in[4]     u_level4.count_partial[20]/SI

Setup
-----

``make c0-setup-report`` ranks the 20 worst setup endpoints at SS with sign-off's parasitics. Its worst (+56.6 ps)
read 12 ps below sign-off's +68.4 ps on the same path. This was first put down to clock reconvergence pessimism,
but the report credits it (16.7 ps on that path): the layout tool's own timer gave the path's last OA332x1 11.2 ps
more delay than sign-off's timer. The report now runs on the open timer and reads +68.4 ps (run r33's record).

====  ==========================  ===========  ======  ==============================================================
Rank  Class                       Slack (ps)   Stages  Path
====  ==========================  ===========  ======  ==============================================================
1     SRAM output                 56.6         9       level 6 node word to its count stage
2     clk_core register           69.0         16      counter 0 low word carry
3     clk_core register           72.6         15      level 7 count to level 8 read stage (7 FAx1)
6     clk_core register           83.3         14      level 8 count to level 9 read stage
9     SRAM output                 90.0         9       level 8 node word to its count stage
10    SRAM input                  92.3         12      level 7 count to level 8 address
12    SRAM input                  96.9         13      level 1 count to level 2 address
16    clk_core register           102.4        14      level 1 base to level 2 read stage
====  ==========================  ===========  ======  ==============================================================

Level 1's base word crosses column 3 (design review C0-2) and keeps 102.4 ps; level 4's address to level 5, the
long hand-over at the top, is not among the 20. The worst of the other classes: scan-enable tree 113.2 ps, lookup
port 157.5, verdict port 164.3, scan port 105.5, AXI 554.7, crossing 218.5. The scan-enable tree is the worst
``clk_ctrl`` endpoint, and the run table gives its 113.2 ps as that clock's slack.

Sign-off
--------

The whole sign-off run on this layout passed every check but ``record``, which had no row yet, and was run again
with ``--record`` once nothing else changed (runs/signoff.csv, urpf_c0). Its figures: setup +68.4 ps, hold
+17.5 ps, 82.3 mW, drop 1.17% (VSS at the origin), 21,435 cells placed, 16,904 synthesized, wire 238,111 um, DRC
clean, the three faults on the SRAM clock gates each failing the bench. Sign-off's placement figure counts the
core as the rows' extent (220.86 um wide, since no row lies beside the DP table) and reads 67.5% utilization; the
floorplan and final checks count the floorplan's core and read 61.8% and 62.2%.

No violation was left after routing, so no ECO stage was needed.

Whole sign-off from an empty build folder
-----------------------------------------

``make signoff`` on commit 38a041d rebuilt A0, A1, B0 and C0 from an empty build folder and ran each sign-off and
every own check, the bad cases included::

    SIGNOFF PASS urpf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS urpf_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urpf_c0: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: 0 steps failed

It took 79 minutes. Every record check matched, and C0's final DEF is byte for byte the one of this run. The
drop at the other alignments and the moves off them read as before: 1.09/0.78, 0.72/1.02 and 1.21/0.73% (VDD/VSS)
at 50 um in x, in y and in both, and 1.19/0.77, 0.73/1.12, 0.70/1.49 and 0.68/1.59% at (47, -3), (-3, 47), (-9, 0)
and (0, 20) um.
