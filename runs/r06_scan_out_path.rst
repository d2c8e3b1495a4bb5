Scan outputs in the functional mode
===================================

After the first tree every failing setup end was a scan output (r05,
-191.8 ps over 16 ends). Each ``scan_out`` is its chain's last flop ANDed with
``scan_en``, so that it reads 0 in the functional mode. The path from the
``scan_en`` pin to a ``scan_out`` pin has both port budgets of the functional
mode on it: 450 ps in, 450 ps out and 30 ps of uncertainty leave 70 ps.

Attempt: a short path
---------------------

We moved the scan outputs into a tight row over channel C with ``scan_en`` in
its middle, so that the gates sat beside both pins. The path came down to
three cells and 65 ps, which met with ideal clocks (+4.8 ps). After the tree it
failed again::

    450.0  673.5 ^ input external delay        (reference pin, late: 223.5 ps)
                 -30.0 1162.4   clock uncertainty   (reference pin, early: 192.4 ps)
                   0.0 1162.4   clock reconvergence pessimism
                                  -25.7   slack (VIOLATED)

Both budgets count from one reference register, but the input takes its late
arrival and the output its early one, with no credit for the shared path. That
costs 10% of the insertion, 31 ps here, once for setup and once for hold. The
path then has to be at most 39 ps long for setup and at least 39 ps for hold,
so no buffering closes both.

Fix
---

``scan_en`` holds 0 in the functional mode and changes only between modes, so
no functional edge runs from it to a scan output. The functional constraints
now carry ``set_false_path -from scan_en -to scan_out[*]`` with that reason.
The scan pins went back to their committed places. The shift mode still times
every chain end into its scan output (all of shift setup passes by over
900 ps).

===============================  ===========  ===========
Figure, tree stage, SS           before       after
===============================  ===========  ===========
clk_core setup WNS               -191.8 ps    +26.4 ps
clk_core setup TNS               -2,563.9 ps  0
clk_ctrl setup WNS               not read     +69.9 ps
hold WNS at FF                   not read     +6.9 ps
===============================  ===========  ===========

The SRAMs were still hung by hand in the "after" run; r05 gives the tree that
replaced it. Sign-off's exceptions check passed the new false path (r08).
