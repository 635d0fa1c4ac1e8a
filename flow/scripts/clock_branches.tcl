# Clock branches by region, ahead of the tree builder
#
# Sinks in an SRAM channel or an edge column get a branch buffer of their own at the region's mouth, and the
# builder makes a tree below each such buffer inside its region. No clock net then joins sinks on two sides of
# an SRAM stack. An edge column is fed along one channel of its stack by a chain of buffers, clk_core through
# the upper channels and clk_fab through the lower ones. clk_fab, whose sinks are all in the two columns, is
# fed from the die centre by two equal chains, so that both columns see the same insertion delay.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
set ::branch_master [[ord::get_db] findMaster sg13g2_buf_16]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [stack_box a] ::west_x0 west_y0 west_x1 west_y1
lassign [stack_box b] east_x0 east_y0 ::east_x1 east_y1
set gap_y [corridor_centre]

# Channels in um: stack side, x0 x1 y0 y1, between the lower (MX) and upper (R0) SRAM of each pair
proc channels {} {
  set block [ord::get_db_block]
  set found {}
  foreach group {a b} {
    set boxes {}
    foreach name [sram_group $group] {
      set box [[$block findInst $name] getBBox]
      lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
    set boxes [lsort -real -index 1 $boxes]
    foreach {lower upper} $boxes {
      lappend found [list $group [lindex $lower 0] [lindex $lower 2] [lindex $lower 3] [lindex $upper 1]]
    }
  }
  return $found
}

# New buffer at x, y (um) driven by net, with a new clock net of the given name on its output
proc branch_buffer {name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::branch_master ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $branch
}

proc clock_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Region of a point: channel index, west, east or core. A channel's region reaches 15 um out of its mouth, so
# that the cells right at the mouth are clocked from inside the channel and not from the band below the stack.
proc region {x y} {
  set index 0
  foreach channel $::channel_list {
    lassign $channel group x0 x1 y0 y1
    if {$group eq "a"} { set x1 [expr {$x1 + 15.0}] } else { set x0 [expr {$x0 - 15.0}] }
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return channel$index }
    incr index
  }
  if {$x < $::west_x0} { return west }
  if {$x > $::east_x1} { return east }
  return core
}

# Chain from net to an edge column along one channel: a buffer at the channel mouth, two inside the channel and
# the column's branch buffer, about 230 um apart, since a 700 um clock wire along the gap between the pairs
# gave 225 ps of slew where the gap holds no cells. Returns the column's branch net.
proc column_chain {name net channel} {
  lassign $channel group x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2.0}]
  if {$group eq "a"} {
    set points [list [expr {$x1 + 10.0}] [expr {$x0 + ($x1 - $x0) * 2 / 3.0}] [expr {$x0 + ($x1 - $x0) / 3.0}] \
      [expr {($::core_x0 + $x0) / 2.0}]]
  } else {
    set points [list [expr {$x0 - 10.0}] [expr {$x0 + ($x1 - $x0) / 3.0}] [expr {$x0 + ($x1 - $x0) * 2 / 3.0}] \
      [expr {($x1 + $::core_x1) / 2.0}]]
  }
  set index 0
  foreach x [lrange $points 0 end-1] {
    incr index
    set net [branch_buffer ${name}_feed_$index $net $x $y]
  }
  return [branch_buffer $name $net [lindex $points end] $y]
}

set ::channel_list [channels]
set ::core_x0 $core_x0
set ::core_x1 $core_x1
# Channels by stack, lower pair first
set lower_channel [dict create west [lindex $::channel_list 0] east [lindex $::channel_list 2]]
set upper_channel [dict create west [lindex $::channel_list 1] east [lindex $::channel_list 3]]

# clk_core
# Channel branches stand 20 um inside the channel mouth, the column branches halfway up their column.
set root [$block findNet clk_core]
set groups [dict create]
foreach iterm [clock_inputs $root] {
  lassign [sink_location $iterm] x y
  set where [region $x $y]
  if {$where ne "core"} { dict lappend groups $where $iterm }
}
set index 0
foreach channel $::channel_list {
  lassign $channel group x0 x1 y0 y1
  set name channel$index
  incr index
  if {![dict exists $groups $name]} { continue }
  set x [expr {$group eq "a" ? $x1 - 20.0 : $x0 + 20.0}]
  set net [branch_buffer clk_core_$name $root $x [expr {($y0 + $y1) / 2.0}]]
  foreach iterm [dict get $groups $name] {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clk_core $name: [llength [dict get $groups $name]] sinks on their own branch"
}
foreach side {west east} {
  if {![dict exists $groups $side]} { continue }
  set net [column_chain clk_core_$side $root [dict get $upper_channel $side]]
  foreach iterm [dict get $groups $side] {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clk_core $side column: [llength [dict get $groups $side]] sinks on their own branch"
}

# clk_fab
# The root buffer stands at the die centre, at the gap's height, and feeds each column the same way.
set root [$block findNet clk_fab]
set sinks [clock_inputs $root]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre [branch_buffer clk_fab_centre $root $centre_x $gap_y]
foreach side {west east} {
  set net [column_chain clk_fab_$side $centre [dict get $lower_channel $side]]
  set count 0
  foreach iterm $sinks {
    lassign [sink_location $iterm] x y
    if {[region $x $y] ne $side} { continue }
    $iterm disconnect
    $iterm connect $net
    incr count
  }
  puts "clk_fab $side column: $count sinks on their own branch"
}
set left [expr {[llength [clock_inputs $root]] - 1}]
if {$left != 0} {
  utl::error FLW 931 "clk_fab has $left sinks outside the edge columns"
}
