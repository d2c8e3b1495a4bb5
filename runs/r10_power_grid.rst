Power grid for the 3% drop limit
================================

Run r09 failed only on static IR drop. Runs r10 and r11 rebuild the grid and the bump feeds, and r11 passes the
power, ir, grid, routing, drc, lvs, slack, electrical, clocks, placement and macros checks of sign-off.

::

    r09   fail drop/VDD: 49.94 % (at most 3), 315 mV at u_leaf.u_bank3.u_macro (255.032, 124.848)
          fail drop/VSS: 76.154 % (at most 3), 480 mV at u_set.u_bank0.u_macro (255.032, 81.264)
    r11   drop/VDD pass 1.0524 % (at most 3), 6.63 mV at clkbuf_leaf_83_clk_core (77.706, 103.41)
          drop/VSS pass 2.7375 % (at most 3), 17.2 mV at u_set.u_bank1.u_macro (255.032, 38.064)

Where the drop was
------------------

The solver's netlist of r09 (write_pg_spice on sign-off's database) gives each segment's resistance, and
ir/VSS.current.csv its current, so every node's voltage follows from the feed points. Along the worst VSS path:

=====================================================  =======
Part                                                   Drop
=====================================================  =======
M9, mostly the first 18 um of the 1.6 um feed strap    156 mV
M8 straps toward the east column                       92 mV
M7 straps                                              35 mV
M6 of the SRAM grid into u_set.u_bank0                 101 mV
M6 to M7 vias                                          15 mV
M5, M4, M1, M2 and the other vias                      81 mV
=====================================================  =======

Each bump fed one point on a strap of 0.25 ohm per um, and the strap carried 33 mA. No M7 strap crossed
u_set.u_bank0, so its current came in over 10.5 um of 0.288 um M6 from an M7 strap beside the macro. Even the best
cell saw 118 mV, because M8 and M9 covered 7% of each layer per net.

Fix
---

* M8 and M9 are filled with 0.48 um straps 0.04 um apart (46% of each layer per net). Wider straps need 0.5 to 1 um
  of spacing and the kit stops them at 2 um, so narrow ones give the most metal.
* Each bump is fed over a 30 um pad: points on every M9 strap of its net under the pad, at every second crossing
  with an M8 strap of the net (2,610 VDD and 1,653 VSS points). The integration notes give the reason for 30 um.
* Every SRAM gets M5 every 1.08 um, M6 and M7 every 2.16 um, joined to M8. M6 is every 1.08 um over the four macros
  of column 8, which lie more than 70.7 um from every VSS bump.
* Core M5 every 2.7 um and M7 every 5.4 um. M6 stays at 10.8 um, since it is the busiest signal layer.
* The hook that removes a via lying inside another (flow/pdn_vias.tcl) scanned every pair of vias, which with the
  new grid did not finish in 30 minutes. It now looks only one via width back in the sorted list and takes under a
  second. On the r09 grid both versions remove the same 96 vias; on the new grid they find none.

Each grid was first tried on the r09 placement with sign-off's own solver script; its figures matched the later
sign-off runs within 0.1 mV. The plan's Power grid section gives the derivation.

Hold after the new grid
-----------------------

r10 had dense M6 over every SRAM. Its drop passed (1.05% and 2.62%), but sign-off's hold failed on one path:

::

    fail hold/func/FF: -0.00177 ns (at least 0), scan_in[1] to spare_46_flop/SI; 1 of 14712 endpoints miss
    fail hold/shift/FF: -0.00177 ns (at least 0), scan_in[1] to spare_46_flop/SI; 1 of 10463 endpoints miss

Global route put 14.7 fF on the scan_in[1] wire where extraction found 8.4 fF, so the hold buffer behind it read 46
ps at repair and 24 ps once routed, and the path went from +15.2 ps to -3.6 ps. Repair now keeps 20 ps of hold
margin in place of 10 (flow/config_cts.mk), which added about 430 hold buffers on the r10 grid. Dense M6 over every
SRAM, or over columns 7 and 8, also left one or two overflowed edges in global route beside the pin edges of the
macros, so it was cut back to column 8 in r11.

Setup at SS moved between +29 and +90 ps in the flow over grid variants of about the same routing demand (a
uniform SRAM grid gave +29 ps), so it follows placement and repair more than any one strap. r11 keeps the grid
whose routed layout was timed.

Figures
-------

==================================  ==============  ==============  ==============
Figure                              r09             r10             r11
==================================  ==============  ==============  ==============
drop, VDD (sign-off)                49.9%, 315 mV   1.05%, 6.6 mV   1.05%, 6.6 mV
drop, VSS (sign-off)                76.2%, 480 mV   2.62%, 16.5 mV  2.74%, 17.2 mV
setup at SS (sign-off)              +79.7 ps        +54.8 ps        +82.2 ps
hold at FF (sign-off)               +6.9 ps         -1.8 ps         +12.0 ps
clk_ctrl setup at SS (flow)         +165.4 ps       +131.1 ps       +149.6 ps
global route overflow               0               0               0
router markers, DRC, LVS            0, pass, pass   0, pass, pass   0, pass, pass
cells                               19,419          19,712          19,994
cell area                           3,193 um2       3,219 um2       3,240 um2
SLVT share                          6.7%            6.3%            7.9%
clk_core insertion at SS            240 ps          not measured    265 ps
==================================  ==============  ==============  ==============

Not checked
-----------

Only the checks named above were run on r11, not the whole sign-off or the project's scan, reset and equivalence
scripts. The DRC deck ran on three draws of 108 of the die's 540 windows (the default and seeds 2 and 3). The macro
power is the specification's figure plus typical Liberty power, so both drops are estimates. Clock insertion rose
from 240 to 265 ps against the limit of 350 ps, and the clock-tree check still passes.