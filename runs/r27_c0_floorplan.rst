First C0 floorplan and its drop at the four alignments
======================================================

The first C0 layout (commit 5e9e94f's settings: seven columns of ``flow/columns_c0.tcl``, core 239.76 x 172.80 um,
die 244.08 x 177.12 um, A0's flow settings and constraints on B0's RTL) went from synthesis to GDS with four
threads. It was built to measure the drop of the floorplan with its grid before any work on placement, since
sign-off's power check needs a routed layout: on the placed database it stops with "extraction found no routed
net".

Two faults of the floorplan came out before placement and were fixed in it:

* The table's first channel shares (1.0, 1.1, 1.6 and 1.0 for A to D) left channel D nearly empty and channel C
  packed at placement, so the shares became 1.0, 0.9, 2.0 and 0.8.
* The router's floorplan reported one rail above the leaf pair without a via up to the straps (PDN-0257): the first
  rail above a 42 um macro on the 2.16 um grid lies 0.01 um past the macro grid's 2 um halo. Rows are now cut
  2.2 um from the macros in C0.

Drop
----

Each alignment had a feed file of its own from ``make bumps`` and a power and ir run in its own folder
(``make c0-ir-alignments`` for the three moved ones, ``--out build/c0/ir-0_0`` for the origin)::

    PASS  power        4 of 4 items passed
    figures: power_mw=82.31 macro_power_mw=76.03

=========================  ========  ========
Array moved by             VDD       VSS
=========================  ========  ========
nothing (sign-off)         0.70%     1.17%
50 um in x                 1.03%     0.73%
50 um in y                 0.74%     1.02%
50 um in x and y           1.16%     0.68%
=========================  ========  ========

With a die 177.12 um tall each net has two bump rows over the block at every alignment, VSS four bumps and VDD
six at the origin. The worst point is the southeast set bank on the net with fewer bumps, as in A0, but the
drop is less than half of A0's 2.74% because the workload draws 82 mW in place of 130 mW. The outline is
therefore kept and written into the plan, and the floorplan check holds it.

Global route, channel by channel
--------------------------------

``make congestion-map`` counts the global route's tracks per gcell and layer against the tracks left by macros,
straps and the layer adjustment, and tables the usage by channel. Its layer totals agree with the router's
report within 0.15 points. The router ended with two gcell edges one track over, with free tracks beside them.

=================  =====  =====  =====  =====  =====  =====  =================
Channel            M2     M3     M4     M5     M6     M7     gcells over 90%
=================  =====  =====  =====  =====  =====  =====  =================
A                  4.3    14.1   7.5    8.2    5.4    15.3   168
B                  4.1    15.9   13.0   13.4   14.4   18.1   232
seam               1.2    2.1    5.0    1.3    17.2   2.8    3
C                  11.7   27.7   23.6   25.3   23.2   31.3   851 (1 over 100%)
D                  1.8    13.7   7.7    11.8   6.0    14.5   21
under column 5     3.5    6.0    10.2   2.7    10.5   4.1    5
=================  =====  =====  =====  =====  =====  =====  =================

Mean usage in % by layer. Channel C takes the five 64x256 pin edges, the logic of levels 5 to 9 and the control
logic at its south end, and is the busiest, most of all on M7 and M3 at its south end. The detailed router
finished with no violation, so the channel shares were kept.

Timing and hold
---------------

The flow's final report read +46.6 ps of setup at SS (clk_ctrl +106.6 ps) and +7.8 ps of hold at FF; the run
table takes these setup figures, since sign-off's own did not finish. A whole sign-off run on this
layout was stopped after 17 checks had passed, because the layout folder was rebuilt under it by a make call
without C0's settings; the checks read before that (slack among them) passed:

* setup +53.7 ps, hold +9.3 ps at FF on ``scan_in[0]`` to ``spare_41_flop/SI``, the same scan-head wires that
  lost hold in B0.
* 1,453 hold buffers (114.8 um2) in the final layout, against A0's 1,251 (97.1 um2) and B0's 3,162 (244.0 um2).

``make c0-layer-rc`` then fitted global route's per-layer values to sign-off's extraction of this layout
(``flow/layer_rc_c0.tcl``)::

    resistance ratio  M2 0.610  M3 0.706  M4 0.962  M5 1.006  M6 0.974  M7 1.330
    capacitance ratio M2 0.768  M3 0.945  M4 0.811  M5 0.928  M6 0.869  M7 1.088
    clock nets (298) C 1399.0 fF before, 1248.3 after, 1165.3 extracted

The estimate read the scan-input wires up to 2.5 times their extracted resistance (``scan_in[2]``: 3,861 ohm
against 1,127), so global route's hold repair left them short. r28 runs with the fitted values.

Setup and hold by class
-----------------------

Sign-off's parasitics of this layout were lost with its run folder, so the setup and hold reports were run
afterwards on a copy of the layout with the flow's own extraction (``6_final.spef``), which reads about 8% more
capacitance than sign-off's. The 20 worst setup endpoints at SS::

    rank  class                          slack  endpoint
    1     clk_core register to register  46.6   u_counters.g_counter[4].low_q[31]/D   (16 stages, counter carry)
    2     clk_core register to register  56.2   u_counters.g_counter[2].low_q[31]/D
    3     clk_core register to register  58.5   u_counters.g_counter[1].low_q[31]/D
    4     SRAM input                     68.9   u_leaf.u_bank0.u_macro/addr_in[6]     (16 stages from level 9's count)
    5     SRAM input                     69.5   u_level8.memory.u_node_ram.u_macro/addr_in[5]
    7     SRAM output                    72.0   u_level8.count_partial[24]/D
    9     clk_core register to register  75.1   u_level7.read_result[11]/D
    12    clk_core register to register  79.2   u_update.wr_addr_q[7]/D
    ...   (ranks 13 to 20 between 79.9 and 88.7 ps: counters, level 8 and 9 read stages, leaf bank enables)

The worst of the other classes: scan-enable tree 105.8 ps, scan port 107.8, lookup port 127.8, verdict port
150.2, crossing 204.0, AXI 621.9. The worst hold at FF by class and port group::

    class                 slack  startpoint / endpoint
    input port            6.0    scan_in[0] / spare_41_flop/SI
    scan                  18.6   u_level9.count_mode[0] / u_level9.count_tag[2]/SI
    register to register  18.8   u_level2.count_iif[3] / u_level3.read_iif[3]/D
    SRAM pin              27.5   u_ingress.ingress_key[121] / u_dp.u_ram.u_macro/addr_in[3]
    group lookup 15.7, AXI write 15.8, AXI read 17.6, scan 6.0

The scan-head ports are the only class well below the repair margin of 20 ps.

Not checked
-----------

* Only the four alignments were run here; the moves off them were run on the signed-off layout.
