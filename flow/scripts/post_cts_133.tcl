# After the tree, for the speed grade: fanout, long tree wires, SRAM clocks with their lead to their own capture registers,
# constraints again, repair

source $::env(FLOW_DIR)/scripts/tree_repair.tcl
source $::env(FLOW_DIR)/scripts/clock_halfway_133.tcl
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
source $::env(FLOW_DIR)/scripts/sram_lead_133.tcl

# Port budgets follow the built tree, as in A's step
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at the slow and fast corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/report_tree.tcl
