Whole sign-off of release 1.4.1
===============================

Run r37 is ``make signoff`` from an empty build folder on commit a65cc44, in a clean clone whose build folder was a
new, empty cache folder. Later commits change only documents and records. It built A0, A1, B0, C0, D0 and D1 once
each, ran the sign-off command on each and every own check, with each bad case failing, and ended with
"signoff: 0 steps failed" after 161 minutes (real time; 949 minutes of processor time).

======  =======================  ====================================
Layout  Sign-off                 Final DEF, SHA-256 (first 16 digits)
======  =======================  ====================================
A0      SIGNOFF PASS, 30 passed  b0b02f8d35422f8f
A1      SIGNOFF PASS, 30 passed  856d91620e58bdbc
B0      SIGNOFF PASS, 30 passed  d5d6583fb3975508
C0      SIGNOFF PASS, 31 passed  a1c8cb349b84ded5
D0      SIGNOFF PASS, 31 passed  4fd75ec4dd6a80f1
D1      SIGNOFF PASS, 31 passed  3a96702344aa72e9
======  =======================  ====================================

Each final DEF is byte for byte the one built before it (release 1.4's whole run, whose D1 DEF is r35's), so no
layout of release 1.4 changed. Every sign-off run matched its record in runs/signoff.csv.

The equivalence jobs took these times in this run. The D1 self-test holds the AXI write channel (run r36) and ran
at four threads, as in r36's clean runs (61 to 62 s):

======================================================  ========
Check                                                   Time s
======================================================  ========
A0 equivalence self-test (a changed gate)               31
A1 equivalence of the routed netlist                    5
B0 RTL equivalence self-tests (two copies)              2 and 40
D0 RTL against D0 and against B0                        7 and 6
D0 RTL equivalence self-test (leaf gate without reads)  26
D1 equivalence of the routed netlist                    6
D1 equivalence self-test (frame 344, four threads)      49
======================================================  ========

``make d1-ir-alignments`` gave r36's figures to the last digit (worst 2.60% on VSS at the alignments, 2.85% on VDD
at the 9 um move), and the origin's feed file from D0's grid equals the committed one.

``make ci`` passed from a clean clone of commit a65cc44 with an empty ``HOME`` (13 passed) in 862 s, run beside
this whole sign-off; the landing of release 1.4 took 860 s in CI.
