# pyr_top_133, the speed grade at clk_core 7.5 ns: stepping A's settings with the grade's own constraints

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export SDC_FILE = $(FLOW_DIR)/constraints/pyr_top_133/pyr_top_func.sdc

# Clock
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts_133.tcl
