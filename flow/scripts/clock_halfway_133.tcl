# Long tree wires that the tree repair leaves, for the speed grade
# On the grade's tree the long-wire repair of tree_repair.tcl hung its new buffers beside their loads, several
# hundred um from the net's driver, and their inputs read up to 335 ps at the slow corner against the 250 ps
# clock-path limit. Tree-buffer inputs over 200 ps move to a buffer at their centre, and where that is over
# 300 um from the driver, a second buffer halfway drives it.

source $::env(FLOW_DIR)/scripts/long_wires.tcl

set ::eco clock_halfway
set ::eco_buffers 0
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set slow {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {[get_property $pin slew_max] > 0.2} { dict lappend slow [$net getName] $iterm }
  }
}

dict for {name iterms} $slow {
  set net [$block findNet $name]
  lassign [driver_place $net] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]
  set places [list [list $centre_x $centre_y]]
  if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > [to_dbu 300]} {
    lappend places [list [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]]
  }

  # Each place off the SRAMs, to their nearer side, as long_wires.tcl does
  foreach place $places {
    lassign $place x y
    foreach inst [$block getInsts] {
      if {![$inst isBlock]} { continue }
      set box [$inst getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { continue }
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [to_dbu 10] : [$box xMax] + [to_dbu 10]}]
      break
    }
    hang_loads $net $iterms sg13g2_buf_16 $x $y
    set iterms [list [[$block findInst ${::eco}_buffer_$::eco_buffers] findITerm A]]
  }
}
puts "Clock nets with tree-buffer inputs over 200 ps: [dict size $slow], $::eco_buffers buffers added"
connect_supplies
