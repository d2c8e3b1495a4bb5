Clock routing rule and layers
=============================

The plan put the trunk on M6 and M7 under a double-spacing rule, but no flow script set either. The tree builder
gave its own rule to the levels it chose, and the global router took M4 to M7 for every clock net. In the r12
layout only 9 of the 82 clock nets above the leaf buffers carried a rule (the port nets, the five trunk nets and
two branch nets), and that rule takes 0.060 um on M6, under twice the layer's 0.032 um. The branches ran 20% of
clk_core's wire and 49% of clk_ctrl's below M6, and 45 of 494 wire segments of these nets had a neighbour closer
than twice the spacing.

Fix
---

The clock stage is now flow/clock_tree.tcl, run after the tree builder.

* The builder makes the tree from the same cells and distance as before, with no rule of its own.
* Both roots are set to BUFx12f after the build. Naming that cell as the builder's root cell gave another tree
  (170 buffers in place of 181) and cost 30 ps of setup at the tree stage.
* ``create_ndr`` makes one rule at twice each layer's spacing and at its own width. M6 and M7 allow no width
  between 0.032 and 0.16 um, so the width stays. ``assign_ndr`` gives it to every clock net from the ports through
  buffers and clock gates that reaches no register or SRAM clock pin, the clk_ctrl delay buffers' nets included.
* ``set_routing_layers -clock M6-M7`` limits those nets to M6 and M7 in the global router. The leaf nets, and the
  nets into clock gates, keep the signal layers.
* The clk_ctrl balance is unchanged. It again took six buffers.

The clock-tree check now reports the rule and the layers of each level and fails where a root, trunk or branch
net lacks a rule of twice the spacing. A test case takes the rule off one branch net, which the check must fail.
On the r13 layout, at SS::

    clk_core trunk    3 nets, rule CLOCK_UPPER on 3; 157 um of wire: M5 1%, M6 58%, M7 40%
    clk_core branch  43 nets, rule CLOCK_UPPER on 43; 2222 um of wire: M3 1%, M4 2%, M5 1%, M6 45%, M7 51%
    clk_ctrl branch  26 nets, rule CLOCK_UPPER on 26; 386 um of wire: M2 2%, M3 2%, M4 5%, M5 6%, M6 47%, M7 39%
    ok   func SS double-spacing rule on 82 of 82 root, trunk and branch nets
    (test case)
    branch net clknet_3_0_0_clk_core of clk_core has no double-spacing rule
    FAIL func SS double-spacing rule on 81 of 82 root, trunk and branch nets

Layers
------

Each clock range was routed to the final layout with the rule on every net above the leaves. The tree figures
agree within 1 ps, and the setup slack moves by up to 22 ps between runs whose trees agree. That spread comes from
timing repair, not from the tree. We kept M6 and M7, which have the least resistance of the signal layers, for
0.6 points more use of M6 and 0.8 of M7 in the global router. Setting the range before the builder gave 5 ps less
insertion but 23 more buffers, and needs a hook ahead of the tree.

==============================  =========  ============  ============  ===========  ===============
Clock range (final layout)      insertion  skew, both    setup, flow   hold, flow   clk_core branch
                                at SS      clocks at SS  at SS         at FF        on M6 and M7
==============================  =========  ============  ============  ===========  ===============
M4 to M7                        265.3 ps   18.5 ps       +76.4 ps      +10.3 ps     80%
M5 to M7                        265.0 ps   18.7 ps       +59.1 ps      +12.4 ps     87%
M6 to M7 (r13)                  265.0 ps   17.4 ps       +81.3 ps      +7.6 ps      96%
M6 to M7, set before the tree   259.5 ps   18.8 ps       +75.4 ps      +8.9 ps      96%
==============================  =========  ============  ============  ===========  ===============

Before and after
----------------

Both layouts were built with four threads from the same netlist, and the r12 layout came out identical to the
signed-off one.

============================================  =================  =================
Figure                                        r12                r13
============================================  =================  =================
nets above the leaves with the rule           0 of 82 (9 with    82 of 82
                                              the builder's)
segments nearer than twice the spacing        45 of 494          0 of 503
branch wire on M6 and M7, clk_core/clk_ctrl   80% / 51%          96% / 86%
insertion at SS, worst of both clocks         265.0 ps           265.0 ps
skew at SS over both clocks                   17.9 ps            17.4 ps
port registers from the mean at SS            7.6 ps             6.7 ps
clock slew at TT                              36.2 ps            36.1 ps
setup WNS at SS (flow), clk_core/clk_ctrl     +76.9 / +149.6 ps  +81.3 / +141.8 ps
hold WNS at FF (flow), clk_core/clk_ctrl      +11.0 / +18.1 ps   +7.6 / +17.1 ps
sign-off setup / hold slack                   +82.2 / +12.0 ps   +86.3 / +10.9 ps
sign-off latency, skew, port skew, slew       239, 16.7, 8.9,    241, 15.4, 8.7,
                                              27.0 ps            26.8 ps
global route use of M6 / M7                   13.6% / 7.9%       14.1% / 8.7%
global route overflow, router markers         0, 0               0, 0
cells, SLVT share                             19,994, 7.9%       19,993, 8.3%
============================================  =================  =================

The segment count takes every wire of these nets over 0.5 um on M4 to M7 and every neighbour on its layer,
supply straps included. Sign-off's routing check holds nets to the LEF's spacing, not to their rule, so this count
was made separately from the final database.

The rule costs nothing that the flow measures, and it gains nothing that the flow measures either. The extracted
capacitance of the 70 nets that both layouts share rose 3% (387.8 to 399.3 fF). Few signal wires ran beside these
nets to begin with, and the clk_core branches grew from 2,194 to 2,222 um of wire on their way up to M6 and M7.
Neither the flow nor sign-off analyses crosstalk, which is what the spacing protects against.

Not checked
-----------

Sign-off ran slack, clocks, electrical, routing, lvs and drc on the r13 layout, and all passed (drc on its sample
of 108 of the 540 windows), but the whole command was not run. The flow's hold slack at FF fell from +11.0 to
+7.6 ps on a scan_in to spare-flop path, the kind for which HOLD_SLACK_MARGIN is set, and sign-off reads +10.9 ps.
Insertion to clk_core's latest flip-flop is 197 ps at the taps against a segment budget of 190 ps, as it was in
r12 (198 ps), which the tap and leaf segments repay.
