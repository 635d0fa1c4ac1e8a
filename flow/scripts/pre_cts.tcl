# Before the tree

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# The SRAM clock pins come off clk_core, so that the tree is built and balanced for the registers alone.
# sram_clock.tcl hangs them back on the tree at a point that clocks them ahead of the register leaves.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      utl::error FLW 930 "[$inst getName]/$pin is not on clk_core"
    }
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off clk_core for the tree"

source $::env(FLOW_DIR)/scripts/clock_branches.tcl

# Clock entry buffers
# The builder puts each root buffer at the centre of its sinks, up to 1.3 mm from the port, and the port's own
# driver gives that wire a slew of up to 0.7 ns. A chain of buffers from the port towards that centre, one every
# 300 um, hands the builder a short root wire.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set spacing [to_dbu 300]
foreach port {clk_core clk_fab pclk} {
  set net [$block findNet $port]
  set sinks [$net getITerms]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set pin [[lindex [$net getBTerms] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set count [expr {(abs($centre_x - $pin_x) + abs($centre_y - $pin_y)) / $spacing}]

  set feed $net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    # Buffer and net take different names, because SPEF reads a net named like an instance as its pins (STA-1652)
    set buffer [odb::dbInst_create $block $buffer_master ${port}_entry_buffer_$index]
    set next [odb::dbNet_create $block ${port}_entry_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {round($pin_x + $share * ($centre_x - $pin_x))}] \
      [expr {round($pin_y + $share * ($centre_y - $pin_y))}]
    $buffer setPlacementStatus PLACED
    set feed $next
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $feed
  }
  puts "$port: $count entry buffers towards the centre of [llength $sinks] sinks"
}
connect_supplies

# Clock gates
# sg13g2_slgcp_1, the kit's only gate with a test enable, drives weakly, and the builder puts each gated tree's
# root buffer at the centre of that tree's sinks. Each gate moves to that centre first, so that its own wire is
# short and the builder balances the gated trees with their real delay.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} { continue }
  set output [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] == 0} { continue }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  incr moved
}
puts "Clock gates moved to the centre of their registers: $moved"
detailed_placement
