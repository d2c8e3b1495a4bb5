# D0: the flow's settings for the deep-table derivative at A0's clocks. Everything not set here is A0's.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# LIBRARIES
# Levels 5 to 9 hold 256 nodes each in a 256x256.
export SRAM_MASTERS = fakeram7_2048x39 fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram_256x64

# FLOORPLAN
# The control logic stands in the south band under columns 3 to 6, so the AXI4-Lite pins take the south edge
# below it.
export PINS_AXI_SPAN = 90 200

# ROWS BESIDE MACROS
# As in C0, rows are cut 2.2 um from each macro, so that no rail lies on the edge of a macro supply grid's halo.
export MACRO_ROWS_HALO_Y = 2.2

# CLOCK TREE
# Unbounded, the tree builder spent skew on a few scan and spare flops at the top of channel B, a chain of nine
# buffers, and then balanced the other 3,000 sinks to them: 460 ps of insertion and 174 ps of skew on the first
# D0 tree. A bound on skew keeps the tree balanced to its own farthest sink.
export CTS_ARGS += -max_skew 40
# The farthest sinks stand 530 um from the clock pins, and with a buffer every 60 um the tree took 11 to 14 levels
# and 374 ps of routed insertion with D0's own layer values (run r32). On M6 and M7 a BUFx12f drives 100 um with
# less delay than two buffers and two 50 um wires: 9 to 10 levels, and the tree's estimate fell from 371 to 305 ps.
export CTS_BUF_DISTANCE = 100
