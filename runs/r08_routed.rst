Routed layout with the timing groups of sign-off passing
========================================================

``make gds`` takes the design from synthesis to the routed, filled and
streamed layout in under two minutes on eight threads: about 40 s to
placement, 15 s for the tree and its repair, 20 s for global route and its
repair, 10 s for detailed route, and the final database, DEF, parasitics and
GDS in 20 s. The timing groups of sign-off (slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics) all pass on its final DEF, and so
do placement, macros, grid, routing, drc and lvs (antenna is N/A: the kit has
no antenna rules).

Clock tree
----------

The tree builder makes the tree from the clock pins at the southwest corner.
Its first stages form a trunk to the die centre (x = 129 um, y = 95 um),
routed on M6 and M7 under a rule of double spacing, and from there four more
levels of buffers spread into the channels and the south band, ending on
leaf buffers of 20 to 32 sinks. The SRAM clock pins are sinks of the same tree.
clk_ctrl is delayed at its port by five buffers to clk_core's insertion.
Figures from ``make clock-tree-check CLOCK_TREE_STAGE=finish`` (extracted, SS,
late, 5% derate):

============================  ==========  ==========  ======
Figure                        clk_core    clk_ctrl    limit
============================  ==========  ==========  ======
insertion (worst sink)        239.9 ps    240.1 ps    350 ps
skew (flops and SRAMs)        17.8 ps     9.2 ps      80 ps
skew over both clocks         18.1 ps                 80 ps
port registers from the mean  5.9 ps      3.5 ps      35 ps
clock slew at TT (every pin)  40.6 ps                 60 ps
============================  ==========  ==========  ======

Sign-off's clocks group read a latency of 222 ps, a skew of 21.7 ps, a port
skew of 14.1 ps and a clock-pin slew of 27 ps.

Insertion by segment, clk_core through the eight stages of its deepest
branch to an update-unit register, at SS with the late derate:

===============================================  ======  ========
Segment                                          budget  measured
===============================================  ======  ========
port to trunk driver (pin and root buffer)               37 ps
trunk to the die centre (two stages, M6/M7)              45 ps
distribution to the channel taps (four stages)           87 ps
port, trunk and distribution together            190 ps  169 ps
tap buffer                                       50 ps   26 ps
leaf buffer and wire                             55 ps   33 ps
derate and margin                                55 ps   122 ps
total against the limit                          350 ps  228 ps
===============================================  ======  ========

The derate is already in the measured figures. Registers behind the counter
clock gates are the latest flip-flops (247 ps at the r07 tree, 240 ps here),
because the gate takes the place of a leaf buffer and adds its own buffer
below.

Timing
------

====================================  =============  ==============
Figure                                flow           sign-off
====================================  =============  ==============
clk_core setup WNS / TNS at SS        +76.0 / 0 ps   +79.7 ps (all)
clk_ctrl setup WNS / TNS at SS        +165.4 / 0 ps
hold WNS at FF, clk_core              +8.1 ps        +6.9 ps (all)
hold WNS at FF, clk_ctrl              +7.1 ps
vrd_pass D, setup at SS               +687.2 ps
irq_q D, setup at SS                  +1,572.5 ps
rdata_q D, worst setup at SS          +516.5 ps
====================================  =============  ==============

Layout
------

===============================  ==========================
Figure                           value
===============================  ==========================
global route overflow            0 (7.3% of tracks)
router markers                   0
antenna                          N/A (no rules in the kit)
cells                            19,419 (taps and fill aside)
cell area                        3,193 um2 with taps
utilization                      52.1%
SLVT share                       6.7%
signal wire                      231,090 um, M2 to M7
===============================  ==========================

Not checked
-----------

The IR drop was not judged by sign-off here. The flow's own analysis, fed at
every M9 strap with its default activity, shows up to 35 mV (5.6%) on cells at
(88, 108) um and 240 mV at the middle of the 256x32 SRAMs, whose supply pins
it reports as partly unjoined (PSM-9101); sign-off's grid group passed. The
full sign-off, with the bumps as sources, decides this.
