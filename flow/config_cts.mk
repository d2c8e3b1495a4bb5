# CLOCK TREE
# The tree builder places the buffers. The hook gives the nets above the leaf
# buffers their routing rule and layers, balances clk_ctrl against clk_core
# and repairs timing.
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# REPAIR AFTER THE TREE
# The stock repair would time the port budgets against ideal clocks, so it is
# skipped and done in the hook once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# Global route's estimate of the scan input wires runs up to 20 ps slow against
# extraction, so a repair to 10 ps left scan_in to spare-flop paths short of
# hold after detailed route.
export HOLD_SLACK_MARGIN = 20

# TREE CELLS
# SLVT buffers keep the insertion, and with it the derate on the port
# budgets, as low as the reach from the southwest corner allows.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# The trunk from the southwest corner to the die centre is cut into pieces of
# at most 60 um, which keeps its slew at typical under sign-off's 60 ps.
export CTS_BUF_DISTANCE = 60

# BUILDER OPTIONS
# These replace the stock options, so the cells and distance are repeated.
# The builder adds no rule of its own, since the hook gives one rule to every
# net above the leaves.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -apply_ndr none
