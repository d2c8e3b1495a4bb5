Whole sign-off run passes
=========================

``signoff run signoff/urpf.toml --record`` on the layout of r11 (commit 6bb559a) gave SIGNOFF PASS in about
12 minutes: 28 checks pass, and frozen, antenna, rebuilt, levels, faults and record are not applicable (the last
because this run wrote runs/signoff.csv). The pending list is empty.

::

    PASS  ir           2 of 2 items passed, 697 s
            drop/VDD 1.0524 %, 6.63 mV; drop/VSS 2.7375 %, 17.2 mV
    figures: setup_slack_ns=0.082179 hold_slack_ns=0.011955 power_mw=130.44 cell_area_um2=3031.1
    SIGNOFF PASS urpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout also pass: the final check (SLVT 7.9% of 19,994 cells, utilization
52.2%, setup kept for A1 at least 505 ps), the clock-tree check at SS, FF and TT in both modes (insertion 265 ps at
SS, skew 17.9 ps over both clocks, port registers within 7.6 ps of their mean, clock slew within the limit), the
scan shift of all 16 chains and the four-state reset simulation of the final netlist, and the views check.

The flow was run again from the floorplan during this run, after a comment in flow/pdn.tcl changed; the DEF that
sign-off exported and the rebuilt DEF are the same apart from their comment lines. ``make signoff`` then did the
same from an empty build folder in one command: it rebuilt the layout, sign-off gave SIGNOFF PASS with 29 checks
passing (record among them, so the rebuilt figures lie within 2% of those recorded), and every own check passed
while each of their bad cases failed.
