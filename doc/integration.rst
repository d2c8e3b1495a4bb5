Ejea-uRPF integration notes
===========================

Ejea-uRPF is delivered as one hard block, ``urpf``, for each 400 Gb/s port group. These notes give what chip
integration needs beyond the port list of *Ejea-uRPF interface*.

Views
-----

``make views`` builds the hand-off views of A0 under ``build/views``, of A1 under ``build/views-a1``, of B0 under
``build/views-b0``, of C0 under ``build/views-c0``, of D0 under ``build/views-d0`` and of D1 under
``build/views-d1``, and checks them: the LEF reads back with every port, each Liberty file has every port and an arc from ``clk_core`` to ``vrd_valid``, and the
fast model's clock-to-output is below the slow one's. The abstract blocks M1 to M7 and gives VDD and VSS as pins on
the M8 and M9 straps, where the chip's grid joins them.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, with the kit's cells and the SRAM macros as references
   * - LEF
     - the abstract for the chip's floorplan and router
   * - Liberty, one file for each corner
     - the timing model at SS, TT and FF, each written in a session of its own, with the SRAM macros on their
       typical view (below)
   * - Verilog netlist
     - gate-level simulation and equivalence at the chip level
   * - SPEF
     - the block's own parasitics for flat timing, one file for every corner because the kit has one set of
       extraction rules
   * - SDC, one file for each mode
     - the constraints that the block was closed to

The SRAM macros have a typical view only, which the block's timing takes at every corner with a derate of 1.10
late and 0.90 early. Every setup and hold figure in these notes, and every arc of the timing models that passes
through a macro, is therefore an estimate. The margins that the worst SRAM paths keep with the macros scaled to the
kit's own corner spread are listed with the block's known weaknesses.

Revisions
---------

A0 and A1 are one layout, and A1 changes only wires and vias from V1 up, so both revisions share one abstract
(``make views`` compares the two LEF files and finds them equal), one floorplan slot and one pin map. Each has
its own timing models, netlist and parasitics, written from its own layout. For the chip the differences are these.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - Loose lookup that ends on set 0
     - passes
     - fails
   * - ``IRQ_STATUS`` bit 2, ``empty_set``
     - reads 0
     - sticky flag of empty-set lookups, cleared by any write to ``IRQ_STATUS``
   * - ``irq`` causes
     - ``update_done`` and ``update_error``, each under its ``IRQ_ENABLE`` bit
     - the same, and ``empty_set``, which has no enable bit
   * - ``STATUS`` bit 8, ``revision``
     - 0
     - 1

Software reads ``STATUS.revision`` to tell the revisions apart. A driver that serves both should clear
``IRQ_STATUS`` with a write of ``0x7`` and treat bit 2 as a cause only where ``revision`` is 1.

B0, the 1.2 GHz grade
---------------------

B0 is a new layout of A1's function for a chip whose pipeline runs at 1.2 GHz. It drops into A0's place: its
abstract is the same file as A0's and A1's (``make views`` compares them), so the floorplan slot, the pins and
their order, the outline, the supply straps and the bump alignments below are unchanged. Software sees an A1
(``STATUS.revision`` reads 1) with the same register map and interrupt causes. Its timing models, netlist,
parasitics and SDC are its own. For the chip the differences from A1 are these (B0: run r26; A1: runs r16, r17
and r14, since A1 keeps A0's tree, ports and grid).

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - B0
   * - ``clk_core``, ``clk_ctrl``
     - 1.0 GHz, 500 MHz
     - 1.2 GHz, 600 MHz, still from one source with aligned rising edges
   * - Budget outside the block, lookup, verdict and scan, AXI4-Lite, ``irq``
     - 400, 450, 900 and 1,000 ps
     - 333, 375, 750 and 833 ps
   * - Insertion at SS, skew over both clocks
     - 265 ps, 17.4 ps
     - 288.5 ps, 21.7 ps
   * - Hold margin at the inputs at FF: scan, AXI write, AXI read, lookup
     - 10.4, 16.2, 21.4 and 16.7 ps
     - 17.3, 16.7, 22.2 and 25.9 ps
   * - Power on the workload
     - 130.4 mW
     - 98.9 mW
   * - Worst static drop over the four alignments
     - 2.74%
     - 2.13%
   * - Worst static drop 3 to 20 um off them (four moves)
     - 3.44%, over the limit
     - 2.58%
   * - SRAM clocks
     - free-running
     - gated, each macro's clock stops in cycles with no access to it or to its stage

The chip's own tree must allow for B0's insertion, which stays within the limit of 350 ps. The B0 power is lower
than A1's although the clocks are faster, because the SRAM views charge their clock pins on every edge and B0
stops those clocks when the macros are idle. It depends on the traffic more than A1's does: a table whose lookups
reach the last levels clocks their SRAMs in more cycles (run r18). In scan shift the SRAM gates follow the
macros' enables, which the chains then drive, so the SRAMs may be written while shifting, as in A1.

C0, the compact derivative
--------------------------

C0 is a new layout of A1's function at A0's clocks in a smaller outline, for the cost-reduced line card. Software
sees an A1 (``STATUS.revision`` reads 1) with the same register map and interrupt causes, and the ports, their
directions and their timing budgets are A0's. The outline, the pin positions and the abstract are C0's own, so C0
takes a floorplan slot of its own and its own LEF (``build/views-c0/urpf.lef``); its timing models, netlist,
parasitics and SDC are written from its layout like the others. For the chip the differences from A1 are these
(C0: run r28; A1: runs r16, r17 and r14).

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - C0
   * - Die
     - 265.68 x 192.24 um, 51,074 um2
     - 244.08 x 177.12 um, 43,231 um2
   * - Lookup pins, west edge, M6
     - y = 32 to 186.2 um
     - y = 32 to 171.1 um
   * - Verdict pins, east edge, M6
     - y = 76.1 to 116.1 um
     - y = 68.6 to 108.6 um
   * - AXI4-Lite and ``irq`` pins, south edge, M5
     - x = 40 to 172.7 um
     - x = 110 to 226 um
   * - Clock and reset pins, south edge, M5
     - x = 4 to 16 um
     - x = 4 to 16 um
   * - Scan pins, north edge, M7
     - x = 53.1 to 212.5 um
     - x = 48.8 to 195.3 um
   * - Insertion at SS, skew over both clocks
     - 265 ps, 17.4 ps
     - 271.9 ps, 24.4 ps
   * - Hold margin at the inputs at FF: scan, AXI write, AXI read, lookup
     - 10.4, 16.2, 21.4 and 16.7 ps
     - 24.4, 24.4, 26.0 and 22.3 ps
   * - Power on the workload
     - 130.4 mW
     - 82.3 mW
   * - Worst static drop over the four alignments
     - 2.74%
     - 1.21%
   * - Worst static drop 3 to 20 um off them (four moves)
     - 3.44%, over the limit
     - 1.59%
   * - SRAM clocks
     - free-running
     - gated, as in B0

The pins keep their order along each edge. The bump alignments follow the rule of the Power section in C0's own
coordinates, from its lower left corner: each instance must be placed so that every bump centre lies at 25 or
75 um (modulo 100 um) in x and y. With a die 177.12 um tall each net has two bump rows over the block at every
alignment, and at the origin VDD has six bumps over the block and VSS four. Like B0, C0 draws less power than A1
because its SRAM clocks stop when the macros are idle, and its power depends on the traffic in the same way.

D0, the deep-table derivative
-----------------------------

D0 is a new layout of A1's function with deeper tables, for the edge chip. Levels 5 to 9 hold 256 nodes each and
the leaf table 8,192 leaves, so node commands at levels 5 to 9 use all eight bits of ``NODE_ADDR.node``, a leaf
block may end at leaf 8,191, and ``STATUS.deep_tables`` (bit 9) reads 1 (interface notes, Tables and scan in D0).
Otherwise software sees an A1: the same registers, interrupt causes and ``STATUS.revision``. The ports, their
directions and timing budgets are A0's, and the clocks are A0's. The outline, the pin positions and the abstract
are D0's own (``build/views-d0/urpf.lef``). For the chip the differences from A1 are these (D0: run r33; A1: runs
r16, r17 and r14).

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - D0
   * - Die
     - 265.68 x 192.24 um, 51,074 um2
     - 311.04 x 222.48 um, 69,200 um2
   * - Lookup pins, west edge, M6
     - y = 32 to 186.2 um
     - y = 32 to 216.5 um
   * - Verdict pins, east edge, M6
     - y = 76.1 to 116.1 um
     - y = 91.2 to 131.2 um
   * - AXI4-Lite and ``irq`` pins, south edge, M5
     - x = 40 to 172.7 um
     - x = 90 to 200 um
   * - Clock and reset pins, south edge, M5
     - x = 4 to 16 um
     - x = 4 to 16 um
   * - Scan pins, north edge, M7
     - x = 53.1 to 212.5 um
     - x = 62.2 to 248.8 um
   * - Insertion at SS, skew over both clocks
     - 265 ps, 17.4 ps
     - 310.1 ps, 29.5 ps
   * - Hold margin at the inputs at FF: scan, AXI write, AXI read, lookup
     - 10.4, 16.2, 21.4 and 16.7 ps
     - 20.3, 19.3, 19.5 and 12.2 ps
   * - Power on the workload's lookup traffic
     - 130.4 mW (whole run)
     - 126.7 mW, 119.4 mW of it in the SRAMs
   * - Worst static drop over the four alignments
     - 2.74%
     - 2.64%
   * - Worst static drop 3 to 9 um off them (four moves)
     - 3.44%, over the limit
     - 2.85%
   * - Table sizes
     - 64 nodes at levels 5 to 9, 4,096 leaves
     - 256 nodes at levels 5 to 9, 8,192 leaves
   * - SRAMs during scan shift
     - enables from shifting flops, tables written at random
     - not read or written while ``scan_en`` is high
   * - SRAM clocks
     - free-running
     - gated, as in B0, with the gates' test enables on ``scan_en``

The pins keep their order along each edge. The bump alignments follow the rule of the Power section in D0's own
coordinates. With a die 222.48 um tall each net has two bump rows over the block at every alignment. D0's
power is given over the workload's lookup traffic, after the tables are programmed, in which the deep sweeps
read every level's macros in most cycles; over a whole run that is mostly table programming it read 96.6 mW
(run r30). The drop is worst at leaf bank 4 in the northeast corner, on the net whose nearest bump row lies
farthest below the north edge, and its margin is small off the alignments (2.85% at a move of 9 um in x), so the
rule on the bump alignments matters for D0 as for A0. After a scan test the tables must be loaded again, since the
first edges after ``scan_en`` falls act on the shifted state.

D1, the metal stepping of D0
----------------------------

D1 is made from D0's layout as A1 was made from A0, from V1 up only, so D0 and D1 share one abstract (``make
views`` finds ``build/views-d1/urpf.lef`` equal to D0's), one floorplan slot, one pin map and one set of bump
alignments. Each has its own timing models, netlist and parasitics. For software the differences are these
(interface notes, Default route and interrupt mask in D1).

.. list-table::
   :header-rows: 1

   * - Item
     - D0
     - D1
   * - ``CTRL`` bit 1, ``default_fail``
     - reads 0, ignores writes
     - while set, a lookup whose leaf value is 1 fails in strict, feasible and loose modes
   * - ``CTRL`` bit 2, ``empty_irq_mask``
     - reads 0, ignores writes
     - while set, ``IRQ_STATUS.empty_set`` does not raise ``irq``
   * - ``STATUS`` bit 10, ``default_check``
     - 0
     - 1
   * - First verdict that uses a new ``default_fail``
     - (no such bit)
     - the one registered at the third ``clk_core`` edge after the write is accepted

Software keeps the default route's interfaces in set 1, and set 1 is an ordinary set while ``default_fail`` is
clear. Mode off, and every lookup while ``CTRL.enable`` is clear, still pass. A driver that serves both steppings
reads ``STATUS.default_check`` before it writes bits 1 and 2, and with both bits clear D1 answers every lookup and
register access as D0.

For the chip nothing else changes. The cells, their places, the ports, pins, pin order, outline, clock tree and M1
are D0's (sign-off's frozen check against D0's routed layout, run r35), and the layout XOR of the two GDS files
finds differences on V1 to V6 and M2 to M7 only.

.. list-table::
   :header-rows: 1

   * - Item
     - D0 (run r33)
     - D1 (run r35)
   * - Setup at SS, worst of both modes (estimate)
     - +90.0 ps
     - +90.0 ps
   * - Hold at FF, worst of both modes (estimate)
     - +13.1 ps
     - +13.7 ps
   * - Clock insertion at SS, skew over both clocks
     - 310.1 ps, 29.5 ps
     - 310.2 ps, 29.6 ps (the same tree; the rewired wires nearby add 0.1 ps)
   * - Power on the workload's lookup traffic
     - 126.7 mW
     - 126.7 mW
   * - Static drop at the origin alignment
     - 2.64%
     - 2.64% (VDD, leaf bank 4), as D0
   * - Worst static drop at the other three alignments, and at four moves off them
     - 2.60%, 2.85%
     - 2.60% (VSS), 2.85% (VDD at the 9 um move), run r36
   * - Port timing budgets, pins, abstract
     - D0's
     - D0's, unchanged

Pins and placement
------------------

The block is a rectangle of about 1.4:1. Signals use M2 to M7, and the block leaves M8 and M9 to the chip's grid,
which joins the block's M9 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``lkup_*``
   * - east
     - ``vrd_*``
   * - south
     - ``s_axi_*`` and ``irq``; ``clk_core``, ``clk_ctrl``, ``rst_core_n`` and ``rst_ctrl_n`` at the west end
   * - north
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_ctrl`` (500 MHz) must come from one source with aligned rising edges, because
every path between them is timed as synchronous. Both enter at the southwest corner, where the chip's clock spine
passes. The block's insertion delay is balanced against the parser and forwarding pipeline, so the chip's tree must
allow for the block's measured insertion (see the README) and for the limit of 350 ps. Both clocks must run while
either reset is asserted. ``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles and ``rst_ctrl_n`` for
at least 4 ``clk_ctrl`` cycles. The reset pins are asynchronous and are synchronized inside.

Port timing
-----------

The budgets below count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``lkup_*`` in, ``lkup_ready`` out
     - ``clk_core``
     - 400 ps
   * - ``vrd_*`` out
     - ``clk_core``
     - 450 ps
   * - ``s_axi_*`` in and out
     - ``clk_ctrl``
     - 900 ps
   * - ``irq`` out
     - ``clk_ctrl``
     - 1,000 ps
   * - ``scan_*`` in functional mode
     - ``clk_core``
     - 450 ps

Every input is assumed driven by a BUFx4 and every output loaded with 10 fF. The timing models keep arcs from
``scan_en`` to ``scan_out``, which the block's SDC declares false in functional mode (``scan_out`` is its chain's
end gated by ``scan_en``, which is static there), so the chip's constraints need the same false path. The reset pins
appear in the models as setup checks against their own clock, from the bound that the block's SDC puts on them. In scan shift both clocks run at
100 MHz and every port has 3 ns.

Flat timing at the chip usually reads a few ps of hold worse than the block alone. The block leaves the margins
below at its inputs, at FF with the budgets above (run r16). Internal paths keep at least 16.9 ps.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Hold margin at FF
     - Worst endpoint
   * - ``scan_in``, ``scan_en``
     - 10.4 ps
     - ``scan_in[9]`` to a spare flop's scan input
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_bready``
     - 16.2 ps
     - ``s_axi_wdata[25]``
   * - ``lkup_*``
     - 16.7 ps
     - ``lkup_addr[110]``
   * - ``s_axi_ar*``, ``s_axi_rready``
     - 21.4 ps
     - ``s_axi_araddr[7]``
   * - ``rst_core_n``, ``rst_ctrl_n``
     - not timed for hold
     - the synchronizers' first stages

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Its grid runs from M1 and M2 follow-pins through
straps on M5, M6 and M7 to M8 and M9, which are filled with 0.48 um straps 0.04 um apart, VDD and VSS in turn. The
M9 straps are the block's supply pins, and the block leaves no room on M8 or M9 for other wires.

For sign-off we assume that the chip's bumps over the block form a staggered array of 100 um pitch for each net,
VDD at (25 + 100i, 25 + 100j) um from the block's origin and VSS half a pitch away. Each bump whose centre lies over
the block lands on a pad of 30 um square centred on it, and the pad joins every M9 strap of its net under it. The
two nets' bumps together stand 70.7 um apart, and a bump at that spacing is about 35 um across, so a 30 um square
(about the area of a 35 um round pad) is what each bump lands on. The chip must give each bump at least that
footprint on the block's M9. The footprint matters: with 16 um pads the VSS drop reads 3.5% and fails.

The chip places eight instances under one array, so each instance sees the array at its own phase. Each instance
must be placed so that, in the block's own coordinates, every bump centre lies at 25 or 75 um (modulo 100 um) in
both x and y. That allows the alignment above and the three that a move of half a pitch in x, in y or in both
gives, in which VDD and VSS trade places. A mirrored instance follows the same rule in its own coordinates.

The static drop inside the block, from the pads to the cells and macros, must stay within 3% of the supply. It
reads as follows in the four alignments.

.. list-table:: Static drop at SS (sign-off, runs r12 and r14; macro power is an estimate)
   :header-rows: 1

   * - Array moved by
     - VDD
     - VSS
   * - nothing (sign-off)
     - 1.05%
     - 2.74%
   * - 50 um in x
     - 2.74%
     - 0.94%
   * - 50 um in y
     - 0.93%
     - 2.68%
   * - 50 um in x and y
     - 2.74%
     - 1.05%

The alignment must be kept exactly. In every alignment one net has only four bumps over the block, and the SRAMs at
the east edge lie 90.7 um past that net's last bump column. Nearly all of that drop builds up in the M8 straps that
carry the current east, and M8 is already filled, so the grid has no room to absorb a move. Moving the second
alignment by 3 um in x and in y reads 3.00% on VDD and fails. A move of 9 um west reads 3.21% on VSS, and a move
that leaves one net a single row of bumps over the block reads 3.4% or more.

A chip grid that feeds the block otherwise, or whose own drop to the bumps is not small, must share the 3% between
the levels, since the drops add.

Test
----

There are 16 scan chains of at most 600 flops, each in one clock domain: 11 on ``clk_core`` and 5 on ``clk_ctrl``.
Each chain inverts (the kit's scan flop has only QN). ``scan_out`` reads 0 while ``scan_en`` is low. Clock gates
open while ``scan_en`` is high.
