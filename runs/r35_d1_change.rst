D1 metal-only change on the r33 layout
======================================

D1 was made on D0's routed database of r33 by ``make d1``: the patched RTL was synthesized with the flow's own
script (16,846 cells, D0's registers plus the four new ones), and ``flow/eco_d1.tcl`` rewired 35 spare cells of 13
clusters, rerouted 74 nets and wrote the D1 database. The flow's final step and GDS merge then gave its DEF,
netlist, parasitics and GDS. The change, the final step and the GDS take under a minute on four threads, and a
second run gave the same report.

Gates
-----

Every term is built from the registers' QN, each of which is its register's exact complement in every state. An
AO22 with both halves on one pair of nets serves as an AND2, and an AOI21 with both A inputs on one net as a NOR2,
so no input of a spare in use stays on its tie net (the final check holds that rule).

* Set-1 flag. ``flag = active & route & value[8:1] == 0 & value[0]``. Four NAND2 of two value QN each, two NOR2 and
  an AO22 give ``value[8:1] == 0``; ``active & value[0]`` is AOI21 of the two mode QN and value bit 0's QN; an AO22
  joins it with ``route``, the AND3 that already feeds ``u_set.read_route``; a last AO22 gives the flag. The mode
  term is the one that design review D6 asks for.
* Read and check stages. The flag goes to a spare ``clk_core`` flop (cluster 32), whose QN an INV turns back for
  the second (cluster 31). The second flop's QN is the check stage's ``~flag``.
* Verdict. ``D = D_old & ~flag | D_old & ~default_fail`` in one AO22 (cluster 24), with ``~default_fail`` from
  the second repeater.
* Control bits. ``bit' = ~ctrl_rst & (load ? data : bit)`` with ``load = write_ctrl & write_strobe[0]``: an AOI21
  wired as a NOR2 of the two QN gives ``load`` and an INV ``~load``, an AO22 selects between the complements of the
  data and the bit, and a NOR2 with the control reset turns it back. ``default_fail`` sits in cluster 6 and
  ``empty_irq_mask`` in cluster 63, both on ``clk_ctrl`` leaves.
* Repeaters. ``default_fail``'s QN runs through INVs in clusters 14 and 64 to the verdict.
* Read data. ``D = D_old | read_step & read_ctrl & bit & ~ctrl_rst`` for bits 1 and 2, with ``read_step &
  read_ctrl`` as an AOI21 of the two QN and ``bit & ~ctrl_rst`` as a NOR2 of the bit's QN and the reset; bit 10
  is ``D_old | read_step & read_status & ~ctrl_rst``. The read data take the reset from their own INV (cluster 2),
  so that the INV in cluster 6 drives only the control bits.
* Interrupt. The AO332 on ``irq_q``'s D input takes the empty-set flag in true form on its C2 pin, from an
  INVxp33 whose net also feeds read data bit 2. C2 alone now takes ``flag & ~mask``, a NOR2 of the flag's QN and
  the mask (cluster 15).

Each expression equals the patched RTL in every state, reset cycles included, and the equivalence check proves the
routed netlist against the patched RTL.

Spares and nets
---------------

=======  ==============================================  =================  ========
Cluster  Cells used                                      Change             Distance
=======  ==============================================  =================  ========
32       NAND2, AOI21, AO22, flop                        flag, read stage   1.0 um
2        AOI21, NOR2, AO22, INV                          read data bit 1    2.5 um
24       AO22                                            verdict            10.5 um
33       NAND2, NOR2, AO22                               flag decode        15.2 um
31       NAND2, AO22, INV, flop                          flag, check stage  18.6 um
6        flop, AO22, NOR2, AOI21, INV                    default_fail       19.7 um
7        NOR2, AO22                                      read data bit 10   22.8 um
0        NOR2, AO22                                      read data bit 2    27.0 um
40       NAND2, NOR2                                     flag decode        33.3 um
15       INV, NOR2                                       interrupt          39.1 um
63       flop, AO22, NOR2, INV                           empty_irq_mask     44.7 um
14, 64   INV each                                        repeaters          40.0, 19.8 um from their points
=======  ==============================================  =================  ========

Distances run from the register (or, for the decode, the centre of the leaf value registers) to the middle of the
cluster; a repeater's from the point a third or two thirds of the way from cluster 6 to cluster 24. The 74
rerouted nets are the 33 new ones (``d1_*``), the register outputs and the route term that gained loads, the four
old D nets, the empty-set flag's true form that lost a load, the four spare flops' outputs and the 13 tie nets that
lost pins. No wire was drawn on M1. Wire length went from 279,413 to 281,016 um and vias from 212,469 to 212,897.
58 clusters are untouched, and every kind is left in at least 62 clusters.

The change's incremental global route reported no overflow and wrote no congestion report, and its database
(``build/d1/flow/eco_grt.odb``, saved before detailed routing) holds no gcell edge over capacity on M2 to M7, read
from its grid with a short script that is not kept in the project (D0's ``5_1_grt.odb`` reads the same). Detailed
routing of the change therefore started with no overflow anywhere, the region of the D1 nets included, and ended
with no violation.

The ``default_fail`` stages are 82.5 um (flop to the first INV, with the local loads), 61.4 um and 74.8 um, and the
slowest new net at SS is the mask flop's output at 235.3 ps (85.3 um, 14.6 fF), against the library's 320 ps.

Timing
------

Setup at SS and hold at FF on the D inputs that D1 feeds, with the flow's extraction of each layout:

===================================================  ===========  ===========  ==========  ==========
D input                                              setup D0     setup D1     hold D0     hold D1
===================================================  ===========  ===========  ==========  ==========
``u_verdict.out_pass``                               585.5 ps     395.2 ps     41.6 ps     55.8 ps
``u_regs.irq_q``                                     660.9 ps     551.9 ps     35.5 ps     53.6 ps
``u_axi.rdata_q[1]``                                 495.1 ps     437.8 ps     52.2 ps     66.0 ps
``u_axi.rdata_q[2]``                                 486.2 ps     384.3 ps     53.4 ps     86.1 ps
``u_axi.rdata_q[10]``                                523.6 ps     438.0 ps     48.2 ps     72.1 ps
``spare_32_flop`` (read stage of the flag)           not used     341.4 ps     not used    81.1 ps
``spare_31_flop`` (check stage of the flag)          not used     782.3 ps     not used    16.4 ps
``spare_6_flop`` (``default_fail``)                  not used     1,510.6 ps   not used    77.5 ps
``spare_63_flop`` (``empty_irq_mask``)               not used     1,517.3 ps   not used    59.7 ps
===================================================  ===========  ===========  ==========  ==========

The flag's read stage is the longest new path: four gate levels from the leaf value registers, 48 to 75 um of wire
on the pair terms. The check stage's hold (16.4 ps) is the INV between two flops of neighbouring clusters.

Sign-off
--------

``signoff run signoff/urpf_d1.toml --record`` (32 minutes on four threads) gave SIGNOFF PASS with an empty
pending list and wrote D1's rows of runs/signoff.csv, and ``signoff run signoff/urpf_d1.toml --release`` then
passed on the same layout with the record matched::

    PASS  frozen       9 of 9 items passed, 115 s
            note: layer/M1: frozen.except allows 70 changes
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  mutants      2 of 2 items passed
            all: 30 of 30 caught; control: 19 of 20 caught (survivor: u_level8.count_valid's reset, as in D0)
    PASS  faults       2 of 2 items passed, 160 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=16846 ... wire_length_um=2.8102e+05 power_mw=126.7 period_ns=1
             setup_slack_ns=0.089951 hold_slack_ns=0.013717
    SIGNOFF PASS urpf_d1: 31 passed; not applicable: antenna, rebuilt, levels

====================================  ==============  ==============
Figure                                D0 (r33)        D1 (r35)
====================================  ==============  ==============
Setup at SS                           +90.0 ps        +90.0 ps
Hold at FF                            +13.1 ps        +13.7 ps
Power on the lookup traffic           126.7 mW        126.7 mW
Drop, VDD and VSS                     2.64%, 0.82%    2.64%, 0.82%
Wire length                           279,413 um      281,017 um
Cells added, removed, moved, resized  (base)          0, 0, 0, 0
====================================  ==============  ==============

The frozen table keeps ports, placement, base layers, pins, pin order, outline, clock tree and M1 from D0's final
DEF. The check counts a V1 cut with its M1 pad as an M1 shape, so the nets whose new pins took new V1 cuts are
named under the table's exceptions by group (the change's own nets by one pattern, 39 others by name), with that
reason; the layout XOR stands for M1. The worst setup and
hold paths are D0's. Both faults are caught in the bench run that carries D1's verdict, traffic and mask runs.

``make signoff`` from an empty build folder on commit 88d67f8 then built A0, A1, B0, C0, D0 and D1 once each in 158
minutes, gave SIGNOFF PASS for all six with their records matched and passed every own check ("signoff: 0 steps
failed"). Its D1 DEF is byte for byte this run's, and A0's, A1's, B0's, C0's and D0's are those of the previous
whole run.

Checks
------

* ``make d1-equiv``: the routed netlist against the patched RTL, with the change's register list pointing the four
  new registers at their spare flops, from the two resets (``EQUIV_FROM_RESET``), equivalent in 6 s. Without a
  reset the checker proves the true layout equal as well, but on the self-test's wrong RTL it gives no answer
  (exit 2: its random runs found the paired registers differing and no port showing it), so the D1 jobs start from
  reset. ``make d1-equiv-selftest``: the same netlist against a copy of the RTL whose set-1 flag leaves out the
  mode term is found different at ``vrd_pass`` (exit 1).
* ``make d1-xor``: 44 layers compared, 12 differ (V1 to V6, M2 to M7), none below V1; the copy with one cell moved
  fails on the base layers (``make d1-xor-selftest``).
* ``make d1-clock-tree``: the tree check passes on D1 at every corner and mode (sign-off's frozen check finds the
  clock tree unchanged), and its broken-tree and missing-rule cases fail.
* ``make d1-final-check``: SLVT 5.6%, 52.2% utilization, 35 spares in use, every other spare's inputs tied, all
  spare flops on a clock leaf and a chain, 28.6 um coverage.
* ``make d1-reset-sim``: the four-state reset simulation of the RTL and of the final netlist passes, and now reads
  ``CTRL`` once after the reset (0 in every layout), so that the new bits' reset through their D inputs shows on
  the read data. ``make d1-reset-selftest``: a copy of D1's RTL whose ``default_fail`` has no reset fails it
  (``RESET CTRL reads 0000000X``).
* ``make d1-scan-shift``: 16 chains, 4,252 flops, at most 272 a chain, through the four rewired spare flops.
* ``make d1-views``: D1's views pass the views check and its abstract equals D0's.
* ``make bench-d1``: D0's twelve runs with the D1 setting and the six D1 runs pass in Verilator, in the four-state
  simulator and from a random start (54 runs); ``make bench-d1-on-d0``: every D1 run fails on D0's RTL in both
  simulators.

What failed on the way
----------------------

* The first script used an AOI21 with B on its tie net as a NAND2 and an AO22 with its B pins tied as an AND2. The
  final check fails a spare in use with a tied input, so the decode was rebuilt from AO22s with both halves on one
  pair.
* The first irq term took the empty-set flag from the INVxp33's net, and sign-off's electrical check failed five
  pins of that net at 337 ps of transition (limit 320). The NOR2 now takes the flag's QN.
* A sub-make in D1's run folder reached the flow's own rule for ``gds.done`` there and rebuilt D0 from synthesis in
  that folder. D1's stage files now have names of their own (``eco.done``, ``layout.done``).
* Four nets listed under the frozen table's exceptions took their new pins without a new V1 cut, and the check
  fails an exception that matches nothing; they were taken off the list.
