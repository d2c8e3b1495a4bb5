D0 sign-off
===========

r33 is D0 with its own layer values, the skew bound and a clock buffer at most every 100 um (commit 873ab47's
flow). A rebuild from the floorplan after a comment change gave a byte-identical final DEF.

Layout
------

Synthesis gave 16,916 cells and the final layout holds 22,371 (3,560 um2 with taps), 52.2% utilization, 5.6% SLVT.
Global route ended with no gcell edge over capacity (its last printed figure, 101 tracks on 101 edges, is the one
before its final iteration, as run r34 shows), and the detailed router finished with no violation. The final layout has 1,538 hold buffers (120.0 um2), against C0's 1,481 and A0's 1,251.
Spares take 2.29% of cell area in 71 clusters, and no core point lies more than 28.6 um from one. The 16 chains
hold 4,252 flops, at most 272 a chain.

Tree
----

=============================================  ================
Clock-tree check on the routed tree, SS         r33
=============================================  ================
insertion, clk_core / clk_ctrl                  308.9 / 310.1 ps
skew over both clocks                           29.5 ps
port registers from their clock's mean          10.4 ps
nets above the leaves with the rule             129 of 129
=============================================  ================

Sign-off
--------

The whole run passed every check but ``frozen`` and ``record``. The frozen table reads A0's routed DEF, which holds
the 64x256, so D0's configuration now lists that view too, and the frozen check passes on ports. With the view
listed, the design check wants it in design_d0.json's macros as well, since D0's RTL keeps the 64x256 wrapper for
A0's sizes. The run was then repeated with ``--record`` and gave SIGNOFF PASS, 30 checks passed (runs/signoff.csv,
urpf_d0). Its figures: setup +90.0 ps, hold +13.1 ps, power on the
workload's lookup traffic 126.7 mW (119.4 mW in the SRAMs), drop 2.64% (VDD at the origin), DRC clean, the three
D0 faults each failing the bench (workload run), mutants 30 of 30 and 19 of 20 in control logic, lines 100% and
branches 99.5%.

Power is averaged over the workload's traffic window (``[power] from_ns`` and ``to_ns``, from 229,970 to 249,970 ns),
in which the deep sweeps read every deep node above 63 and every leaf bank. Over the whole run, most of which
programs the tables, r30 read 96.6 mW. The window is the sustained lookup load, so the drop runs use it.

Drop at the other alignments and moves
--------------------------------------

=========================  ========  ========
Array moved by             VDD       VSS
=========================  ========  ========
nothing (sign-off)         2.64%     0.82%
50 um in x                 1.38%     2.20%
50 um in y                 2.21%     1.38%
50 um in x and y           0.78%     2.60%
47 um in x, -3 um in y     0.74%     2.31%
-3 um in x, 47 um in y     2.33%     0.76%
-9 um in x                 2.85%     0.78%
20 um in y                 2.32%     0.83%
=========================  ========  ========

Every point is within 3%. The worst is leaf bank 4 at the northeast corner, with 0.15 points left at the move of
9 um in x.

Setup and hold
--------------

``make d0-setup-report`` runs on the open timer that sign-off uses, and its worst path reads as sign-off's::

    class                          slack_ps  startpoint                    endpoint
    clk_core register to register  90.0      u_level8.count_partial[18]    u_level9.read_result[12]/D
    SRAM input                     90.1      u_level4.count_partial[14]    u_level5 node RAM addr_in[6]
    scan-enable tree               96.1      scan_en                       u_set.u_bank0.u_macro/ce_in
    port verdict                   124.8     u_rst_core.stage2             vrd_tag[3]
    SRAM output                    135.6     u_level2 node RAM rd_out[62]  u_level2.count_partial[25]/D
    port scan                      139.0     u_regs.leaf_base_q[10]        scan_out[15]
    crossing                       159.1     u_regs.leaf_base_q[3]         u_update.state_q[0]/D
    port lookup                    219.9     lkup_family                   u_ingress.ingress_key[95]/D

The level hand-overs at the columns' top (4 to 5, 8 to 9) are the worst classes, at +90 ps (design review D1).
The scan-enable tree now reaches every macro's enables and every SRAM gate's test pin and keeps +96.1 ps.
``make d0-hold-report`` (FF, sign-off's parasitics)::

    class                 worst_slack_ps  endpoint
    input port            12.2            u_ingress.ingress_key[121]/D (from lkup_addr[121])
    scan                  15.3            u_level2.count_partial[17]/SI
    register to register  20.8            u_set.check_tag[12]/D
    SRAM pin              30.4            u_set.u_bank0.u_macro/ce_in

    group      worst_slack_ps
    lookup     12.2
    axi_write  19.3
    axi_read   19.5
    scan       20.3

No violation was left after routing, so D0 needed no ECO stage.

Own checks
----------

The floorplan check (D0's die, aspect, utilization and 24 macros; the wrong-outline case fails), the clock-tree
check, the final check and its bad case, scan shift and the four-state reset simulation of the final netlist, the
RTL equivalence with B0's at A0's sizes and its self-test, and D0's views all passed on this layout.

The whole ``make signoff`` from an empty build folder on commit 6edf8b3 rebuilt D0 with the other four layouts.
Its D0 DEF is byte for byte r33's, and its D0 sign-off passed with the record matched (31 passed).
