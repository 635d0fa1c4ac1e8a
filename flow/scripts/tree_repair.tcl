# What the tree builder leaves: nets over the fanout limit and long branch wires

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# Groups of at most limit loads whose box spans at most span (dbu, width plus height), each load a list of
# iterm, x and y
proc bisect {loads limit span} {
  if {[llength $loads] <= 1} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}

# Moves one group of loads of a clock net onto a new buffer at their centre
proc hang_group {net master group} {
  set block [ord::get_db_block]
  incr ::clock_repair_buffers
  set buffer [odb::dbInst_create $block $master clock_repair_buffer_$::clock_repair_buffers]
  set branch [odb::dbNet_create $block clock_repair_$::clock_repair_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $branch
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
}

# Loads of a net with their positions, the driver left out
proc clock_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

set block [ord::get_db_block]
set ::clock_repair_buffers 0

# Clock gates beside their tree
# The builder puts a gated tree's root buffer at the centre of its sinks, up to 70 um from the gate, and
# sg13g2_slgcp_1 gave that wire 180 to 200 ps of slew at the slow corner. A gate whose output drives one tree
# buffer moves next to it, and legalization finds it a place.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} { continue }
  set output [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1} { continue }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { continue }
  lassign [$buffer getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr moved
}
puts "Clock gates moved beside their tree's root buffer: $moved"

# Fanout
# The builder's small trees can leave one buffer driving 16 others, against the kit's limit of 8. Such a net
# is split under new buffers of the driver's size, each taking at most eight loads that lie together.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set loads [clock_loads $net $driver]
  if {[llength $loads] <= 8} { continue }
  foreach group [bisect $loads 8 [to_dbu 100000]] {
    hang_group $net [[$driver getInst] getMaster] $group
  }
}
set split $::clock_repair_buffers
puts "Clock nets split for fanout: $split new buffers"

# Long branch wires
# A branch buffer that the builder put over an SRAM is legalized into the nearest channel, which can be several
# hundred um from its loads (312 ps of slew). Where a net's slew is over 200 ps at the slow corner, the loads
# over 250 um from its driver get buffers of their own at their centre, each for a group within 100 um. Wider
# groups left a 380 fF wire behind the new buffer and made its leaves 0.5 ns late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [to_dbu 250]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    set slew [tcl::mathfunc::max $slew [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  if {$slew <= 0.2} { continue }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach load [clock_loads $net $driver] {
    lassign $load iterm x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far $load }
  }
  foreach group [bisect $far 8 [to_dbu 100]] {
    if {[llength $group]} { hang_group $net [[$driver getInst] getMaster] $group }
  }
}
puts "Long clock wires: [expr {$::clock_repair_buffers - $split}] new buffers"
connect_supplies
