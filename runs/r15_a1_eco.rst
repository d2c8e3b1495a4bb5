A1 metal-only change on the r12 layout
======================================

A1 was made on the routed database of r12 by ``make a1 A0_WORK=build/flow-a0r12``: the patched RTL was
synthesized with the flow's own script (15,688 cells, A0's registers plus ``u_counters.empty_seen_q``), and
``flow/eco_a1.tcl`` rewired 13 spare cells in five clusters, rerouted 32 nets and wrote the A1 database. The
flow's final step and GDS merge then gave its DEF, netlist, parasitics and GDS. The change, the final step and
the GDS take under half a minute, and a second run gave the same DEF and the same report.

Gates
-----

Every flop of the design has only QN, so a register is available in true form only where synthesis put an
inverter after it. The script therefore takes each register's QN, which is its exact complement in every state,
and builds the terms from that.

* Verdict. ``D = (D_old & ~null_route) | (D_old & ~mode[1])`` in one AO22, with ``~null_route`` and
  ``~mode[1]`` on the QN of ``u_set.check_null_route`` and ``u_set.check_mode[1]``. An AOI21 fed from
  the QN of ``check_mode[1]`` as if it were mode bit 1 would fail off-mode lookups on set 0 and pass loose ones.
* Empty-set flag. A spare ``clk_core`` flop holds the flag, with
  ``D = (event & ~core_rst) | (flag & ~clear & ~core_rst)``. The event and the clear come from the QN of
  ``u_counters.ev_empty_q`` and ``u_regs.write_irq_status_q`` and are inverted back by the INV and by the NAND2
  with both inputs on one net. ``~core_rst`` is the QN of ``u_rst_core.stage2``.
* Interrupt. ``D = D_old | (flag & ~ctrl_rst)``, the flag term being NOR2(flag QN, INV(QN of
  ``u_rst_ctrl.stage2``)).
* Read data bit 2. ``D = D_old | (read_irq_status & read_step & flag & ~ctrl_rst)``, with
  ``read_irq_status & read_step`` as NOR2 of the two QN and the flag term shared with the interrupt.
* Read data bit 8. ``D = D_old | (read_status & read_step & ~ctrl_rst)``, with the control reset's QN
  straight into the AO22.

Each expression equals the patched RTL in every state, reset cycles included, and the equivalence check
proves the routed netlist against the patched RTL register by register.

Spares and nets
---------------

=======  =============================  =================  ========
Cluster  Cells used                     Change             Distance
=======  =============================  =================  ========
17       AO22                           verdict            13.9 um
16       INV, NAND2, NOR2, AO22, flop   empty-set flag     11.2 um
6        INV, NOR2, AO22                interrupt          20.4 um
7        NOR2, AO22                     read data bit 2    26.1 um
2        NOR2, AO22                     read data bit 8    2.8 um
=======  =============================  =================  ========

Distances run from the register to the middle of the cluster. The 32 rerouted nets are the 12 new ones
(``a1_*``), the four old D nets and nine register outputs that gained loads, the five tie nets that lost pins,
the flag flop's chain net, and one scan-enable net that the router moved onto the M2 part of
``spare_16_flop``'s SE pin. No wire was drawn on M1. Wire length went from 230,237 to 230,885 um and vias from
199,036 to 199,187.

Timing
------

Setup at SS and hold at FF on the D inputs that A1 feeds, with extracted parasitics:

================================  ===========  ===========  ==========  ==========
D input                           setup A0     setup A1     hold A0     hold A1
================================  ===========  ===========  ==========  ==========
``u_verdict.out_pass``            677.0 ps     551.8 ps     36.9 ps     58.3 ps
``spare_16_flop`` (flag)          not used     550.0 ps     not used    33.3 ps
``u_regs.irq_q``                  1,565.3 ps   400.8 ps     52.1 ps     79.8 ps
``u_axi.rdata_q[2]``              558.6 ps     394.8 ps     52.7 ps     82.2 ps
``u_axi.rdata_q[8]``              538.8 ps     482.9 ps     46.6 ps     43.7 ps
================================  ===========  ===========  ==========  ==========

The flag path into the control clock is the longest new one: the flag flop's QN runs to cluster 6, near the
interrupt register, and on to read data bit 2::

    1257.3 ^ spare_16_flop/CLK (SDFHx1_ASAP7_75t_R)
    1448.2 ^ spare_16_flop/QN (SDFHx1_ASAP7_75t_R)
    1631.4 v spare_6_nor2/Y (NOR2x1_ASAP7_75t_R)
    1734.2 v spare_7_mux/Y (AO22x1_ASAP7_75t_R)
     394.8   slack (MET)

The design's worst slacks did not move: 76.9 ps on ``clk_core`` and 149.6 ps on ``clk_ctrl`` at SS, 11.0 and
18.1 ps of hold at FF. The final check passes on A1 with 13 spares in use.

Sign-off
--------

The whole run on A1 (``make a1-signoff A0_WORK=build/flow-a0r12``, 18 minutes on four cores) passes placement,
size, structure, crossings, equiv, rtl, macros, grid, routing, drc, lvs, power, ir, every timing check and the
goals, the four ``cells_*`` goals at 0::

    FAIL  frozen       7 of 8 items passed, 89 s
            fail layer/M1: 32 changes: _03741_ (VIA12 new at 225.531 47.097), ... and 27 more
    PASS  routing      6 of 6 items passed, 603 s
    PASS  drc          3 of 3 items passed, 1059 s
    figures: setup_slack_ns=0.082185 hold_slack_ns=0.011955 wire_length_um=2.3089e+05 power_mw=130.44

The layout XOR of the two GDS files finds differences on V1 to V6 and M2 to M7 only (M4 the largest at
8.69 um2), and none on M1, V0 or the base layers. The frozen check counts each new or removed VIA12 as an M1
change, since the via's landing is drawn on M1. All 32 changes are such vias on cell pins, which a spare
rewired on ASAP7 cannot avoid, and their landings lie inside the pins' own M1.

What failed on the way
----------------------

* The first run took clusters change by change, so the interrupt took cluster 2, next to the read-data
  registers, and bit 8 went to a cluster 33.7 um away. The script now settles the closest pair of change and
  cluster first.
* The equivalence check paired registers by synthesis's register map and found no partner for the spare flop
  (no answer, exit 2). The script now writes which cell holds ``u_counters.empty_seen_q``, and the check's
  copy of the map points there; the cells keep their names. Sign-off's equiv and rtl paired the flop with no
  setting. A0's layout against the A1 RTL is found different (read data bit 8), as it must be.
* The bench fails two A1 runs (``test=axi`` and ``test=a1_reset_core``, irq high after the flag cleared) on the
  RTL, the synthesized and the final netlist alike, so bench, coverage, mutants and gatesim fail on A1. The
  netlists follow the RTL, so this lies between the RTL and the bench.
* ``record`` has no row for A1 yet.

Not checked on A1: the scan shift, the reset simulations and the clock-tree check. The kit's deck ran on 108 of
540 windows, which included each of the five clusters.
