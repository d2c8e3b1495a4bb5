# C0: the flow's settings for the compact derivative at A0's clocks. Everything not set here is A0's.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# FLOORPLAN
# The control logic stands under columns 5 and 6 and at the south ends of channels C and D, so the
# AXI4-Lite pins take the south edge below them.
export PINS_AXI_SPAN = 110 226

# ROWS BESIDE MACROS
# Rows are cut 2.2 um above and below each macro, not 2 um, so that no rail lies on the edge of a
# macro's supply grid halo (2 um), where it would get no via to the straps. Only C0 has rows above
# a macro (the leaf pair at the top of column 6).
export MACRO_ROWS_HALO_Y = 2.2
