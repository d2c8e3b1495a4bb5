SRAM corner spread and A1's frozen exception by name
====================================================

Run r38 changed no RTL, layout, constraint or limit. It rebuilt every layout on a new machine, timed each with
the SRAM macros scaled to the kit's own corner spread, and ran A1's sign-off again with its frozen exception
naming the nets that the change used.

Rebuild
-------

``make signoff`` from an empty build folder on commit 8cdd996, in a clean clone, built A0, A1, B0, C0, D0 and
D1 once each and ended with "signoff: 0 steps failed" after 188 minutes. The six final DEFs are
byte for byte those of run r37 (SHA-256, first 16 digits). It ran beside A1's sign-off run below, a landing test
and the spread jobs, so its time does not compare with r37's 161 minutes. D1's equivalence self-test took 55 s.

======  =======================  ================
Layout  Sign-off                 Final DEF
======  =======================  ================
A0      SIGNOFF PASS, 30 passed  b0b02f8d35422f8f
A1      SIGNOFF PASS, 30 passed  856d91620e58bdbc
B0      SIGNOFF PASS, 30 passed  d5d6583fb3975508
C0      SIGNOFF PASS, 31 passed  a1c8cb349b84ded5
D0      SIGNOFF PASS, 31 passed  4fd75ec4dd6a80f1
D1      SIGNOFF PASS, 31 passed  3a96702344aa72e9
======  =======================  ================

Every sign-off run matched its record in runs/signoff.csv.

SRAM spread
-----------

Every fakeram view is characterised at one corner (0.7 V, 25 C) with a flat 218 ps from clock to ``rd_out`` and
flat 50 ps setup and hold. The constraints derate it by 1.10 late and 0.90 early at every corner, and a cell
derate does not scale the macros' own setup and hold checks. ``flow/kit_spread.py`` reads the kit's flops at TT,
SS and FF and gives the ratio of each clock-to-output table entry to its TT value, where the indexes match, and
the change of each hold entry:

========  ======  ====================  ====================
Flavour   Corner  First entry, min/max  All entries, min/max
========  ======  ====================  ====================
RVT       SS      1.439 / 1.571         1.273 / 1.602
RVT       FF      0.689 / 0.737         0.667 / 0.761
LVT       SS      1.366 / 1.482         1.224 / 1.527
LVT       FF      0.732 / 0.783         0.690 / 0.822
SLVT      SS      1.322 / 1.412         1.204 / 1.475
SLVT      FF      0.769 / 0.814         0.709 / 0.842
SRAM      SS      1.530 / 1.659         1.296 / 1.666
SRAM      FF      0.650 / 0.690         0.645 / 0.726
========  ======  ====================  ====================

``make sram-spread`` (commit 0c4c7fa, on this build) takes the widest of these, 1.666 at SS and 0.645 at FF, and
adds the 5% OCV: at SS the macros' delays and setup checks are derated by 1.749 (``-cell_check`` scales the setup
check, seen as 37.5 ps on A0's worst path into a leaf bank's ``ce_in``), and at FF their delays by 0.613. Hold
checks stay at their typical 50 ps, since the kit's flops' hold entries move by -33 to +38 ps from TT to SS and by
-30 to +39 ps to FF, with no common sign. Each layout is timed in both modes on the open timer, reading the final
DEF and sign-off's parasitics, first as the constraints time it and then scaled. The first figure equals sign-off's
worst slack in every layout, mode and corner within 1 ps, and the self-test (A0 timed with B0's constraints, -80.7
ps against 86.3) fails that comparison.

Functional mode, worst slack in ps (typical view / scaled):

======  =====================  ==================  ===================  ==================  ===============
Layout  SS setup from a macro  SS setup into one   Read budget at SS    FF hold from one    FF hold into one
======  =====================  ==================  ===================  ==================  ===============
A0      +94.3 / -47.2          +86.3 / +48.8       334 ps, 1.53 times   +188.7 / +126.1     +19.8 / +19.8
A1      +94.3 / -47.2          +86.3 / +48.8       334 ps, 1.53 times   +188.7 / +126.1     +19.8 / +19.8
B0      +102.7 / -38.8         +59.9 / +22.5       343 ps, 1.57 times   +184.4 / +121.9     +22.8 / +22.8
C0      +68.4 / -73.0          +92.4 / +54.9       308 ps, 1.41 times   +181.2 / +118.7     +21.9 / +21.9
D0      +135.6 / -5.9          +90.1 / +52.6       375 ps, 1.72 times   +167.3 / +104.7     +30.4 / +30.4
D1      +135.6 / -5.9          +90.1 / +52.6       375 ps, 1.72 times   +167.2 / +104.7     +31.8 / +31.8
======  =====================  ==================  ===================  ==================  ===============

The read budget is the SRAM read at SS, as timed, at which the worst read path has no slack left: 239.8 ps (218 ps
with the 1.10 derate) plus its typical-view slack. The worst reads are node reads into the next level's count
registers (A0 and A1 at level 7, B0 at level 8 at 0.833 ns, C0 at level 6, D0 and D1 at level 2). In scan shift every
SRAM path of A0, A1, B0 and C0 keeps over 8.9 ns of setup, and D0 and D1 time none, since ``scan_en`` holds their
SRAM enables off. The worst hold of each layout, on a scan input, is unchanged by the scaling.

A1's frozen exception
---------------------

signoff/urpf_a1.toml took ``spare_*_low`` and ``spare_*_scan_q`` out of the frozen M1 comparison, which covers
the tie and chain nets of all 67 spare clusters. A scratch run of the frozen check on the A1 layout without the two
patterns failed with the six nets that the change used::

    FAIL  frozen       8 of 9 items passed, 58 s
            fail layer/M1: 6 changes: spare_16_flop_scan_q (VIA12 new at 106.029 16.821), spare_16_low (VIA12
            gone from 195.399 46.863), spare_17_low (VIA12 gone from 225.369 47.097), spare_2_low (VIA12 gone
            from 138.861 19.287), spare_6_low (VIA12 new at 105.705 16.929) and 1 more

The sixth was ``spare_7_low``. The exception now names the tie nets of clusters 2, 6, 7, 16 and 17 and the flag
flop's chain net (commit 60f72f7). A1's sign-off run with it on the rebuilt A1 layout::

    PASS  frozen       9 of 9 items passed, 71 s
            note: layer/M1: frozen.except allows 32 changes
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS urpf_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 32 changes are the nets of run r15: 12 new, four old D nets, nine register outputs that gained loads, the
five tie nets, the flag flop's chain net and one scan-enable net.

Landing test
------------

``make ci`` passed from a clean clone of commit bc1dd84 with an empty ``HOME`` (13 passed) in 1,008 s, and from
one of commit 97ce2dd in 1,227 s beside the whole sign-off.

Not run
-------

No layout was closed against scaled macros: the margins above are estimates, and closure against a real SRAM's
slow and fast views stays open. Hold at SS with the macros scaled was not timed, since the constraints' early
derate of 0.90 already lies below the kit's slowest SS ratio (1.204).
