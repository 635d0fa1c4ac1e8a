# Clock nets over the fanout limit, which the tree builder leaves

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# The builder's small trees can leave one buffer driving 16 others, against the kit's limit of 8. Such a net
# is split under new buffers of the driver's size, each taking at most eight loads that lie together.
proc bisect {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]

# Fanout
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= 8} { continue }
  set master [[$driver getInst] getMaster]
  foreach group [bisect $loads 8] {
    incr splits
    set buffer [odb::dbInst_create $block $master clock_split_buffer_$splits]
    set branch [odb::dbNet_create $block clock_split_$splits]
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
}
connect_supplies
puts "Clock nets split for fanout: $splits new buffers"
