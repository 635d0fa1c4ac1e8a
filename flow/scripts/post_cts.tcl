# Port budgets follow the built tree: the SDC is read again with the tree in place, so that at_mean_arrival gives
# each port its reference pin, and timing is repaired only then
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
detailed_placement
