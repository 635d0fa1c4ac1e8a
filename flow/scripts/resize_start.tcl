# Before repair after global placement
source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
keep_spare_flops 1
