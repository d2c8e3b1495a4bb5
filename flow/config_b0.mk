# B0: the flow's settings at the 1.2 GHz grade. Everything not set here is A0's.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/b0/func.sdc
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/b0/func.sdc

# REPAIR AFTER THE TREE
# In the first B0 layouts the routed hold at FF came out 11 ps under the repair's margin of 20 ps, and
# setup kept 48 ps, so the margin is raised to leave about 15 ps after routing.
export HOLD_SLACK_MARGIN = 30
