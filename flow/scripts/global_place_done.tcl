# After global placement
source $::env(FLOW_DIR)/scripts/feedthrough_place.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/supplies.tcl
