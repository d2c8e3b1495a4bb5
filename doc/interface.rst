Ejea-uRPF interface
===================

Ejea-uRPF takes one source-address lookup per ``clk_core`` cycle on a valid/ready port, walks its route tables and
returns a pass or fail verdict with the lookup's tag a fixed 25 cycles later. Software programs the tables, reads the
counters and takes the interrupt over a 32-bit AXI4-Lite slave on ``clk_ctrl``. This note gives everything that can be
seen at the ports and registers, which is what the testbench checks. The algorithm and table formats are in the
plan (*Ejea-uRPF plan*, sections Lookup and Tables). B0, the 1.2 GHz grade, and C0, the compact derivative,
behave as A1 at every port and register, cycle for cycle, so what this note says of A1 holds for both. D0, the
deep-table derivative, behaves as A1 except for the table sizes and the items marked D0 below (see Tables and scan
in D0).

Clocks and resets
-----------------

``clk_ctrl`` runs at half the frequency of ``clk_core`` and its rising edges coincide with every other rising edge of
``clk_core``. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Lookup pipeline, update unit and counters, 1.0 GHz
   * - ``clk_ctrl``
     - in
     - AXI4-Lite slave, register file and interrupt, 500 MHz
   * - ``rst_core_n``
     - in
     - Asynchronous, active low, resets the ``clk_core`` domain only
   * - ``rst_ctrl_n``
     - in
     - Asynchronous, active low, resets the ``clk_ctrl`` domain only

Each reset pin is sampled by a two-flop synchronizer on its own clock. Assertion and release both take effect at
a clock edge, two or three edges of that clock after the pin changes. The ready, valid and interrupt outputs of the
domain, and the enable bit and command request that the control side gives the core, fall at the edge at which the
reset takes effect, so no port accepts or offers a transfer while the logic behind it is in reset. The registers of
the domain that have a reset value clear at the next edge of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Lookups in flight (their verdicts are never driven), the update unit (a command in progress is abandoned),
       the counters and ``lkup_ready``
   * - ``rst_ctrl_n``
     - 4 ``clk_ctrl`` cycles
     - The AXI slave (a transfer in progress gets no response), the registers listed with a reset value below, the
       command request and ``irq``

The minimum lengths make sure that the control side sees every core reset at one of its own edges, so that it can
drop the command request before the core leaves reset. The SRAM contents, and the staging registers of the update
commands, are kept through both resets. The kind in ``CMD`` is cleared by ``rst_ctrl_n`` and kept through
``rst_core_n`` alone.

Lookup request (west edge)
--------------------------

A lookup is accepted at a rising edge of ``clk_core`` at which ``lkup_valid`` and ``lkup_ready`` are both high. The
block never depends on ``lkup_valid`` being held. ``lkup_ready`` comes straight from a register. It is low while the
core is in reset, and for one cycle each time the update unit takes a slot to write an SRAM. There is no other
back-pressure, so with no update pending the block accepts a lookup in every cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lkup_valid``
     - in
     - 1
     - Request valid
   * - ``lkup_ready``
     - out
     - 1
     - Request accepted at this edge if valid
   * - ``lkup_addr``
     - in
     - 128
     - Source address. An IPv4 address is in bits 127:96, and bits 95:0 are ignored for IPv4.
   * - ``lkup_family``
     - in
     - 1
     - 0 IPv4, 1 IPv6
   * - ``lkup_iif``
     - in
     - 16
     - Ingress interface. Interface 0 never matches.
   * - ``lkup_mode``
     - in
     - 2
     - 0 off, 1 strict, 2 feasible, 3 loose
   * - ``lkup_tag``
     - in
     - 16
     - Returned with the verdict

Verdict (east edge)
-------------------

The verdict link is valid-only and has no back-pressure. A lookup accepted at edge *n* has its verdict on the port
from edge *n* + 24 to edge *n* + 25, so that a receiver samples ``vrd_valid`` high at edge *n* + 25. Verdicts leave
in accepted order, one for every lookup. ``vrd_pass`` and ``vrd_tag`` are 0 whenever
``vrd_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``vrd_valid``
     - out
     - 1
     - Verdict valid for one cycle
   * - ``vrd_pass``
     - out
     - 1
     - 1 pass, 0 fail
   * - ``vrd_tag``
     - out
     - 16
     - The lookup's tag

The verdict of each lookup follows from the tables as they stand when it is read (see Ordering below) and from the
enable bit of ``CTRL`` as sampled when the lookup is accepted.

.. list-table::
   :header-rows: 1

   * - Condition, in order of priority
     - Verdict
   * - ``CTRL.enable`` clear, or mode off
     - pass
   * - No route (leaf value 512 or more)
     - fail
   * - Route to set 0, mode strict or feasible
     - fail
   * - Route to set 0, mode loose
     - pass in A0, fail in A1
   * - Route to set 1 while ``CTRL.default_fail`` is set (D1)
     - fail
   * - Mode strict
     - pass if slot 0 of the set is not 0 and equals ``lkup_iif``
   * - Mode feasible
     - pass if any slot of the set is not 0 and equals ``lkup_iif``
   * - Mode loose
     - pass

AXI4-Lite slave (south edge)
----------------------------

The slave has a 12-bit byte address and 32-bit data and handles one write and one read at a time. Once
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, ``s_axi_awready`` and ``s_axi_wready`` are raised together
for one cycle, so the write is accepted at the next ``clk_ctrl`` edge. The register changes, and ``s_axi_bvalid``
rises, one cycle after that edge, and the response stays until ``s_axi_bready``. A read works the same way with
``s_axi_arready``, and its data follows with ``s_axi_rvalid`` until ``s_axi_rready``. No new address is accepted on
a channel while its response waits. When a response is taken at an edge at which the next request's valids are high,
the ready is raised for the cycle after that edge. Address bits 1:0 are ignored. ``s_axi_wstrb`` selects the bytes
that a write changes, also for write-one-to-clear bits. ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are 0
while their valid is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
   * - ``s_axi_awaddr``
     - in
     - 12
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
   * - ``s_axi_bresp``
     - out
     - 2
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
   * - ``s_axi_araddr``
     - in
     - 12
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
   * - ``s_axi_rdata``
     - out
     - 32
   * - ``s_axi_rresp``
     - out
     - 2
   * - ``irq``
     - out
     - 1

The response is OKAY (0) unless one of these holds, in which case it is SLVERR (2) and the access has no effect.

* A read or write of a core-domain register (``CMD`` and the counters) while ``STATUS.core_reset`` is set.
* A write to ``CMD`` or to any staging register while ``STATUS.busy`` is set.
* A write to ``CMD`` with kind 3 in byte 0 and ``s_axi_wstrb[0]`` set.

A read answered with SLVERR returns 0. ``STATUS.core_reset`` is the core's synchronized reset sampled at each
``clk_ctrl`` edge, so it follows the core reset one control cycle late. The rules above take ``STATUS.busy`` and
``STATUS.core_reset`` as a read accepted at the same edge returns them. Reads of unmapped addresses return 0 and
writes to them or to read-only registers are ignored, both with OKAY. A write to ``CMD`` starts a command only
when ``s_axi_wstrb[0]`` is set.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x55525046
     - Identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``, [1] ``default_fail`` (D1 only), [2] ``empty_irq_mask`` (D1 only)
   * - 0x008
     - ``STATUS``
     - RO
     - (live)
     - [0] ``core_reset``, [1] ``busy``, [8] ``revision`` (0 in A0, 1 in A1, B0, C0 and D0), [9] ``deep_tables``
       (1 in D0 and D1, 0 in the others), [10] ``default_check`` (1 in D1, 0 in the others)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``update_done``, [1] ``update_error``, [2] ``empty_set`` (A1 only, clear on write, reads 0 in A0)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``update_done``, [1] ``update_error``
   * - 0x014
     - ``CMD``
     - RW
     - 0
     - [1:0] ``kind`` (0 node, 1 DP word, 2 set). A write starts the command. A read returns the last kind
       written and [8] ``busy``.
   * - 0x020
     - ``NODE_ADDR``
     - RW
     - none
     - [3:0] ``level`` (1 to 9), [15:8] ``node``
   * - 0x024
     - ``CHILD_VEC_LO``
     - RW
     - none
     - ``child_vec`` [31:0]
   * - 0x028
     - ``CHILD_VEC_HI``
     - RW
     - none
     - ``child_vec`` [63:32]
   * - 0x02C
     - ``BASES``
     - RW
     - none
     - [15:0] ``child_base``, [31:16] ``leaf_base``
   * - 0x030
     - ``DP_ADDR``
     - RW
     - none
     - [10:0] DP word
   * - 0x034
     - ``DP_ENTRY0``
     - RW
     - none
     - [18:0] entry for key bit 117 clear
   * - 0x038
     - ``DP_ENTRY1``
     - RW
     - none
     - [18:0] entry for key bit 117 set
   * - 0x03C
     - ``SET_ADDR``
     - RW
     - none
     - [8:0] set index
   * - 0x040
     - ``SET_IF01``
     - RW
     - none
     - [15:0] slot 0, [31:16] slot 1
   * - 0x044
     - ``SET_IF23``
     - RW
     - none
     - [15:0] slot 2, [31:16] slot 3
   * - 0x080 + 8k
     - counter k, low word
     - RO
     - 0
     - count [31:0]. The read also captures count [47:32] for the high word.
   * - 0x084 + 8k
     - counter k, high word
     - RO
     - 0
     - [15:0] the count [47:32] captured at the last low-word read of any counter
   * - 0x100 + 4i
     - ``LEAF[i]``, i = 0 to 63
     - RW
     - none
     - [11:0] expanded leaf at position *i*

Fields not listed read 0 and ignore writes. Registers marked "none" have no reset and keep their value through
``rst_ctrl_n``. The counters (k = 0 to 5) are, in order, lookups, passes, fails, null-route lookups, empty-set
lookups and update writes. They are 48 bits wide, reset by ``rst_core_n``, wrap at 2^48 and cannot be written.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts, for every lookup as its verdict leaves, or for every SRAM write
   * - lookups
     - every lookup
   * - passes, fails
     - by ``vrd_pass``
   * - null-route lookups
     - enabled, mode not off, route to set 0
   * - empty-set lookups
     - enabled, mode not off, route to a set other than 0 whose four slots are 0
   * - update writes
     - every SRAM write slot (a node at levels 1 to 4 writes two macros in one slot)

``irq`` is registered on ``clk_ctrl`` and is high one cycle after any bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. In A1 it is also high one cycle after ``IRQ_STATUS.empty_set`` is set, which has no
enable bit.

In A1, ``IRQ_STATUS.empty_set`` is set by every lookup counted as an empty-set lookup, at the second ``clk_core``
edge after the edge that raises its ``vrd_valid``. Set 0 and a set with a non-zero slot never set it. The flag is a
``clk_core`` register that the control side reads as a level: ``irq`` and read data take it at ``clk_ctrl`` edges,
so ``irq`` is high from the first ``clk_ctrl`` edge after the flag is set, and falls at the first ``clk_ctrl`` edge
after it is cleared.

Any accepted write to ``IRQ_STATUS`` clears the flag, whatever the data and strobes, and also when a control reset
then cuts its response. The clear acts at both ``clk_core`` edges of the ``clk_ctrl`` cycle after the accepting
edge, and an event at the same edge wins, so an event at the first of those edges is cleared at the second. A read
accepted at the same edge as such a write returns bits 1:0 as they were before the write and bit 2 as after it.

The core reset clears the flag at the first ``clk_core`` edge after the one at which the reset takes effect, as it
does every core register, and holds it clear while it lasts. ``irq`` then falls at the first ``clk_ctrl`` edge
after that clearing edge. The flag is kept through ``rst_ctrl_n`` alone, and ``irq``, low during
that reset, rises again at the first ``clk_ctrl`` edge after the reset ends. Software tells A1 from A0 by
``STATUS.revision``.

Update commands
---------------

Software fills the staging registers and writes ``CMD``. The block then holds ``STATUS.busy`` until the command
has finished, sets ``IRQ_STATUS.update_done`` or ``IRQ_STATUS.update_error``, and clears ``busy`` in the same
``clk_ctrl`` cycle. Each SRAM write takes one lookup slot (``lkup_ready`` low for one cycle). ``busy`` falls at most
554 ``clk_core`` cycles after the ``CMD`` write is accepted for a node command, 10 for a DP word and 30 for a set.
When a control reset has cut a command with an SRAM write in flight, the next command first waits for that write,
so these figures then count from 22 ``clk_core`` cycles after the edge at which the reset took effect, if that is
later than the ``CMD`` write. When the core reset takes effect while ``busy`` is set, ``busy`` instead falls at most
4 ``clk_core`` cycles after that edge.

.. list-table::
   :header-rows: 1

   * - Kind
     - Writes
   * - 0, node
     - The leaf block of the node, then the node word at ``NODE_ADDR``
   * - 1, DP word
     - DP word ``DP_ADDR`` with ``DP_ENTRY1`` in bits 37:19 and ``DP_ENTRY0`` in bits 18:0
   * - 2, set
     - Set ``SET_ADDR`` with slots 0 to 3 from ``SET_IF01`` and ``SET_IF23``

For a node command the block derives ``leaf_vec`` from the 64 expanded leaves (bit *i* set where *i* is 63 or
``LEAF[i]`` differs from ``LEAF[i+1]``), so the number of runs *r* is the population count of ``leaf_vec``. Unless
``child_vec`` is all ones, it writes the first leaf of each run, four to a 64-bit word with the first in bits 15:0,
to leaf indices ``leaf_base`` to ``leaf_base`` + *r* - 1 in ascending order. The slots after the last run in the last
word are written as 0. It then writes the node word. At levels 5 to 9 only bits 5:0 of ``node`` are used (all eight
in D0).

A node command ends in ``update_error`` with no SRAM written when ``level`` is 0 or over 9, or when a leaf block is
written and ``leaf_base`` is not a multiple of 4 or ``leaf_base`` + *r* is over the leaf count (4,096, or 8,192 in
D0). A command is also ended with ``update_error``, and without ``update_done``, when the core reset takes effect
while it is busy and at least two ``clk_core`` cycles before ``busy`` would fall without the reset. A reset at the
last ``clk_core`` edge before that leaves the command's own outcome (see Ordering for the writes that stay).

Software makes a change safe for lookups in flight by writing the new leaves to a free block before it rewrites
the node that points to them, and by rewriting a node before the parent that points to it.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - An SRAM write and lookups
     - Each lookup sees every SRAM either wholly before or wholly after each write: a lookup accepted before the
       write's slot reads the old contents, one accepted after it reads the new.
   * - Two writes of one command
     - Made in the order given above, one at a time.
   * - A write to a staging register or ``CMD`` while ``busy``
     - SLVERR, no change. The command runs on the values it started with.
   * - A read of a counter and an increment in the same cycle
     - The order is free. A read returns the count at the ``clk_ctrl`` edge that loads the read data, which lags the
       verdict port by at most four ``clk_core`` cycles, and the update-writes count lags the write's slot
       (``lkup_ready`` low) by at most four ``clk_core`` cycles.
   * - Low-word reads of two counters before the high-word read
     - The high word belongs to the later low-word read.
   * - A write-one-to-clear and a new event on the same bit in one cycle
     - The bit ends set.
   * - A write to ``IRQ_STATUS`` and an empty-set lookup (A1)
     - The flag ends set if the event comes at the second ``clk_core`` edge of the clear or later.
   * - A read and a write of one register accepted at the same edge
     - The read returns the value before the write.
   * - ``rst_core_n`` during lookups
     - Every lookup whose verdict has not left by the edge at which the core reset takes effect is lost, and
       ``lkup_ready`` is low from that edge.
   * - ``rst_core_n`` during a command
     - The command stops. A write stays if ``lkup_ready`` fell for its slot at least 1 (DP word), 2\ *L* (node at
       level *L*), 20 (leaf word) or 22 (set) ``clk_core`` cycles before the edge at which the core reset takes
       effect, and a later one is lost. The control side drops the request and ends the command as Update
       commands gives. No command restarts by itself.
   * - ``rst_ctrl_n`` during a command
     - The request falls with the reset. The core finishes the SRAM write in flight, if any, makes no further write,
       and no interrupt status is set.
   * - ``rst_ctrl_n`` during an AXI transfer
     - The transfer gets no response. The ready and valid outputs are low from the edge at which the reset takes
       effect. A write accepted at the ``clk_ctrl`` edge before that edge changes its register although its response
       is cut. One accepted at that edge changes nothing, except that a write to ``IRQ_STATUS`` still clears
       ``empty_set``.
   * - Both resets together
     - Each acts as alone. Lookups resume when the core leaves reset, answered as in mode off until ``CTRL.enable``
       is written.

Tables and scan in D0
---------------------

D0 holds 256 nodes at each of levels 5 to 9 and 8,192 leaves in eight banks. Node commands at levels 5 to 9 use all
eight bits of ``NODE_ADDR.node``, a child index at those levels is taken modulo 256, and a leaf index modulo 8,192.
A leaf block may end at leaf 8,191 (``leaf_base`` + *r* = 8,192) and is refused one leaf later. Leaf values and the
set table are A1's. ``STATUS.deep_tables`` reads 1.

While ``scan_en`` is high no SRAM of D0 is read or written, so shifting never disturbs the tables. What the ports
show while ``scan_en`` is high is not defined. Both resets are asserted before ``scan_en`` falls and held for at
least their minimum lengths after it. The first ``clk_core`` edge after ``scan_en`` falls still acts on the shifted
state, as a capture cycle does, and can write an SRAM, so software loads the tables again after a scan test. In A0,
A1, B0 and C0 the SRAM enables come from flops on the chains, so the shift itself can also write the tables at
random.

Default route and interrupt mask in D1
--------------------------------------

D1 is a metal stepping of D0 with two more bits in ``CTRL`` and ``STATUS.default_check`` reading 1. With both bits
clear it answers every lookup and every register access exactly as D0 does, so software that writes only
``enable`` sees no difference.

Software keeps the interfaces of the default route in set 1. While ``CTRL.default_fail`` is set, a lookup whose
leaf value is 1 fails in strict, feasible and loose modes. A lookup in mode off, and every lookup while
``CTRL.enable`` is clear, still passes, whatever the SRAM outputs hold. The failed lookup is counted as a lookup and
a fail. It counts as an empty-set lookup, and sets ``IRQ_STATUS.empty_set``, exactly when it would in D0 (set 1 with
its four slots at 0). Set 1 is an ordinary set while the bit is clear.

The verdict takes ``default_fail`` as it stands when the verdict is registered, not when the lookup is accepted.
The first verdict that uses a new value is the one registered at the third ``clk_core`` edge after the
``clk_ctrl`` edge that accepts the write, which is the edge at which that verdict's ``vrd_valid`` rises. The
verdicts registered at the first and second ``clk_core`` edges after the accepting edge still use the old value.

While ``CTRL.empty_irq_mask`` is set, ``IRQ_STATUS.empty_set`` is still set by every empty-set lookup and still
reads back, but it does not raise ``irq``. The other interrupt sources keep their enables. ``irq`` takes a new mask
at the second ``clk_ctrl`` edge after the accepting edge, so clearing the mask while the flag is set raises
``irq`` there.

Both bits follow the rules of ``enable`` for strobes and same-edge reads. They are ``clk_ctrl`` registers, cleared
at the first ``clk_ctrl`` edge after the one at which the control reset takes effect and kept through ``rst_core_n``
alone. A lookup accepted after the edge at which that reset takes effect already sees ``enable`` clear. A write with
``wstrb[0]`` clear changes none of bits 2:0, and a read accepted at the same edge as a write of ``CTRL`` returns
the value before the write. In A0, A1, B0, C0 and D0, bits 2:1 of ``CTRL`` read 0 and ignore writes, and
``STATUS.default_check`` reads 0.
