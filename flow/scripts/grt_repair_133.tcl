# After global routing, for the speed grade: A's long-wire repair, with the helpers that its SRAM branch needs
# A clock load's halfway place fell over an SRAM on the grade's first routes, in a branch of long_wires.tcl
# that A's layout never reaches, and that branch calls to_dbu from floorplan_util.tcl.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
source $::env(FLOW_DIR)/scripts/grt_repair.tcl
