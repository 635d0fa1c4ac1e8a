# After global routing, for the speed grade: far clock loads on buffers of their own, then A's long-wire repair
# A clock load's halfway place fell over an SRAM on the grade's first routes, in a branch of long_wires.tcl
# that A's layout never reaches, and that branch calls to_dbu from floorplan_util.tcl.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl
source $::env(FLOW_DIR)/scripts/long_wires.tcl

# Far clock loads
# On the grade's first routed layout, spare flop g_spare[179] in the east column sat 343 um from its leaf
# buffer, its clock came up a Metal2 wire of that length, and the pin kept an antenna ratio of 268 against 200
# through five rounds of diode repair, since the diodes joined the net above Metal2. A register pin more than
# 250 um from its clock net's driver now gets an sg13g2_buf_8 beside it, whose larger input carries the wire.
set ::eco grt_far
set ::eco_buffers 0
set block [ord::get_db_block]
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} { continue }
  lassign [driver_place $net] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] findITerm CLK] ne $iterm} { continue }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [to_dbu 250]} {
      hang_loads $net [list $iterm] sg13g2_buf_8 $x $y
    }
  }
}
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental
puts "Far clock loads on buffers of their own: $::eco_buffers"

source $::env(FLOW_DIR)/scripts/grt_repair.tcl
