# After detailed placement, for the speed grade: clk_fab sinks back into their edge columns, supply pins

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# The tree step clocks clk_fab in the two edge columns only. On the grade's netlist, legalization left one
# feedthrough flop (u_feedthrough.east_strb[15]) 5 um inside the east stack's edge, so every stray sink is set
# just inside its column and legalized again.
lassign [stack_box a] west_x0 west_y0 west_x1 west_y1
lassign [stack_box b] east_x0 east_y0 east_x1 east_y1
set block [ord::get_db_block]
set stray {}
foreach iterm [[$block findNet clk_fab] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $west_x0 || $x > $east_x1} { continue }
  lappend stray [$inst getName]
  if {$x - $west_x0 < $east_x1 - $x} {
    set column_x [expr {$west_x0 - 2.0 - [to_um [$box dx]]}]
  } else {
    set column_x [expr {$east_x1 + 2.0}]
  }
  $inst setLocation [to_dbu $column_x] [$box yMin]
}
if {[llength $stray]} {
  detailed_placement
  check_placement -verbose
}
puts "clk_fab sinks set back into their edge column: [llength $stray] ([join $stray {, }])"

foreach iterm [[$block findNet clk_fab] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set box [[$iterm getInst] getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x >= $west_x0 && $x <= $east_x1} {
    utl::error FLW 984 "[[$iterm getInst] getName] stays outside the edge columns after legalization"
  }
}

source $::env(FLOW_DIR)/scripts/supplies.tcl
