# Before repair after global placement
source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
free_spare_flops
