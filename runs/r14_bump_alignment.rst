Bump alignment and static drop
==============================

The chip places eight instances of the block under one bump array, so each instance sees the array at its own
phase. Run r12 was signed off with the array at the block's origin only (VDD at 25 + 100i, 25 + 100j um). In r14
we ran sign-off's ir check on the r12 layout with the array moved against the block. ``make bumps`` now takes the
move as BUMP_OFFSET_X and BUMP_OFFSET_Y in um. Both default to 0, which writes the committed feed file unchanged,
and the moved files were written to the build folder only. A move of half a pitch in x, in y or in both gives the
three other alignments in which every bump centre lies at 25 or 75 um (modulo 100 um) in both directions. VDD and
VSS then trade places.

::

    (50, 0)   drop/VDD pass 2.7427 % (at most 3), 17.3 mV at u_leaf.u_bank2.u_macro (255.032, 168.048)
    (0, 50)   drop/VSS pass 2.6787 % (at most 3), 16.9 mV at u_leaf.u_bank2.u_macro (255.032, 167.664)
    (50, 50)  drop/VDD pass 2.7405 % (at most 3), 17.3 mV at u_set.u_bank1.u_macro (255.032, 38.448)
    (47, -3)  fail drop/VDD: 3.0003 % (at most 3), 18.9 mV at u_leaf.u_bank2.u_macro (255.032, 168.048)
    (-9, 0)   fail drop/VSS: 3.2125 % (at most 3), 20.2 mV at u_set.u_bank0.u_macro (255.032, 81.264)

All four alignments pass, but with little margin. We therefore also ran a 3 um move from three of them, each in
the direction that lengthens the worst path, and three larger moves.

=================  ============  ===============  ===============  ===============  ===============
Array offset (um)  Bumps over    VDD, r12 grid    VSS, r12 grid    VDD, M6 doubled  VSS, M6 doubled
                   VDD, VSS      (kept)           (kept)           (trial)          (trial)
=================  ============  ===============  ===============  ===============  ===============
(0, 0)             6, 4          1.05%, 6.6 mV    2.74%, 17.2 mV   1.00%, 6.3 mV    2.57%, 16.2 mV
(50, 0)            4, 6          2.74%, 17.3 mV   0.94%, 5.9 mV
(0, 50)            6, 4          0.93%, 5.9 mV    2.68%, 16.9 mV
(50, 50)           4, 6          2.74%, 17.3 mV   1.05%, 6.6 mV
(-3, 3)            6, 4          1.04%, 6.5 mV    2.93%, 18.5 mV
(47, -3)           4, 6          3.00%, 18.9 mV   0.95%, 6.0 mV    2.81%, 17.7 mV   0.94%, 5.9 mV
(-3, 47)           6, 4          0.94%, 5.9 mV    2.92%, 18.4 mV
(-9, 0)            6, 4          1.22%, 7.7 mV    3.21%, 20.2 mV   1.18%, 7.5 mV    3.02%, 19.0 mV
(0, 20)            6, 2          1.01%, 6.4 mV    3.44%, 21.6 mV
(-9, 20)           6, 2          0.98%, 6.2 mV    3.94%, 24.8 mV
=================  ============  ===============  ===============  ===============  ===============

The (0, 0) row is r12's own run. The trial layout was rebuilt with the clock stage of r13, and so was a layout
with the r12 grid for comparison. That one read the same 1.0525% and 2.7375% at (0, 0) and 3.0005% on VDD at
(47, -3), so the trial's figures compare with the r12 columns.

Where the drop is
-----------------

In each of the four alignments one net has four bumps over the block, in columns at x = 75 and 175 um, and the
other has six. The net with four reads the worst drop, always at an SRAM of column 8 (x from 246.7 to 263.4 um),
90.7 um east of its last bump column. With that net's rows at 75 and 175 um the worst point is u_set.u_bank1 in
the southeast corner, and with rows at 25 and 125 um it is u_leaf.u_bank2 in the northeast corner.

The check's current files (ir/NET.current.csv) of the (50, 0) run show where the current goes. Of the VDD current,
79 mA crosses the line x = 200 um toward the east edge: 60 mA on M8, 11 mA on M6 over the SRAMs and 6.5 mA on the
SRAMs' M4 rails. Along the M8 strap of the bump row (y = 124.9 um), the drop from the pad at x = 175 um to the east
end is 16.5 mV. The SRAM's own grid adds about 1 mV. So nearly all of the drop lies in the M8 and M9 straps between
the last bump column and the east column of SRAMs, and it grows faster than that distance. A move of 9 um west puts
the last VSS column 99.7 um from the east edge (10% farther) and reads 3.21% (17% more). A move that pushes a net's
top row off the block leaves that net two bumps, since only a bump whose centre lies over the block feeds it, and
reads 3.44% or more.

Grid
----

No grid change was kept. M8 is the only strong layer that carries current east and west, and it is already
filled (0.48 um straps 0.04 um apart, the most metal that the spacing rules allow). M9 runs north and south. The
one horizontal layer below M8 with room is M6, so the trial doubled it: core straps every 5.4 um in place of
10.8 um, and every SRAM grid at 1.08 um. The worst drops fell by about 6%, which is not enough for the larger moves
((-9, 0) still fails at 3.02%), and the trial cost routing and hold:

================================  ==============  ==============
Figure (flow, r13 clock stage)    r12 grid        M6 doubled
================================  ==============  ==============
M6 routing resources              734,094         566,821
M6 use in global routing          14.1%           17.6%
global route overflow             1 (M3)          1 (M6)
router markers                    0               0
clk_core setup at SS              +81.3 ps        +73.0 ps
clk_core hold at FF               +7.6 ps         -3.1 ps
cells                             19,993          19,867
================================  ==============  ==============

The four alignments pass with the r12 grid, so the layout of r12 and its feed file stay as signed off. The
integration notes now require each instance to sit at one of the four alignments exactly. The set of SRAMs with
denser M6 (column 8) is the same in all four, because it is the column farther than 70.7 um from every bump of
the net with four bumps in each of them.

Not checked
-----------

* Only the ten offsets above were run, not the whole range of phases. The rule in the integration notes rests on
  the four alignments and on the 3 um moves from three of them.
* A bump whose centre lies off the block feeds nothing in this model, even where its pad overlaps the block (at
  the origin alignment the VSS bumps at x = 275 um cover the east 5.7 um). The chip's grid around the block is not
  modelled either. Both make the figures pessimistic.
* The moved runs ran only the ir check. The trial layout was not timed by sign-off.
* Both rebuilt layouts were made with the clock stage as it stood during this run (the double-spacing rule of
  r13) and four threads. The one with the r12 grid had one overflowed M3 edge in global routing, where r12 had
  none. The router then left no marker.
* Macro power is the specification's figure, so every drop is an estimate.
