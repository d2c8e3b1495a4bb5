D1 readiness on the r33 layout
==============================

Run r34 read D0's signed-off layout (r33) before the D1 change was written. Nothing was built or changed: the final
DEF was timed on the open timer with sign-off's SS and FF parasitics, the spare clusters were read from the same
DEF, and the usage came from the congestion map of r33's global route database (``make d1-readiness``). The same
run split the signed-off tree's insertion into the plan's segments (``make d0-clock-segments``) and took apart the
overflow figure of r33's global route (``make d0-overflow-trial`` and the trials below).

Slack and spares
----------------

==============================  ========  ============  ===========
D input                         Clock     Setup SS ps   Hold FF ps
==============================  ========  ============  ===========
``u_verdict.out_pass``          clk_core  591.8         46.5
``u_regs.irq_q``                clk_ctrl  666.6         33.8
``u_axi.rdata_q[1]``            clk_ctrl  503.7         51.6
``u_axi.rdata_q[2]``            clk_ctrl  493.1         51.6
``u_axi.rdata_q[10]``           clk_ctrl  528.9         47.2
``u_regs.enable_q``             clk_ctrl  1,463.5       62.1
``u_set.read_null_route``       clk_core  563.6         57.7
``u_set.check_null_route``      clk_core  824.4         28.9
==============================  ========  ============  ===========

The paths that the set-1 flag copies keep 563.6 ps (leaf value to ``read_null_route``, worst from ``value[8]``),
824.4 ps (to ``check_null_route``) and 662.4 ps (to ``out_pass``) of setup. The worst ``clk_ctrl`` to ``clk_core``
path, from ``u_regs.leaf_base_q[3]``, keeps 159.1 ps of setup and 36.9 ps of hold::

    group                                setup SS    hold FF
    clk_core                                 90.0       13.5
    clk_ctrl                                118.6       17.3
    clk_ctrl register to clk_core           159.1       36.9

The clk_core setup is sign-off's +90.0 ps. The hold figure and the clk_ctrl setup are up to 4 ps off the
single-corner reports (``make d0-hold-report`` reads 12.2 ps), because the constraints take the port budgets from a
reference register that is chosen over every corner of the session. The register-to-register figures of the table
were checked in single-corner sessions and agree to 0.1 ps.

All 71 clusters are free. Clusters 6 (19.7 um), 63 (44.7 um) and 2 (53.9 um) have a ``clk_ctrl`` flop within
60 um of ``enable_q``, and eight clusters have a ``clk_core`` flop within 60 um of the set stage, the nearest 32
(1.0 um) and 31 (17.9 um). ``out_pass`` stands at (213.1, 82.8) um, west of set bank 1, 112 um of wire from the
register file's east half (the centre of the ``u_regs`` registers east of their median x) and 109 to 155 um from the
``clk_ctrl`` flops, so the ``default_fail`` net needs a repeater. The plan's 185 um and channel E were corrected.

No gcell over the nearest clusters or along 4 um corridors from the register file to the set stage and to
``out_pass`` is over 100% on M2 to M7. Twenty gcells are over 90%, all M2 and M3 in the south band and at the foot
of the set stage, where cells take their pins.

Global route overflow of r33
----------------------------

r33's record gave global route 101 tracks over on 101 gcell edges. The router prints the overflow after each extra
iteration and stops at the first that leaves none, with no line for the zero::

    [INFO GRT-0102] Start extra iteration 3/30
    [INFO GRT-9038] Overflow: 101 tracks on 101 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 4/30
    [INFO GRT-0111] Final number of vias: 181104
    Total          6277365        505912            8.06%             0 /  0 /  0

A route that ends over capacity prints GRT-9010 and a non-zero total, as the trial stopped after three iterations
does::

    [INFO GRT-9010] 101 gcell edges exceed the adjusted capacity by 101 tracks; all have free tracks.
    Total          6277365        505876            8.06%             1 /  0 / 101

Global route on a copy of r33's tree database (``flow/global_route_trial.tcl``, ``make d0-overflow-trial``)
repeated the flow's log line for line, and its grid held no edge over capacity after 30 iterations and 101 after
three. The congestion map of r33's
and of r32's global route databases finds no edge over capacity either. So r32 and r33 ended global route with no
overflow; the run table now says so. r29's and r30's databases are gone, and their 5 and 3 were not checked.

The 101 edges were all on M6, horizontal, one track over each (capacity 6, usage 7): 58 at y = 196.1 um over
level 8's 256x256 (column 6) and 43 at y = 191.5 um over level 9's (column 7). The router names the update unit's
write-data bus there (``wd_in`` bits 104 to 146), which runs from repair buffers in channel C to the deep levels'
macros. No clock net is among them, and the nearest lies 69.9 um from the D1 regions above.

With one setting changed at a time, the figure printed before the last iteration moved as follows (every run ended
with no overflow):

=============================  ============  =========================  ===========
Tree, layer values             First routes  Overflow after iterations  Last figure
=============================  ============  =========================  ===========
r33 (100 um), D0's (the flow)  41,197        294, 119, 116, 101, 0      101
r33 (100 um), C0's             41,195        341, 176, 50, 45, 0        45
80 um, D0's                    42,161        209, 175, 91, 3, 0         3
80 um, C0's                    42,119        83, 58, 58, 58, 0          58
r32 (60 um), D0's (r32's log)  42,211        132, 92, 58, 0             58
=============================  ============  =========================  ===========

Both the layer values and the buffer distance change global route, but the last printed figure follows neither,
because it is the residue one iteration before the router's negotiation ends. D0's settings and layout are unchanged.
The 80 um tree came from an experiment folder of the D0 work, and the r32 tree was overwritten, so its row is read
from its log only.

Clock segments of r33
---------------------

``flow/clock_segments.tcl`` takes the clk_core flip-flop with the latest arrival at SS, derate included, on r33's
final DEF with sign-off's SS parasitics, and walks its clock path back to the port. The leaf buffer is the cell that
drives the flip-flop, the tap buffer the cell that drives the leaf buffer.

======================================================  ===========  ========  ========
Segment                                                 Budget (ps)  r30 (ps)  r33 (ps)
======================================================  ===========  ========  ========
port, trunk and distribution to the tap buffer's input  215          282.1     242.4
tap buffer (BUFx6f) and its wire                        40           20.6      25.3
leaf buffer (BUFx4) and wire                            45           31.6      38.5
total                                                   350          334.3     306.2
======================================================  ===========  ========  ========

The latest flip-flop is ``u_level6.read_iif[10]``, ten cells from the port. The total is 2.7 ps under the
clock-tree check's 308.9 ps, which was read on the layout tool's timer with the flow's own extraction.

Checks of the scripts
---------------------

* ``flow/d1_readiness.tcl`` stops with an error where a register, pin, path or gcell is missing. With
  ``u_regs.enable_q`` renamed in a copy of the DEF it ended with ``ERROR d1 readiness: no single register
  u_regs.enable_q in the layout`` and exit 1.
* ``flow/clock_segments.tcl`` ended with exit 1 and ``ERROR clock segments: no single register u_regs.no_such_q*``
  for a register name that matches nothing.
* ``flow/global_route_trial.tcl`` ended with exit 1 on a missing file of layer values.

Not run: reach is the Manhattan distance from a register to a cluster's centre, not a routed length, and the
corridors are straight L-shapes chosen for the reading.
