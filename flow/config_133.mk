# pyr_top_133, the speed grade at clk_core 7.5 ns: stepping A's settings with the grade's own constraints

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export SDC_FILE = $(FLOW_DIR)/constraints/pyr_top_133/pyr_top_func.sdc

# Placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_133.tcl

# Clock
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts_133.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair_133.tcl
