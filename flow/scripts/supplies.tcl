# Supply pins of cells added since the power grid
source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
connect_supplies
