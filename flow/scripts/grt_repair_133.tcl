# After global routing, for the speed grade: A's long-wire repair, then far spare-flop clock pins on buffers of
# their own
# A clock load's halfway place fell over an SRAM on the grade's first routes, in a branch of long_wires.tcl
# that A's layout never reaches, and that branch calls to_dbu from floorplan_util.tcl.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
source $::env(FLOW_DIR)/scripts/grt_repair.tcl

# Far spare-flop clock pins
# On the grade's first routed layout, spare flop g_spare[179] in the east column sat 343 um from its leaf
# buffer, its clock came up a Metal2 wire of that length, and the pin kept an antenna ratio of 268 against 200
# through five rounds of diode repair. A spare flop's clock pin more than 300 um from its net's driver now gets
# an sg13g2_buf_8 beside it, whose larger input takes the wire. The cells are made after A's repair, because
# cells made in the database ahead of repair_design stop it (EST-0104), and the guides are written again.
set ::eco grt_far
set ::eco_buffers 0
set block [ord::get_db_block]
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} { continue }
  lassign [driver_place $net] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [$inst findITerm CLK] ne $iterm || ![string match g_spare* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [to_dbu 300]} {
      hang_loads $net [list $iterm] sg13g2_buf_8 $x $y
    }
  }
}
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_far_clocks.rpt
estimate_parasitics -global_routing
puts "Far spare-flop clock pins on buffers of their own: $::eco_buffers"
write_guides $::env(RESULTS_DIR)/route.guide
