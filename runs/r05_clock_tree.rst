First clock trees
=================

The first trees were built by the stock tree builder on the placed design of
r04, with the timing repair moved into the tree step's hook after the
constraints were read again. Each tree was judged by ``make clock-tree-check``
at the tree stage (placement parasitics) and again at global route, at SS, FF
and TT in both modes.

SRAM clock pins by hand
-----------------------

The first tree followed the usual advice for SRAMs: their clock pins were taken
off the clock before the tree and hung on the register tree afterwards, each
on a copy of the nearest leaf driver.

::

    FAIL func SS skew 122.5 ps over both clocks, over 80.0
    ok   func SS clk_core insertion 291.1 ps at u_level3.memory.u_node_ram.u_macro/clk
    FAIL func TT clock slew at most 104.0 ps (4808 pins, worst sram_clock_8/Y), over 60.0

The upper halves of columns 2 to 5 hold no registers, so the nearest leaf
driver stood 56 to 77 um from the node SRAMs' clock pins. With the copy at the
SRAM pin, the long input stub loaded the level above (68 ps at TT). With the
copy beside its leaf driver, the long output wire gave 129 to 146 ps at the
SRAM pins at TT. A second problem was independent of the SRAMs: clk_ctrl
reaches only the south band and arrived 56 ps ahead of clk_core.

We then let the builder take the SRAM clock pins as ordinary sinks. This
builder balances them with the registers (14.9 ps of skew over all 2,981
clk_core sinks, SRAMs included), so the hand hookup was dropped.

Changes that followed
---------------------

- SRAM clock pins stay on the clock for the tree builder.
- clk_ctrl is delayed at its port by buffers of the clk_core root's cell,
  added one by one until the mean flip-flop arrivals at SS agree to within
  half a buffer (five buffers, 14 ps each). Its root buffer takes the same cell, since
  it drives 120 um of trunk. Before that, 62 ps of slew at TT was seen there.
- The tree cells are SLVT buffers. When its own slack allowed it, the builder
  picked RVT cells and the insertion rose from 205 to 300 ps, which the port
  budgets pay for through the 5% derate on the reference clock pin.
- The trunk is cut at most every 60 um (``CTS_BUF_DISTANCE``). At 110 um per
  stage its slew at TT was 59.1 ps at global route, too close to 60.

============================  ==============  ==============  ==============
Figure (SS, late, 5% derate)  hand SRAM pins  SRAMs as sinks  final settings
============================  ==============  ==============  ==============
clk_core insertion            291.1 ps        255.0 ps        270.0 ps
clk_core skew                 70.1 ps         14.9 ps         14.4 ps
skew over both clocks         122.5 ps        17.0 ps         15.8 ps
worst clock slew at TT        104.0 ps        61.9 ps         42.1 ps
============================  ==============  ==============  ==============

The clk_core setup miss in this run (-191.8 ps, all on ``scan_out``) is the
subject of r06.

Not checked
-----------

These trees were not routed. Hold at FF was repaired by the flow with both
corners loaded and not read separately.
