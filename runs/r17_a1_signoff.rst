A1 sign-off on the r16 layout
=============================

A1 was made again by ``make a1`` on the routed A0 database of r16, with the same script as in r15. The spares,
their clusters and the 32 rerouted nets came out as in r15, since the clock stage of r13 left placement as it was.
``signoff run signoff/urpf_a1.toml --record`` then gave SIGNOFF PASS with the pending list empty, and wrote A1's
rows of runs/signoff.csv::

    PASS  frozen       9 of 9 items passed, 100 s
            note: layer/M1: frozen.except allows 32 changes
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  bench        16 of 16 items passed, 387 s
    PASS  goals        8 of 8 items passed
    figures: ... synth_cells=15668 ... power_mw=130.44 period_ns=1 setup_slack_ns=0.086289 hold_slack_ns=0.010598
    SIGNOFF PASS urpf_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table keeps ports, placement, base layers, pins, pin order, outline, clock tree and M1 from A0's final
DEF. The goals hold cells added, removed, resized and moved at 0, and all four read 0. The check counts a V1 cut
with its M1 pad as an M1 shape, and the change gives every rewired or rerouted net new V1 cuts on its cells' M1
pins. Those 32 nets are named under the table's exceptions with that reason, and the layout XOR stands for M1.

Timing at the A1 endpoints
--------------------------

``flow/eco_report.tcl`` with extracted parasitics, before and after the change:

================================  ===========  ===========  ==========  ==========
D input                           setup A0     setup A1     hold A0     hold A1
================================  ===========  ===========  ==========  ==========
``u_verdict.out_pass``            677.2 ps     551.6 ps     36.9 ps     58.5 ps
``spare_16_flop`` (flag)          not used     548.0 ps     not used    32.6 ps
``u_regs.irq_q``                  1,566.2 ps   394.1 ps     52.1 ps     81.0 ps
``u_axi.rdata_q[2]``              560.0 ps     394.0 ps     52.9 ps     82.4 ps
``u_axi.rdata_q[8]``              540.7 ps     487.0 ps     46.5 ps     44.1 ps
================================  ===========  ===========  ==========  ==========

Every endpoint keeps more than the 300 ps that the plan set aside. The design's worst slacks stay at +86.3 ps
setup and move from +10.9 to +10.6 ps hold.

Own checks on A1
----------------

* Equivalence of the A1 layout's netlist with the patched RTL: equivalent in 6 s, with the flag register found
  through the ECO's register list. A0's layout against the patched RTL is found different, as it must be.
* Layout XOR against A0: 44 layers compared, 12 differ, none below V1::

      routing  V1 21/0                75 shapes       0.0243 um2
      routing  M4 40/0                74 shapes       7.8616 um2
      44 layers compared, 12 differ, 0 of them below V1
      LAYOUT XOR PASS

  The moved-cell case fails on 13 base layers.
* Four-state reset simulation of the patched RTL and of the A1 netlist, and the scan shift of all 16 chains of
  the A1 netlist, the spare flag flop among them: pass.
* Final check: SLVT, utilization and the spares (13 in use, none with an input left on its tie) pass.
* Views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode pass their check, and the A1 abstract
  is the same file as A0's.

``signoff run --release`` then passed for both configurations on the same layouts (commit f46b81b), and
``make signoff`` from an empty build folder on commit 4f6e866 rebuilt A0 and A1 and ended with
``signoff: 0 steps failed``, SIGNOFF PASS for ``urpf`` and ``urpf_a1`` among them.

Not run on A1: the clock-tree check, since the frozen table keeps the tree's cells, places and sinks.

On the way, the first run of the A1 views named the A1 run folder as the flow's own, so the flow rebuilt A0 there
over A1's results. The views target now takes the A1 results folder alone, and A1 was made again.
