D1 hardening: equivalence self-test time, reset edge, drop off the origin
=========================================================================

Run r36 changed no RTL, layout, constraint or limit. It read why D1's equivalence self-test took anywhere from a
minute and a half to forty minutes, gave the self-test a shorter route to its difference, made the bench's model
take one edge for the control reset's clear of D1's two bits, and ran D1's drop at D0's other alignments and
moves. Every run below used the r35 layout (D1's routed netlist, byte-identical to the release's).

Self-test time
--------------

The self-test proves D1's routed netlist against a copy of the patched RTL whose set-1 flag leaves out the mode
term (design review D6), from the two resets. The difference shows only where a lookup of set 1 in mode off meets
``CTRL.default_fail`` set, so the trace must hold a write of ``CTRL`` (word 1 of a 12-bit address), no reset for
the 25 cycles of the pipeline, and a leaf value of 1. The checker's verbose log (tools/README.rst names the
setting) shows the order of its work: the ladder of synthesis stages (5 s), a first unguided random walk (7,672
frames, no difference), an attempt at a relation between the registers, and then walks guided by that attempt. The
guided walk found the difference at frame 1,678, the same frame in every run.

With four threads the walk runs beside the relation search and ends the run. The checker takes no more threads
than the CPUs that it may use, and with one the walk waits until the relation search has spent its share of the
3,600 s budget. The first three rows are clean runs of the make stage's job at its thread count.

==================================================  ==========  ======  =============  ===============
Job                                                 Threads     Time s  Exit           Witness frames
==================================================  ==========  ======  =============  ===============
inputs free (make stage's job), clean run 1         4           106     1              1,678
inputs free, clean run 2                            4           108     1              1,678
inputs free, clean run 3                            4           104     1              1,678
inputs free, no stage hints                         4           104     1              1,678
inputs free, VCD of the difference as a hint        4           109     1              1,678
inputs free, at most one difference reported        4           106     1              1,678
inputs free                                         1           2,348   2 (no answer)  (share used up)
inputs free, budget 600 s                           1           516     2 (no answer)  (share used up)
inputs free, one CPU                                4 (1 used)  2,489   2 (no answer)  (share used up)
inputs free, a step budget of 10^9                  4           41      2 (no answer)  (walk left out)
inputs free, a step budget of 10^8                  4           14      2 (no answer)  (walk left out)
AXI write channel held, run 1                       4           61      1              344
AXI write channel held, run 2                       4           62      1              344
AXI write channel held, run 3                       4           62      1              344
AXI write channel held                              1           220     1              62
AXI write channel held, again                       1           211     1              62
AXI write channel held, one CPU                     4 (1 used)  330     1              62
AXI write channel held, ``make d1-equiv-selftest``  4           68      1              344
==================================================  ==========  ======  =============  ===============

The whole sign-off of release 1.4 on another machine of this kind took 2,354 s to the same refutation at frame
1,678, which matches the one-thread case here (the share ran out at 2,347 s, and there the walk found the trace in
the few seconds left). In r35's whole run the make stage took 102 s. So the time does not vary by chance: it
follows the CPUs that the checker is given, and on one it can end with no answer.

The self-test now holds ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_wstrb[0]``,
``s_axi_wdata[1]`` and ``s_axi_awaddr`` = 0x004 for the whole run (``EQUIV_HOLD``), so every write is a write of
``CTRL`` with ``default_fail`` set. Its other bits, the lookups, the resets and the macro outputs stay free. A
trace under held inputs is a trace of the free job, and the job is otherwise the make stage's, with the same
register map, resets, boxes and libraries, so it still shows that none of these hides the D6 fault. The slowest
time seen is 330 s against a 3,600 s budget, and a run with no answer still fails. A step budget in place of the
wall-clock one would have made the search repeat step for step, but under it the checker leaves out the walk and
the ladder. The true layout is proved equal in 7 s (``make d1-equiv``, this run).

Reset edge of D1's bits
-----------------------

The interface notes clear ``CTRL.default_fail`` and ``CTRL.empty_irq_mask`` at the first ``clk_ctrl`` edge after
the one at which the control reset takes effect, which is two or three edges after the pin falls. The model took
both possibilities wherever ``irq`` did not tell which, so a copy of D1 that clears the bits one edge late passed
every run. It now takes the edge from ``irq`` where ``irq`` was high before the reset, and otherwise from the pin:
in simulation the two-flop synchronizer takes effect at exactly the second edge after a fall between edges. Only
a fall in the time step of a ``clk_ctrl`` edge, which no run makes, keeps both edges. Runs without D1's setting
are unchanged (the logs of A0's and D0's 57 runs are identical but for Verilator's timing lines).

The reset runs gained eight trials of set-1 lookups under ``default_fail`` through a control reset (with both
resets, the core pin falls eight cycles after the control pin). Each checks, apart from the model, that the
verdict registered at the clearing edge fails and the next two pass, and the run fails unless both ``irq`` and
the pin told the edge in some trials.

=========================================================  ===============================  ============
Copy of D1's register file                                 Runs that fail, both simulators  Errors a run
=========================================================  ===============================  ============
bits cleared one edge late (``d1_bits_clear_late``)        ``d1_reset_ctrl``, ``_both``,    32 to 36
                                                           ``d1_a1_reset_ctrl``, ``_both``
``default_fail`` one edge early (``d1_bits_clear_early``)  the same four                    24 to 28
=========================================================  ===============================  ============

The first error on the late copy is at the verdict of the clearing edge (``vrd_pass 0, expected otherwise``).

Both copies are sign-off faults of D1 (``fails = "bench"``), caught by the joined reset runs of the sign-off
bench. The earlier bench passed the late copy in every run and caught the early one in one run only.
``make bench-d1`` passes on D1 (54 runs in three simulators, 4 minutes) and every D1 run still fails on D0's RTL.

The mask's clearing edge cannot be seen at the ports: ``irq`` is low from the edge at which the control reset
takes effect until the reset ends, and the minimum reset length covers the edge at which the mask clears. A copy
that delays only the mask's clear passes every D1 run. Only the equivalence check, from the resets, covers that
edge in the layout.

D1's sign-off was run again with the two new faults (``make d1-signoff``, 32 minutes at four threads)::

    PASS  bench        16 of 16 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 1649 s
    PASS  faults       4 of 4 items passed, 253 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urpf_d1: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are r35's to the rounding of runs/signoff.csv, so D1's rows there stand.

Drop off the origin
-------------------

``make d1-ir-alignments`` runs sign-off's power and drop checks on D1's layout with each feed file of D0's grid,
in a folder each (7 runs side by side, 16 minutes). D1 keeps D0's grid and bumps, so the origin's feed file is the
committed one (``cmp`` passes), and the power on the workload is 126.7 mW in every run, as at the origin.

=========================  ==========  ==========  ===========================
Alignment or move (um)     VDD %       VSS %       D0 (r33), worst rail %
=========================  ==========  ==========  ===========================
0, 0 (sign-off)            2.64        0.82        2.64
50, 0                      1.38        2.20        2.20
0, 50                      2.21        1.38        2.21
50, 50                     0.78        2.60        2.60
47, -3                     0.74        2.31        2.31
-3, 47                     2.33        0.76        2.33
-9, 0                      2.85        0.78        2.85
0, 20                      2.32        0.83        2.32
=========================  ==========  ==========  ===========================

The worst figure is 2.64% on VDD and 2.60% on VSS at the four alignments, and 2.85% on VDD (leaf bank 4, at the
9 um move) and 2.31% on VSS at the four moves, each within 0.01 points of D0's. The change added no cell and moved
no current, so this was expected.
