Column 7 overlap at macro placement
===================================

The first floorplan of the real RTL stopped in macro placement::

  [ERROR MPL-0041] Couldn't place u_leaf.u_bank1.u_macro. Found overlap with
  other macros: u_leaf.u_bank0.u_macro.

Cause
-----

The core came out at 261.36 x 187.92 um, lower than planned, because the
synthesized cell area is 2,322 um2 rather than the 6,000 um2 of the plan.
Column 7 (levels 8 and 9, leaf banks 0 and 1) is 177.6 um of macros, so it is
spread over the full height with about 3.4 um between macros. Each macro's
corner was snapped down to the 2.16 um grid, and the snapping moved every
macro down from the last one's already lowered edge, so the third macro ran
into the fourth, which sits flush with the south edge.

Fix
---

Spread columns now place each macro from the ideal stack position, rounded to
the grid, and only the first macro snaps down. The smallest gap left is
3.4 - 2.16 = 1.2 um, which the 2 um halos cover.

======================  ============  ============
                        before        after
======================  ============  ============
macro placement         failed        20 placed
smallest gap, column 7  overlap       1.2 um
======================  ============  ============
