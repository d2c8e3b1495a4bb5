First D0 floorplan, its tree and its drop
=========================================

Runs r29 to r32 took D0 (the nine columns of ``flow/columns_d0.tcl``, core 306.72 x 218.16 um, A0's flow settings
and constraints on D0's RTL) from synthesis to GDS with four threads, to read the drop of the floorplan with its
grid and the insertion of its first tree before any placement work. Sign-off's power check needs a routed layout,
so each run went to GDS. At r29's placement the standard cells with scan, spares and taps
took 3,359 um2, 51.9% utilization with the macros, and setup read +76.8 ps.

First tree (r29)
----------------

The tree builder, run as for A0 and C0, gave::

    CTS-0102  Path depth 11 - 19
    CTS-0901  Latency 285.0 - 452.4 ps, skew 167.4 ps

    FAIL func SS clk_core insertion 459.5 ps at spare_57_flop/CLK, over 350.0
    FAIL func SS clk_core skew 173.9 ps (285.6 to 459.5 ps over 3012 registers), over 80.0

The path to spare_57_flop passes nine single-fanout buffers stacked within 25 um at the top of channel B, and the
rest of the tree was balanced up to it: the latency map of the sinks read about 430 ps in every 40 um square, the
southwest corner included, against 262 ps in C0. The builder spends skew on timing unless a bound is set, so the D0
flow gives it ``-max_skew 40``. With that bound (r30) the tree came to 334.6 ps and 31.0 ps of skew, both within
the specification, and the double-spacing rule is on every net above the leaves.

The plan's segment budget was read on the latest flip-flop of r30's routed tree at SS with the derate (plan, D0
Clock tree): 282.1 ps to the tap buffer's input, 20.6 ps in it and 31.6 ps in the leaf buffer and wire, 334.3 ps in
all. The distribution ran 67 ps over its share, partly because the builder stacked three buffers at the top of
channel D.

Drop (r30)
----------

Each alignment had a feed file of its own (``make d0-ir-alignments``), and the origin its own folder. The workload
then averaged its whole run, 96.6 mW.

=========================  ========  ========
Array moved by             VDD       VSS
=========================  ========  ========
nothing (sign-off)         1.86%     0.70%
50 um in x                 0.98%     1.53%
50 um in y                 1.54%     0.98%
50 um in x and y           0.67%     1.84%
47 um in x, -3 um in y     0.63%     1.61%
-3 um in x, 47 um in y     1.62%     0.65%
-9 um in x                 2.01%     0.54%
20 um in y                 1.62%     0.71%
=========================  ========  ========

The worst point is leaf bank 4 at the northeast corner, as the design review foresaw (D3). With a die 222.48 um
tall each net has two bump rows over the block at every alignment, and the drop was under the limit everywhere,
so the outline was kept and written into the plan, and the floorplan check holds it.

Channels (r30)
--------------

The congestion map (``make d0-congestion-picture``, doc/images/d0_congestion.png) gives channel C, between
columns 5 and 6, a mean usage of 9.2, 24.2, 21.0, 19.4, 17.3 and 21.6% on M2 to M7, with 55, 162, 209, 21, 29
and 118 gcells over 90% and none over 100%. Channel B reads 3 to 15%, and every other channel under 10%. Global
route ended with 3 tracks over on 3 gcell edges, and the detailed router finished with no violation. The setup
report on that layout, with sign-off's extraction from the drop runs, gave +58.4 ps worst (level 5's count to
level 6, inside column 5), the scan-enable tree +86.7 ps to the macros' write enables, and the SRAM-input class
+75.6 ps.

Layer values and the second tree (r32)
--------------------------------------

``make d0-layer-rc`` fitted global route's values to sign-off's extraction of that layout, within 10% of C0's
fit on every layer. Rebuilt with them (r32), the tree came out slower::

    CTS-0901  Latency 344.7 - 370.8 ps, skew 26.1 ps
    FAIL func SS clk_core insertion 374.0 ps at u_level1.read_iif[8]$_DFF_P_/CLK, over 350.0

The path to that sink, near the southwest corner, winds through 13 buffers to match the far branches, so the far
branches set the insertion. With a buffer every 60 um they took 11 to 14 levels. Two trees built at the tree stage
of r32's placement in folders of their own, with a buffer at most every 80 and every 100 um, gave latencies of
270.9 to 303.7 ps (setup +16.6 ps) and 280.4 to 304.8 ps (setup +32.6 ps). D0 takes 100 um
(``CTS_BUF_DISTANCE``), which r33 carries on to sign-off.

==============================  ==========  ==========  ==========  ==========
Run                             r29         r30         r32         r33
==============================  ==========  ==========  ==========  ==========
skew bound, buffer distance     none, 60    40, 60      40, 60      40, 100
layer values                    C0's        C0's        D0's        D0's
routed insertion at SS          459.5 ps    334.6 ps    374.0 ps    310.1 ps
skew over both clocks           173.9 ps    31.0 ps     32.0 ps     29.5 ps
setup at global route           +47.2 ps    +57.0 ps    +54.7 ps    +65.3 ps
hold buffers at global route    1,729       1,423       1,604       1,538
==============================  ==========  ==========  ==========  ==========

Not run: the whole sign-off on r29 to r32 (r30 ran power and ir only), and the drop on r29 and r32.
