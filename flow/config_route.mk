# GLOBAL ROUTE
# Signals stay on M2 to M7 and the tree on M4 to M7 (see ROUTING LAYERS); the
# supplies own M8 and M9.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# Fill goes in before the router, so that no decap cell lands against a wire.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
