Ejea-uRPF plan
==============

Ejea-uRPF is the unicast reverse-path-forwarding check engine of the line-card chip, one instance for each
400 Gb/s port group. It takes one source-address lookup per cycle at 1.0 GHz from the ingress parser, walks a
multibit trie held in 20 single-port SRAM macros and returns a pass or fail verdict a fixed 25 cycles later. One
lookup per cycle is 1,000 M lookups/s, which covers the 595 Mpps of a 400 Gb/s group of minimum-size packets.
Software programs the tables over AXI4-Lite through an update unit that takes one lookup slot for each SRAM
write. The block is hardened flat in ASAP7 as one level, ``urpf``. The RTL is frozen at commit a85dd22; a change after
it needs a reason from a report, a review or a failing test. The ports, registers and every outcome that
can be seen outside are specified in *Ejea-uRPF interface*.

Lookup
------

The search key is ``{lkup_family, lkup_addr}``, 129 bits. For IPv4 the address is in ``lkup_addr[127:96]`` and the
lower 96 bits are taken as zero. The direct-pointing (DP) table is indexed by the top 12 bits of the key
(``key[128:117]``), so each family has 2,048 entries. Each trie level then takes the next 6 bits *b*, so level
*L* uses ``lkup_addr[122-6L : 117-6L]`` (``[116:111]`` at level 1, ``[68:63]`` at level 9). IPv4 to /32 needs four
levels and IPv6 to /64 needs nine.

* A DP entry is 19 bits. With bit 18 set it points to level-1 node ``entry[7:0]``. With bit 18 clear,
  ``entry[11:0]`` is a leaf value and the lookup ends at the DP table.
* A node holds ``child_vec[63:0]``, ``leaf_vec[63:0]``, ``child_base[15:0]`` and ``leaf_base[15:0]``. If
  ``child_vec[b]`` is set, the lookup goes on to node ``child_base + popcount(child_vec[b-1:0])`` of the next
  level, taken modulo that level's node count (256 for levels 1 to 4, 64 for levels 5 to 9, 256 in D0). Otherwise
  the lookup ends with leaf index ``leaf_base + popcount(leaf_vec[b-1:0])``, modulo the leaf count (4,096, or 8,192
  in D0).
* Both counts take the bits strictly below *b*, so ``leaf_vec[i]`` marks the last position of each run of equal
  expanded leaves. A child bit at the last level of the family (level 4 for IPv4, level 9 for IPv6) is read as a
  leaf.
* A leaf value is 12 bits. A value of 512 or more means no route. Otherwise it is the index of an interface set.
  Set 0 is the reserved null-route set.
* A set holds four 16-bit interfaces, slot 0 first. Interface 0 marks an empty slot and never matches.

.. list-table:: Verdict
   :header-rows: 1

   * - Mode
     - Pass when
     - Set 0 in A0
     - Set 0 in A1
   * - off
     - always, and no table is read
     - pass
     - pass
   * - strict
     - a route exists, the set is not set 0, and slot 0 equals ``lkup_iif``
     - fail
     - fail
   * - feasible
     - a route exists, the set is not set 0, and a non-empty slot equals ``lkup_iif``
     - fail
     - fail
   * - loose
     - a route exists, and in A1 the set is not set 0
     - pass
     - fail

While ``CTRL.enable`` is clear (its reset value) every lookup is answered as in mode off, so verdicts are defined
before software has written the tables. A lookup takes the enable bit as it stands when the lookup is accepted.

Tables
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Word
   * - fakeram7_2048x39
     - 1
     - DP table, 4,096 entries
     - entry 1 in bits 37:19, entry 0 in bits 18:0, selected by ``key[117]``; word ``key[128:118]``
   * - fakeram_256x128
     - 4
     - levels 1 to 4
     - ``leaf_vec`` in bits 127:64, ``child_vec`` in bits 63:0
   * - fakeram7_256x32
     - 4
     - levels 1 to 4
     - ``leaf_base`` in bits 31:16, ``child_base`` in bits 15:0
   * - fakeram7_64x256
     - 5
     - levels 5 to 9
     - ``leaf_base`` 159:144, ``child_base`` 143:128, ``leaf_vec`` 127:64, ``child_vec`` 63:0, the rest 0
   * - fakeram_256x64
     - 4
     - leaf table, 4,096 leaves
     - leaf index *i* is in bank ``i[11:10]``, word ``i[9:2]``, bits ``16*i[1:0] +: 12``
   * - fakeram_256x64
     - 2
     - set table, 512 sets
     - set *s* is in bank ``s[8]``, word ``s[7:0]``, slot *k* in bits ``16k +: 16``

The macros are single-port and have no write mask. They take 218 ps from clock to data, 240 ps with the 10% derate
of a view that is only typical. Each macro sits behind a wrapper of its own type. The project's own behavioural
models store the written data, and give unknown read data in the cycle after a write or after a cycle with
``ce_in`` low. The RTL never uses such read data, because a slot that writes or does not enable a macro carries no
lookup that reads it.

The leaf table, not the node tables, bounds the number of nodes. It has 1,024 words, and every node whose
``child_vec`` is not all ones needs at least one word of its own, so at most 1,024 such nodes can be live, against
1,344 node slots.

Pipeline
--------

Everything in the lookup path runs on ``clk_core``. A level takes two cycles. In the first the node word leaves the
macros, is masked with a mask decoded one cycle earlier from *b*, and is reduced to partial population counts,
which are registered beside the macros. In the second the partial counts are summed, the base is added, and the
next node index drives the next level's address pins directly. The 160-bit node word therefore never leaves its
level's channel. Only the node index and the lookup's context (the remaining key bits, ``iif``, mode, tag and the
result so far) travel between levels. A lookup that has ended keeps its result and does not enable the macros of
the later levels.

.. list-table:: Edges after the accepting edge *n*
   :header-rows: 1

   * - Edge
     - Event
   * - *n*
     - ingress register loads the lookup or a write slot
   * - *n* + 1
     - DP macro takes its address
   * - *n* + 2
     - DP entry registered, level-1 macros take their address
   * - *n* + 2L + 1
     - level *L* partial counts registered (L = 1 to 9)
   * - *n* + 2L + 2
     - level *L* + 1 macros take their address (L = 1 to 8), leaf banks at *n* + 20
   * - *n* + 21
     - leaf value registered
   * - *n* + 22
     - set banks take their address
   * - *n* + 23
     - ``match[3:0]``, ``empty`` and ``null_route`` registered
   * - *n* + 24
     - verdict output registers load, and the receiver samples them at *n* + 25

The latency is fixed at 25 cycles, against the specification's limit of 38. Up to five transport
registers between floorplan channels were allowed for. None is built, because every hop between channels is under 200 um and is
driven in one cycle at SS. The 13 cycles left are a reserve, to be spent only where placed timing shows a wire that
cannot be driven in one cycle.

All nine levels are in line. The requirements accept seven to nine, with a second pass at half rate for IPv6
lookups past the in-line levels. Fewer levels remove level logic and add the second pass, so the cell count can
only fall below that of nine levels, which is already below the planned 48,000 (see Size below). Nine levels is
therefore the value nearest the plan, and the second pass is not built.

Update unit
-----------

Software writes a command into staging registers in the register file and starts it by writing ``CMD``. The update
unit computes ``leaf_vec`` from the 64 expanded leaves, packs the first leaf of each run four to a word starting at
``leaf_base``, writes the leaf words in ascending order and then the node word. DP words and set words have
commands of their own, with one write each. A node command takes at most 17 writes, and none for the leaves when
``child_vec`` is all ones.

Each SRAM write takes one lookup slot. The update unit loads the address and data of one write into its bus
registers, and then asks the slot arbiter for a slot. The arbiter drops ``lkup_ready`` for one cycle and sends a
write token down the pipeline in place of a lookup. When the token reaches the stage of its target macro, that
macro is written instead of read, so every lookup sees each SRAM wholly before or wholly after each write. The
bus registers broadcast the address and data to every macro and hold them until the token has passed its target,
so only one write is in flight. The token enters the pipeline at least one cycle after the bus loads, and the
earliest target (the DP table) takes it one cycle later, so the bus paths to the macros are timed as two-cycle
paths. An assertion in the update unit checks that the bus never loads while a token is in flight.

The staging registers hold still while a command runs, because the slave refuses writes to them with SLVERR while
``busy`` is set. The update unit reads the leaves one position a cycle, collects the run heads, and holds the word
being written in its own registers.

Control and clock domains
-------------------------

``clk_ctrl`` carries the AXI4-Lite slave, the register file and the interrupt. ``clk_core`` carries the pipeline,
the update unit and the counters. The two clocks come from one source and their rising edges are aligned, so every
path between them is timed in one core cycle and no synchronizer is needed. A core event is held until the control
side has seen it, and a control strobe lasts one ``clk_ctrl`` cycle, which is two core cycles, so every crossing
signal is either a level or an idempotent write.

.. list-table:: Signals between the domains
   :header-rows: 1

   * - Signal
     - Direction
     - Kind
   * - ``enable``
     - control to core
     - level
   * - command request and kind
     - control to core
     - level, held until the core reports done or the control side sees the core in reset
   * - staging registers
     - control to core
     - held while busy
   * - done and error
     - core to control
     - level, held until the request falls
   * - core reset state
     - core to control
     - level, at least two core cycles long
   * - counters
     - core to control
     - sampled at a control edge, all bits launched at one core edge

A command runs under the request, which stays high until the command is done. The core stops before its next write
when the request falls. The control side drops the request and sets update error when it sees the core in reset,
and no command restarts by itself.

The counters are 48 bits. Each is read as two words, with the high word captured when the low word is read. Their
high 16 bits sit behind a clock gate that opens only on a carry. The AXI slave registers its one-hot read and write
selects and its write data before use, so each register's select is a net of its own.

Resets
------

Each reset acts on its own domain only. Each reset pin goes through a two-flop synchronizer on its own clock, built
from flip-flops without scan or reset, and the logic behind it resets synchronously. The synchronizer asserts and
releases on a clock edge. The ready, valid and interrupt outputs of the domain, and the enable bit and command
request that the control side gives the core, fall at the edge at which the reset takes effect, and the registers of
the domain that have a reset value clear at the next edge. An asynchronous assertion would instead reach the flops'
D inputs at different times and let one register leave reset a cycle before another, for example a command request
that stays high for a cycle after its staging registers cleared. The minimum reset lengths (8 core cycles, 4 control
cycles) cover the synchronizer's two or three cycles and let the control side see every core reset at one of its
edges. The SRAM contents survive both resets.

Size
----

The first synthesis of the full design at SS gave 15,903 cells, 4,168 of them registers, and 1,868 um2 of standard
cells, against the estimate of 48,000 cells and 6,000 um2. Nine in-line levels is the largest value allowed and gives the most cells, so it is the value nearest the
estimate. We record the corrected planned size as about 16,000 cells after synthesis and 18,600 after placement
with scan, spares and repair (run r04). The sign-off ceiling of the specification stays at 96,000.

Floorplan
---------

The core is sized for 52% starting utilization, counted as standard cells (spares and taps included) plus macros
over the core, as the placer and the sign-off placement figure count it.

.. list-table:: Core area
   :header-rows: 1

   * - Item
     - um2
   * - macros
     - 22,403
   * - standard cells after synthesis
     - 2,322
   * - scan flops in place of plain flops (4,168 x 0.073)
     - 304
   * - spare clusters (2.5% of cell area)
     - 66
   * - taps
     - 455
   * - total
     - 25,551
   * - core at 52%
     - 49,100

At about 1.4:1 and on the 2.16 um row grid this gives a core of 261.36 x 187.92 um. Macros stand unrotated (R0 or
MY), because their pins are on one vertical edge on M4, so a macro faces a channel to its west or east, and macros
share a column only by stacking. Each column faces a vertical logic channel, and the channels follow the pipeline
from west to east.

.. list-table:: Macro columns
   :header-rows: 1

   * - Column (west to east)
     - Macros, north to south
     - Pins face
   * - 1
     - DP
     - east, channel A
   * - 2
     - level 1 (256x128 over 256x32)
     - west, channel A
   * - 3
     - level 2
     - east, channel B
   * - 4
     - level 3
     - west, channel B
   * - 5
     - level 4
     - east, channel C
   * - 6
     - levels 5, 6, 7
     - west, channel C
   * - 7
     - levels 8, 9, leaf banks 0 and 1
     - east, channel D
   * - 8
     - leaf banks 2 and 3, set banks 0 and 1
     - west, channel D

The columns take 202 um of the width with their 2 um halos. The rest is shared between the channels by the pin
edges they serve, C and D taking 1.4 times the share of A and B because each carries the 512 data pins of 64x256
macros on 46.8 um. This gives channels A, B, C and D of 15.5, 15.7, 21.7 and 23.4 um. Columns 6 and 7 stand back to
back, so a strip of 7.4 um between their halos holds spare clusters, which otherwise could not come within 30 um of
about 70 um of that seam. Column 7 holds 177.6 um of macros and fills the core's height. The level columns stand at
the north edge and leave a south band of 60.5 um under columns 2 to 5 and 45.4 um under column 6 for the AXI slave,
register file, update unit and counters, next to the AXI pins, and the write bus runs from there up each channel.
The clock and reset pins are at the southwest corner under column 1, which leaves 19.4 um below the DP table.
The lookup pins cross column 1 on M5 to M7 into channel A, and the verdict pins leave channel D across column 8.

Macros are found by their master and instance name, and every corner is snapped to a grid that rows, sites and the
M4 and M5 tracks share. The first trial global route used 7.2% of the tracks with no overflow, so no soft
blockage is placed at the channel mouths.

Clocks
------

Both clocks enter at the southwest corner, and the farthest sinks are about 475 um away. The tree builder makes
each tree from its clock pin: a trunk of single buffers to the die centre, then four levels of branches that spread
to taps in the channels and in the south band, with one leaf level below each tap. Its buffers are cut at most
every 60 um and taken from the SLVT buffers, because with RVT cells the insertion rose from 205 to 300 ps. Both roots
are BUFx12f, which drives the first 50 um of trunk. The SRAM clock pins are ordinary sinks of the builder, which
balances them with the flip-flops. Hanging them on the register tree by hand left them 56 to 77 um from the nearest
leaf and gave 104 ps of clock slew (run r05). ``clk_ctrl`` reaches only the south band, so buffers at its port
(six in run r13) delay it until the mean flip-flop arrivals of the two clocks agree, and paths between them see no
more skew than the core's own. Clock gates are used only for register groups that change rarely (command staging,
register file, counter high words), which lie in the south band near the root, so no gate adds a level on the way
to the farthest sinks.

Every clock net above the leaf buffers is routed under one non-default rule: the port nets, the delay buffers'
nets, the trunk and the branches, 82 nets in all. The rule doubles each layer's spacing, which keeps signal wires
away from nets that cross the whole block, and keeps each layer's own width, because the kit's width table on M6
and M7 allows nothing between 0.032 and 0.16 um. The global router keeps these nets on M6 and M7, the layers with
the least resistance below the supply layers, and routes the leaf nets on the signal layers. It treats a clock
gate's clock pin as a register's, so the nets into the gates also stay on the signal layers. The tree builder adds
no rule of its own. The clock-tree check reports the rule and layers of each level and fails where a net above the
leaves lacks a rule of twice the spacing.

.. list-table:: Levels of the routed tree (run r13, clk_core / clk_ctrl)
   :header-rows: 1

   * - Level
     - Nets
     - Rule
     - Wire on M6 and M7
   * - root (port and delay buffers)
     - 1 / 7
     - double spacing
     - 99% / 80%
   * - trunk
     - 3 / 2
     - double spacing
     - 98% / 99%
   * - branch
     - 43 / 26
     - double spacing
     - 96% / 86%
   * - leaf
     - 141 / 45
     - none
     - 20% / 12%

The delay buffers of ``clk_ctrl`` stand side by side, so their nets are routed locally on M2 and M3. Below M6 the
branches hold the nets into the clock gates and a few nets that the detailed router moved off their global-route
layers (the longest has 15 um of M4).

Insertion is measured at SS with the 5% late derate to every flip-flop, clock gate and macro clock pin.

.. list-table:: Insertion of clk_core to its latest flip-flop at SS (run r13)
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - Measured (ps)
   * - port, trunk and distribution to the taps
     - 190
     - 197
   * - tap buffer
     - 50
     - 28
   * - leaf buffer and wire
     - 55
     - 40
   * - 5% late derate and margin
     - 55
     - included above
   * - total
     - 350
     - 265

The first segment runs 7 ps over its share on this path, which the tap and leaf segments more than repay. The skew
target is 60 ps against the specification's 80 ps. Registers on port paths are held within 35 ps of their clock's
mean arrival, below sign-off's bar at 1 GHz, so that the lookup registers at *t* and the verdict registers at
*t* + 60 ps cannot both pass. The clock slew at every clock pin must stay within 60 ps at TT.

.. list-table:: Routed tree (run r13, extracted)
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - insertion at SS, worst of both clocks
     - 265.0 ps
     - 350 ps
   * - skew at SS over both clocks
     - 17.4 ps
     - 60 ps
   * - port registers from their clock's mean at SS
     - 6.7 ps
     - 35 ps
   * - clock slew at TT
     - 36.1 ps
     - 60 ps

Sign-off's clocks group reads 241 ps of latency, 15.4 ps of skew, 8.7 ps of port skew and 26.8 ps of clock-pin
slew on the same layout.

Power grid
----------

The static drop must stay within 3% of 0.63 V (18.9 mV) on each rail at SS, with the macro powers of the
specification added (5 mW for the 2048x39, 4 mW for each 256x128 and 64x256, 3 mW for each 256x64 and 2 mW for each
256x32). On the workload the block then draws 130 mW, 123 mW of it in the SRAMs, so each rail carries about 206 mA,
and most of it enters the 20 macros. The feed points are the chip's bumps over the block, a staggered array of
100 um pitch for each net, each bump landing on a pad of 30 um square (see *Ejea-uRPF integration notes*, Power).
The chip holds eight instances under one array, so the grid must pass at every alignment that the chip may give
an instance. These are the sign-off alignment and the three that a move of half a pitch in x, in y or in both
gives, in which VDD and VSS trade places.

.. list-table:: Supply straps (each entry is a VDD and VSS pair)
   :header-rows: 1

   * - Layer
     - Core
     - Over each SRAM
   * - M1, M2
     - 0.018 um follow-pins
     -
   * - M5
     - 0.12 um, every 2.7 um
     - 0.12 um, every 1.08 um
   * - M6
     - 0.288 um, every 10.8 um
     - 0.288 um, every 2.16 um (1.08 um over the far SRAMs)
   * - M7
     - 0.544 um, every 5.4 um
     - 0.544 um, every 2.16 um
   * - M8, M9
     - 0.48 um, every 1.04 um
     - as in the core

Every crossing of two straps of a net carries a via array, and the SRAM grid joins M8 directly. The M6 to M7 and
M8 to M9 arrays take cut pitches of 0.08 and 0.114 um, which the kit's cut spacing needs. The sizes follow from
where the current has to go.

* Feeds. In every alignment one net has four bumps over the die, in columns at x = 75 and 175 um, and the other
  has six (VSS and VDD at the sign-off alignment). Inside the array no point is more than 70.7 um from a bump of
  each net, but the four SRAMs of column 8 lie 80 to 94 um from the nearest bump of the net with four. The east
  edge lies 90.7 um past that net's last column, and 79 mA of its current is drawn in the last 75 um before it.
  That net therefore sets the grid.
* M8 and M9. Sign-off takes them at 0.401 ohm a square. The kit allows straps up to 2 um wide, but straps of 0.5 um
  or more need 0.5 to 1 um of spacing and narrower ones only 0.04 um, so 0.48 um straps give each net 46% of each
  layer, 0.87 ohm a square per net. M8 carries the east-west current and M9 the north-south. The 79 mA spread over
  the 193 um height and drawn over the last 75 um drop 0.87 x 79 mA x 75 / (2 x 193) = 13 mV in M8 alone, so these
  two layers take most of the budget and are filled.
* Pads. The drop into a bump depends on its footprint. With this grid, VSS reads 21.9 mV (3.5%) with pads of
  16 um and 17.2 mV with pads of 30 um, of which 16.1 mV lies in M8 and M9.
* SRAMs. Sign-off lays each M4 rail's share of a macro's current, about 0.17 mA, at the middle of the rail, so M5
  crosses the rails every 1.08 um and the two-cut M4 to M5 vias (5.9 ohm) keep that step near 0.5 mV. M6 and M7
  over the macros carry east-west and north-south current where the macros leave the channels little metal. M6 is
  twice as dense over the macros farther than 70.7 um from every bump of the net with four (column 8, the same in
  all four alignments), which saves 0.25 mV there.
* Cells. The follow-pins of M1 and M2 together have about 28 ohm per um. A clock buffer at the end of a 4.5 um run
  beside a macro halo read 7 mV of its own, so core M5 straps, each with a via stack to every rail, stand every
  2.7 um.
* Routing. Against the grid of run r09, the straps take 24% of the global router's capacity on M5, 15% on M6 and 35%
  on M7. M6, the busiest layer, stays at 14% use, and global routing ends with no overflow. Dense M6 over every SRAM,
  or over columns 7 and 8, overflowed beside the macros' pin edges, so it is kept to column 8.
* Alignment. The drop of the net with four bumps grows faster than the distance from its last column to the east
  edge. A move of 9 um west, which puts that column 99.7 um from the edge, reads 3.21%, and a move of 3 um in x
  and y from the second alignment below reads 3.00%, so the chip must keep the four alignments exactly. In that
  alignment M8 carries 60 of the 79 mA that cross x = 200 um, and it is filled. Doubling M6, the one horizontal
  layer below it with room (core every 5.4 um, every SRAM at 1.08 um), lowered the worst drops by only 6%, took
  23% of M6's routing resources and cost 11 ps of hold in the flow, so it was not kept (run r14).

.. list-table:: Static drop at SS by alignment (sign-off, runs r12 and r14; macro power is an estimate)
   :header-rows: 1

   * - Array moved by
     - VDD
     - VSS
     - Worst point
   * - nothing (sign-off)
     - 6.6 mV (1.05%)
     - 17.2 mV (2.74%)
     - ``u_set.u_bank1.u_macro`` (255.0, 38.1), VSS
   * - 50 um in x
     - 17.3 mV (2.74%)
     - 5.9 mV (0.94%)
     - ``u_leaf.u_bank2.u_macro`` (255.0, 168.0), VDD
   * - 50 um in y
     - 5.9 mV (0.93%)
     - 16.9 mV (2.68%)
     - ``u_leaf.u_bank2.u_macro`` (255.0, 167.7), VSS
   * - 50 um in x and y
     - 17.3 mV (2.74%)
     - 6.6 mV (1.05%)
     - ``u_set.u_bank1.u_macro`` (255.0, 38.4), VDD

Test
----

All flip-flops but the reset synchronizers are scan flops (ASAP7 SDFH, which has only QN, so chains invert).
There are 16 chains of at most 600 flops, each in one clock domain, with ``scan_in`` and ``scan_out`` on the north
edge. Scan shift runs both clocks at 100 MHz. Clock gates take their test enable from ``scan_en``.

Spares and A1
-------------

Signals route on M2 to M7 only, so a metal-only change never touches M1. Spare clusters are placed after global
placement, at least 2% of cell area, with no core point more than 30 um from a cluster. A cluster holds NAND2, NOR2,
INV, AOI21, XOR2, a 2:1 mux and one scan flop tied to a nearby clock leaf and stitched into a chain. ASAP7 has no
mux cell, so the mux is an AO22x1 whose select complement comes from the cluster's INV. Columns 6 and 7 stand back
to back with no channel between them, so a strip of rows is kept between them for clusters.

A1 changes two things, using only spares and metal from V1 up. Its RTL is A0's with the change in
``eco/a1.patch``, and the reference model takes the revision as a setting.

* A loose lookup that ends on set 0 fails, so set 0 fails in every checking mode (see Verdict). Mode off is
  unchanged.
* A clear-on-write sticky flag, ``IRQ_STATUS.empty_set`` (bit 2), is set by every lookup that the empty-set
  counter counts: enabled, mode not off, and a route to a set other than set 0 whose four slots are 0. Set 0 and a
  set with any non-zero slot never set it. The flag raises ``irq`` whatever ``IRQ_ENABLE`` holds.
* ``STATUS`` bit 8 reads 1 in A1 and 0 in A0, so software tells the revisions apart without a new register.

The flag follows these rules (interface notes, Register map).

.. list-table::
   :header-rows: 1

   * - Event
     - Flag
   * - empty-set lookup
     - set at the second ``clk_core`` edge after the edge that raises ``vrd_valid`` for the lookup
   * - any accepted write to ``IRQ_STATUS``, whatever its data and strobes
     - cleared at both ``clk_core`` edges of the ``clk_ctrl`` cycle after the edge that accepts the write, the
       second being the ``clk_ctrl`` edge at which the other bits change
   * - an event and a clear at one ``clk_core`` edge
     - set (the event wins), so only an event at the second edge of the clear outlives it; the empty-set counter
       still counts one at the first
   * - ``rst_core_n`` alone
     - cleared at the first ``clk_core`` edge after the one at which the core reset takes effect, as every core
       register is, and held clear while the reset lasts
   * - ``rst_ctrl_n`` alone
     - kept; ``irq`` is low during the reset and rises again one ``clk_ctrl`` cycle after it ends
   * - both resets
     - cleared

A0 prepares for both as follows.

* The verdict stage registers ``null_route`` and ``empty`` with each lookup, and the counters register the same
  events for their increments.
* The A1 flag is a ``clk_core`` spare flop next to the counters. It is set from the counters' registered
  empty-set event, cleared by the one-cycle ``clk_ctrl`` decode of an ``IRQ_STATUS`` write, and cleared by the core
  reset through its D input, because the spare flop has no reset pin. The control side reads it as a level and
  ORs it into the interrupt register's D input and into bit 2 of the read data.
* A cluster with a ``clk_core`` flop stands within 10 um of the counters' event registers, and one within 10 um
  of the verdict output registers and of the interrupt and read-data registers.
* The A0 layout keeps at least 300 ps of setup slack at SS on the D inputs of ``vrd_pass``, the interrupt register
  and the read-data register, which is what a trip through two spare gates costs.

A1 as built (runs r15 and r17) uses 13 spare cells of five clusters, and every term is built from the registers'
QN outputs, since every flop of the design has only QN. Nothing is added, moved or resized, and no wire is drawn on
M1.

.. list-table::
   :header-rows: 1

   * - Change
     - Cluster cells
     - Next state built
   * - ``vrd_pass``
     - AO22
     - ``D & ~null_route | D & ~mode[1]``
   * - empty-set flag
     - INV, NAND2, NOR2, AO22, scan flop on a ``clk_core`` leaf
     - ``event & ~core_rst | flag & ~clear & ~core_rst``
   * - interrupt register
     - INV, NOR2, AO22
     - ``D | flag & ~ctrl_rst``
   * - read data bit 2
     - NOR2, AO22
     - ``D | read_irq_status & read_step & flag & ~ctrl_rst``
   * - read data bit 8
     - NOR2, AO22
     - ``D | read_status & read_step & ~ctrl_rst``

The A1 endpoints keep at least 394 ps of setup at SS after the change.

B0, the 1.2 GHz grade
---------------------

B0 is a new base layout, every layer, of A1's function, for a line card whose pipeline runs at 1.2 GHz. It has
A1's registers and cycle behaviour at every port, so software sees an A1 (``STATUS.revision`` reads 1), and a
lookup still takes 25 cycles from request to verdict. B0 takes A0's place on the chip: the same outline, pins and
pin order, supply grid and bump alignments.

* ``clk_core`` runs at 1.2 GHz (0.833 ns) and ``clk_ctrl`` at 600 MHz, still from one source with aligned rising
  edges. Scan shift stays at 100 MHz. The block takes 1,200 M lookups/s.
* Each port budget keeps its share of the period: 333 ps for the lookup ports, 375 ps for the verdict and scan
  ports, 750 ps for AXI4-Lite and 833 ps for ``irq``.
* The SRAM figures of the specification scale with the clock and are taken 1.2 times larger.

B0's RTL is A1's with three changes, each equal to A1 at every register and macro access (run r20 gives the
reasons).

* The read stage counts the child and the leaf vectors apart and picks one count with the child bit. In A1
  synthesis shares one set of counters and puts the pick ahead of it.
* The count stage adds the eight nibble counts in pairs, then the pairs, and the base last.
* Every SRAM's clock passes through the project's clock gate, so the macro sees no edge in a cycle with no access
  to it. The timing views charge the clock pin's energy on every edge, whatever ``ce_in`` holds, which at 1.2 GHz
  would put the static drop over 3% (run r18). A level's or the DP table's gate takes the macro's enable, and
  ``ce_in`` is tied high. A leaf bank's enable comes from bits 11:10 of level 9's sum, late in the cycle, so the
  gates of the 256x64 wrapper, which serves the leaf and the set banks, take any access to the bank's stage, and
  ``ce_in`` keeps the bank's own enable. The SRAM gates' test
  enables are tied low, since no SRAM lies on a chain.

C0, the compact derivative
--------------------------

C0 is a new base layout, every layer, of A1's function for the cost-reduced line card. It runs at A0's clocks
and port budgets (1.0 GHz core, 500 MHz control, scan shift at 100 MHz) and has A1's registers and cycle behaviour
at every port, so ``STATUS.revision`` reads 1 and a lookup takes 25 cycles from request to verdict. Its RTL is
B0's, which is proved equal to A1's, and the SRAM clock gates keep its workload power near 80 mW. C0 keeps A0's
port list and each interface on A0's edge, but has its own outline, pin positions and abstract.

Outline
~~~~~~~

The macros take 22,403 um2 and set the floor. A0's eight columns need 202 um of width and 181.6 um of height, so
C0 stacks its macros in seven columns of at most 168 um of macros each: the DP table (166.6 um), two 256x128, or
four 256x32 or 256x64. Macro corners stay on the 2.16 um grid, which leaves 1.2 um between two stacked macros of
42 or 84 um, so a full column needs 171.6 um and the core is 80 steps (172.8 um) tall. The width is the columns'
160.8 um, back-to-back gaps and the seam strip included, plus the channels.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 239.76 x 172.80 um (111 x 80 steps of 2.16 um)
   * - die, one step of margin around the core
     - 244.08 x 177.12 um, 43,231 um2 (84.6% of A0's), 1.38:1
   * - utilization at placement (cells, taps and macros over the core)
     - 62%

The die height decides how the chip's bumps feed the block. Above 175 um each net has two bump rows over the block
at every alignment of the integration notes. The first C0 layout (run r27) drew 82.3 mW on the workload, 76.0 mW of
it the SRAMs at the specification's figures, and its worst static drop over the four alignments was 1.17%, so the
outline stands. The floorplan check holds the die to this size, the core to 1.39:1 and the utilization to 62%,
each within its tolerance.

Columns
~~~~~~~

.. list-table:: C0 macro columns
   :header-rows: 1

   * - Column (west to east)
     - Macros, north to south
     - Width (um)
     - Pins face
   * - 1
     - DP
     - 20.3
     - east, channel A
   * - 2
     - level 1 and level 2 256x128
     - 16.7
     - west, channel A
   * - 3
     - the 256x32 of levels 1, 4, 3 and 2
     - 8.4
     - east, channel B
   * - 4
     - level 4 and level 3 256x128
     - 16.7
     - west, channel B
   * - 5
     - levels 5, 6 and 7
     - 33.3
     - east, channel C
   * - 6
     - leaf banks 0 and 1 side by side, then levels 9 and 8
     - 37.3
     - west, channel C (bank 1 east, channel D)
   * - 7
     - leaf banks 2 and 3, set banks 0 and 1
     - 16.7
     - west, channel D

The columns follow the lookup. It runs down channel A (the DP table, level 1 at the top, level 2 at the bottom),
crosses column 3 at its foot to level 3 and runs up channel B to level 4, crosses columns 4 and 5 at the top to
level 5 and runs down column 5 to level 7, then up column 6 through levels 8 and 9 to the leaf banks, and ends at
the set banks in channel D, next to the verdict pins on the east edge. Level 4's address to level 5 is the one long
hand-over (about 60 um); the others cross at most column 3 or column 6.

* Each 256x32 stands in column 3 at the height of its level's 256x128. Levels 3 and 4 meet their 32-bit words in
  channel B. Levels 1 and 2 have their 256x128 in channel A and their 256x32 in channel B, so the count stage's base
  word crosses column 3 (about 25 um). B0 kept 61 ps on the matching level 4 path at 0.833 ns, which is about
  228 ps at 1.0 ns.
* Columns 2 and 3 stand back to back with 3.9 um between them. Columns 4 and 5 do too, but their seam would be 58 um
  wide, so a strip of rows (3.456 um) between their halos holds spare clusters.
* Channel C takes five 64x256 edges, each with 256 read and 256 write pins in two bands of 12.3 um that fill every
  M4 track. Column 6 starts 17.28 um below the core's top, so its macros stand 12.96 um below column 5's and the
  bands across the channel overlap by 5.7 um a pair instead of 24.6 um.
* The channels share the width left by the columns in the ratio 1.0, 0.9, 2.0 and 0.8 (A to D), which gives 16.4,
  15.0, 33.3 and 15.2 um between macro edges. C carries the pin edges above and the logic of levels 5 to 9, and D only
  the leaf and set selects and the verdict registers.
* The AXI slave, register file, update unit and counters stand under column 5 (30.2 um of rows) and column 6
  (17.3 um) and at the south end of channel C. The AXI4-Lite pins take the south edge under them, from x = 110 to
  226 um. The clock and reset pins stay at the southwest corner.
* Leaf banks 0 and 1 have rows above them. Rows are therefore cut 2.2 um above and below every macro, not 2 um, so
  that no rail lies on the edge of a macro supply grid's 2 um halo, where it would get no via to the straps.

Global route and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channels are judged at global route from the congestion map (``make c0-congestion-picture``), which gives each
gcell's worst usage over M2 to M7 and a table by channel. In run r28 channel C is the busiest, with a mean usage
of 12 to 29% by layer and 150 to 250 gcells over 90% on each of M3, M4 and M7, none over 100%. The other channels
stay under 18% on every layer.

.. image:: images/c0_congestion.png

Global route's estimate takes per-layer values fitted to sign-off's extraction of the first C0 layout
(``make c0-layer-rc``, written to ``flow/layer_rc_c0.tcl``), because the platform's values read the scan-input
wires slower than extraction and hold repair then came up short on them in B0. The fit lowers resistance on M2
and M3 by 39% and 29% and capacitance by 5 to 23% below M7. The repair margin stays at A0's 20 ps.

D0, the deep-table derivative
-----------------------------

D0 is a new base layout, every layer, for the edge chip, whose tables hold mostly IPv6 customer prefixes of /48 to
/64. A /48 route ends at level 6, so every /42 region with customer routes needs a level-6 node of its own, and the
64 nodes of each deep level run out long before the upper levels do. D0 holds 256 nodes at each of levels 5 to 9
and 8,192 leaves. It has A1's function at every port and register (``STATUS.revision`` reads 1, 25 cycles from
request to verdict) apart from the table sizes and the items below, and it runs at A0's clocks, port budgets and
targets. Its RTL is B0's with the sizes as parameters.

Tables
~~~~~~

.. list-table:: D0 macros
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
   * - fakeram7_2048x39
     - 1
     - DP table
     - 20.33 x 166.60
   * - fakeram_256x128
     - 4
     - levels 1 to 4, ``leaf_vec`` and ``child_vec``
     - 16.72 x 84.00
   * - fakeram7_256x32
     - 4
     - levels 1 to 4, ``leaf_base`` and ``child_base``
     - 8.36 x 42.00
   * - fakeram7_256x256
     - 5
     - levels 5 to 9, 256 nodes, the node word in bits 159:0 as in the 64x256
     - 33.25 x 84.00
   * - fakeram_256x64
     - 8
     - leaf table, 8,192 leaves, leaf index *i* in bank ``i[12:10]``, word ``i[9:2]``, bits ``16*i[1:0] +: 12``
     - 16.72 x 42.00
   * - fakeram_256x64
     - 2
     - set table, 512 sets, as in A0
     - 16.72 x 42.00

The 24 macros take 31,397 um2 and, at the specification's figures (5 mW for each 256x256), 84 mW. With 2,048 leaf
words against 2,304 node slots, the leaf table still bounds the number of live nodes, as in A0.

Function
~~~~~~~~

* Levels 5 to 9 use all eight bits of the node index, and a child index at levels 5 to 9 is taken modulo 256. The
  count stages of levels 4 to 8 carry two more address bits.
* The leaf index is 13 bits over eight banks. A node command's leaf block is refused (``update_error``, nothing
  written) when ``leaf_base`` + *r* is over 8,192. Leaf values stay 12-bit set indices and the set table keeps 512
  sets.
* ``STATUS.deep_tables`` (bit 9) reads 1, so software tells D0 from A0, A1, B0 and C0, where it reads 0.
* While ``scan_en`` is high no macro is read or written. The SRAM clock gates take their test enable from
  ``scan_en``, as every other clock gate of the design does, so shift mode clocks every macro pin, and each macro's
  ``ce_in`` and ``we_in`` are held low. In B0 and C0 the SRAM gates' test enables are tied low, and in every earlier
  layout the macro enables come from flops that shift, so their tables can be read and written at random during a
  scan test.

The sizes are parameters of the top (``DEEP_NODES``, 64 or 256, and ``LEAVES``, 4,096 or 8,192), whose defaults are
D0's. With A0's sizes and ``scan_en`` low, D0's RTL is B0's, which the equivalence check proves
(``make d0-rtl-equiv``). The reference model and the testbench take the same two sizes as settings.

Outline
~~~~~~~

The standard cells with scan, spares and taps come to about 3,500 um2 (3,359 um2 at the first placement, run r30),
so 52% starting utilization gives a core near 67,100 um2. The columns below hold at most 168 um of macros each
(two 84 um or four 42 um macros, 171.6 um on the 2.16 um grid), which leaves a south band of about 46 um at a core
height of 101 steps.

.. list-table:: D0 outline
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 306.72 x 218.16 um (142 x 101 steps of 2.16 um), 1.41:1
   * - die, one step of margin around the core
     - 311.04 x 222.48 um, 69,200 um2, against the specification's ceiling of 71,000 um2
   * - utilization at placement (cells, taps and macros over the core)
     - 52%

The first D0 layout (run r30) drew 96.6 mW on the workload, and its worst static drop over the four bump
alignments and the four moves off them was 2.01%, at leaf bank 4 in the northeast corner. Its tree reached
334.6 ps. The outline therefore stands. The signed-off layout (run r33), with power averaged over the workload's
lookup traffic alone (126.7 mW), reads at most 2.64% over the four alignments and 2.85% at the moves. The floorplan check holds the die to this size, the core to 1.41:1 and the
utilization to 52%, and sign-off's die goal keeps a band of 68,800 to 69,600 um2 round it.

Columns
~~~~~~~

.. list-table:: D0 macro columns
   :header-rows: 1

   * - Column (west to east)
     - Macros, north to south
     - Width (um)
     - Pins face
   * - 1
     - DP
     - 20.3
     - east, channel A
   * - 2
     - level 1 and level 2 256x128
     - 16.7
     - west, channel A
   * - 3
     - the 256x32 of levels 1, 4, 3 and 2
     - 8.4
     - east, channel B
   * - 4
     - level 4 and level 3 256x128
     - 16.7
     - west, channel B
   * - 5
     - level 5 and level 6 256x256
     - 33.3
     - east, channel C
   * - 6
     - level 8 and level 7 256x256
     - 33.3
     - west, channel C
   * - 7
     - level 9 256x256, set banks 0 and 1
     - 33.3
     - east, channel D
   * - 8
     - leaf banks 0 to 3
     - 16.7
     - west, channel D
   * - 9
     - leaf banks 4 to 7
     - 16.7
     - west, channel E

The columns follow the lookup. It runs down channel A (the DP table, level 1 at the top, level 2 at the bottom),
crosses column 3 at its foot to level 3 and runs up channel B to level 4, crosses columns 4 and 5 at the top to
level 5, runs down channel C through level 6, crosses it at the foot to level 7 and runs up to level 8, crosses
columns 6 and 7 at the top to level 9, and ends at the leaf banks in channels D and E and the set banks in channel D.
The 256x128 and 256x256 give read data on the lowest 36.8 um of their pin edge and take the address at the top, so
each hand-over from a level to the next stays within a channel or crosses back-to-back columns at their top or
foot.

* Levels 1 to 4 repeat C0's packing. Levels 1 and 2 meet their 256x32 across column 3.
* Columns 4 and 5, and columns 6 and 7, stand back to back with a strip of rows (3.456 um) between their halos for
  spare clusters. Columns 2 and 3 stand back to back with 3.9 um between them.
* Leaf banks 4 to 7 face west into channel E, so the leaf index from level 9 crosses only column 8 (about 21 um
  with halos) to reach them. The verdict registers stand in channel E, and the verdict pins cross column 9 on M6.
* The channels share the width left by the columns in the ratio 1.0, 1.0, 1.6, 1.3 and 0.9 (A to E), which gives
  15.9, 15.8, 25.5, 20.8 and 15.2 um between macro edges. C takes four 256x256 pin edges and the logic of levels 5
  to 8, and D the level-9 and set edges and the lower leaf banks.
* The AXI slave, register file, update unit and counters stand in the south band under columns 3 to 6 (about
  46 um of rows), and the AXI4-Lite pins take the south edge under them, from x = 90 to 200 um. The clock and reset
  pins stay at the southwest corner.
* Rows are cut 2.2 um from each macro, as in C0.

Clock tree
~~~~~~~~~~

The farthest sinks stand about 530 um from the southwest corner, against 458 um in A0, so D0 has its own segment
budget. Unbounded, the tree builder spent skew on a few flops at the top of channel B, where it strung nine buffers
in one spot, and balanced the other 3,000 sinks to them (run r29: 459.5 ps of insertion, 173.9 ps of skew). The
flow therefore bounds the skew at 40 ps (``-max_skew``), which keeps the tree balanced to its own farthest sink.
With a buffer at most every 60 um the far branches took 11 to 14 levels, and with D0's own layer values the tree
reached 374 ps (run r32). On M6 and M7 a BUFx12f drives 100 um with less delay than two buffers and two 50 um
wires, so D0 places the tree's buffers at most 100 um apart (``CTS_BUF_DISTANCE``): 9 to 10 levels, 310.1 ps of
insertion and 29.5 ps of skew over both clocks (run r33).

.. list-table:: Insertion of clk_core to its latest flip-flop at SS, with the 5% derate (runs r30 and r33)
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - First tree, r30 (ps)
     - Signed-off tree, r33 (ps)
   * - port, trunk and distribution to the tap buffer's input
     - 215
     - 282.1
     - 242.4
   * - tap buffer and its wire
     - 40
     - 20.6
     - 25.3
   * - leaf buffer and wire
     - 45
     - 31.6
     - 38.5
   * - 5% late derate and margin
     - 50
     - included above
     - included above
   * - total
     - 350
     - 334.3
     - 306.2

On the first tree the distribution runs 67 ps over its share, most of it the derate and three buffers that the
builder stacked at the top of channel D, and the tap and leaf segments repay 33 ps of it. On the signed-off tree,
with a buffer at most every 100 um, the distribution runs 27 ps over and the tap and leaf segments repay 19 ps. Its
latest flip-flop is ``u_level6.read_iif[10]``, ten cells from the port. The r33 column is read by ``make
d0-clock-segments`` on the final DEF with sign-off's SS parasitics (leaf buffer: the cell that drives the
flip-flop, tap buffer: the cell that drives the leaf buffer). Its total is 2.7 ps under the clock-tree check's
308.9 ps, which was read on the layout tool's timer with the flow's own extraction.

Global route
~~~~~~~~~~~~

Channels are judged at global route from the congestion map (``make d0-congestion-picture``). In run r30 channel C
is the busiest, with a mean usage of 9 to 24% by layer and 21 to 209 gcells over 90% on each layer, none over 100%.
Channel B follows at 3 to 15%, and the others stay under 10%. Global route's estimate takes per-layer values
fitted to sign-off's extraction of the first D0 layout (``make d0-layer-rc``, written to ``flow/layer_rc_d0.tcl``),
within 10% of C0's fit on every layer.

Global route on the signed-off tree ends with no gcell edge over capacity. The router prints the overflow after
each extra iteration and stops at the first that leaves none, so its last printed figure (101 tracks on 101 edges in
run r33, 58 in r32) is the one before the final iteration. Those 101 edges were all M6, one track over each, where
the update unit's write-data bus crosses the 256x256 macros of levels 8 and 9, at least 70 um from any net of D1.
The figure follows neither the layer values nor the buffer distance: on the same tree C0's values leave 45, and on a
tree with buffers every 80 um D0's values leave 3 (run r34, whose r33 case ``make d0-overflow-trial`` repeats).

.. image:: images/d0_congestion.png

D1, the metal stepping of D0
----------------------------

D1 is made from D0's routed layout as A1 was made from A0: spares are rewired from V1 up, and nothing is added,
moved or resized. Both revisions ship. D1 adds two control bits and a status bit, and is signed off at D0's targets
and limits (``signoff/urpf_d1.toml``, which includes D0's limits file and bumps).

* ``CTRL.default_fail`` (bit 1). Software keeps the default route's interfaces in set 1. While the bit is set a
  lookup whose leaf value is 1 fails in strict, feasible and loose modes. Mode off, and every lookup while
  ``CTRL.enable`` is clear, still pass whatever the SRAM outputs hold, so the set-1 flag carries the mode term as
  D0's null-route flag does.
* ``CTRL.empty_irq_mask`` (bit 2). While it is set, ``IRQ_STATUS.empty_set`` is still set but does not raise
  ``irq``.
* ``STATUS.default_check`` (bit 10) reads 1.

Both bits are ``clk_ctrl`` registers by the register file, loaded when ``write_ctrl_q`` and ``write_strobe_q[0]``
are both high, so they keep ``enable``'s rules for strobes and same-edge reads. The verdict takes
``default_fail`` as a level. The first verdict that uses a new value is the one registered at the third
``clk_core`` edge after the write is accepted (interface notes, Default route and interrupt mask in D1).

Readiness of D0
~~~~~~~~~~~~~~~

D0's signed-off layout (run r33) was read before the script was written (``make d1-readiness``, run r34), on the
final DEF with sign-off's parasitics.

.. list-table:: Slack at the D inputs that D1 feeds, r33
   :header-rows: 1

   * - D input
     - Clock
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_verdict.out_pass``
     - clk_core
     - 591.8
     - 46.5
   * - ``u_regs.irq_q``
     - clk_ctrl
     - 666.6
     - 33.8
   * - ``u_axi.rdata_q[1]``, ``[2]``, ``[10]``
     - clk_ctrl
     - 503.7, 493.1, 528.9
     - 51.6, 51.6, 47.2
   * - ``u_set.read_null_route`` (the set stage's flag input that the new flag copies)
     - clk_core
     - 563.6
     - 57.7
   * - ``u_set.check_null_route``
     - clk_core
     - 824.4
     - 28.9

Every D input keeps at least 490 ps of setup, against the 300 ps that A0 held for A1. The worst path from a
``clk_ctrl`` register to a ``clk_core`` register, the crossing that ``default_fail`` adds, keeps 159.1 ps.

All 71 clusters are free in D0, since A1's function is in its RTL. Three clusters with a ``clk_ctrl`` flop stand
within 60 um of the register file's ``enable_q`` (6 at 19.7 um, 63 at 44.7 um, 2 at 53.9 um), and eight with a
``clk_core`` flop within 60 um of the set stage (32 at 1.0 um and 31 at 17.9 um the nearest). ``u_verdict.out_pass``
stands at (213.1, 82.8) um, west of set bank 1 under column 7 and below the set stage, not in channel E: 112 um of
wire from the register file's east half and 109 to 155 um from the three ``clk_ctrl`` flops. The
``default_fail`` net therefore needs at least one repeater for stages of at most 100 um.

Global route's usage over these clusters, and along 4 um corridors from the register file through the south band
and up to the set stage and ``out_pass``, stays under 100% in every gcell. The worst are M2 and M3 gcells in the
band where the cells take their pins (up to 100% at single gcells), and M4 to M7 stay under 90%.

As built
~~~~~~~~

The change (``flow/eco_d1.tcl``, run r35) takes each group to the nearest cluster that has the cells it needs free,
settling the closest pair first. Every term is built from the registers' QN. An AO22 with both halves on one pair
serves as an AND2, so no input of a spare in use stays on its tie net.

.. list-table:: D1's spare cells (run r35)
   :header-rows: 1

   * - Change
     - Clusters (distance)
     - Cells
     - Next state built
   * - set-1 flag, decode
     - 33 (15.2 um), 40 (33.3 um), 32, 31
     - 4 NAND2, 2 NOR2, AOI21, 3 AO22
     - ``active & route & value[8:1] == 0 & value[0]``, with ``route`` the AND3 that feeds ``read_route``
   * - set-1 flag, read and check stages
     - 32 (1.0 um), 31 (18.6 um)
     - 2 ``clk_core`` scan flops, INV
     - the flag, then the flag a cycle later
   * - ``out_pass``
     - 24 (10.5 um)
     - AO22
     - ``D & ~check_flag | D & ~default_fail``
   * - ``default_fail``, ``empty_irq_mask``
     - 6 (19.7 um), 63 (44.7 um)
     - 2 ``clk_ctrl`` scan flops, 2 AO22, 2 NOR2, AOI21, 2 INV
     - ``~ctrl_rst & (load ? data : bit)``, ``load = write_ctrl & write_strobe[0]``
   * - ``default_fail`` repeaters
     - 14, 64
     - 2 INV
     - stages of 82.5, 61.4 and 74.8 um
   * - read data bits 1, 2 and 10
     - 2 (2.5 um), 0 (27.0 um), 7 (22.8 um)
     - AOI21, 3 NOR2, 3 AO22, INV (the control reset for the read data)
     - ``D | read_step & read_ctrl & bit & ~ctrl_rst``, and ``D | read_step & read_status & ~ctrl_rst``
   * - ``irq``
     - 15 (39.1 um)
     - INV, NOR2
     - the empty-set pin of the AO332 takes ``flag & ~mask``, a NOR2 of the flag's QN and the mask

The empty-set flag reaches the AO332 through an INVxp33 whose net also feeds read data bit 2. A first version took
``flag & ~mask`` from that net, and the added load 39 um away slowed it to 337 ps at SS, over the library's 320 ps,
so the NOR2 takes the flag from its flop's QN instead. The change uses 35 spare cells of 13 clusters, four of them
flops, and leaves 58 clusters untouched. After it every D input that D1 feeds keeps at least 341 ps of setup at SS,
and the new flops at least 16.4 ps of hold at FF (flow extraction; run r35).

