# B0: the flow's settings at the 1.2 GHz grade. Everything not set here is A0's.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/b0/func.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/b0/func.sdc

# REPAIR AFTER THE TREE
# The scan input wires to the spare flops at the chains' heads lose up to 20 ps of hold between the global route's
# estimate and extraction. At A0's margin of 20 ps one B0 layout kept 0.4 ps there; 25 ps kept 11 ps.
export HOLD_SLACK_MARGIN = 25
