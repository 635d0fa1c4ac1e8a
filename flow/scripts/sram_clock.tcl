# SRAM clocks, hung on the built clk_core tree ahead of the register leaves

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set ::sram_lead_target 0.45
set ::sram_lead_window {0.3 0.6}

# Slow-corner late arrivals, averaged over the registers of clk_core
proc mean_leaf_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets of clk_core above the clock gates, each with the buffer output that drives it
proc ungated_tree {} {
  set pending [list [[ord::get_db_block] findNet clk_core]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
      lappend found [list [$output getNet] $output]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# The tree net nearest to the SRAM whose driver arrives in time for the target, allowing for the SRAM's
# own buffer and its wire, among the nets not tried yet
proc pick_tree_net {tree location wanted tried} {
  lassign $location x y
  set best {}
  set best_cost 1e30
  foreach entry $tree {
    lassign $entry net driver
    if {[$net getName] in $tried} { continue }
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    set distance [to_um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set miss [expr {abs([pin_arrival $driver] - $wanted)}]
    # Arrival misses above 60 ps cost far more than distance, so a far net is taken only when no near one fits
    set cost [expr {$distance / 1000.0 + ($miss > 0.06 ? 10.0 * $miss : 0.0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $entry
    }
  }
  return $best
}

proc sram_arrival {inst} {
  return [tcl::mathfunc::max [pin_arrival [$inst findITerm A_CLK]] [pin_arrival [$inst findITerm B_CLK]]]
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Own buffer per SRAM, in the channel beside its clock pins
set srams {}
foreach group {a b} {
  set slot 0
  foreach name [sram_group $group] {
    set inst [$block findInst $name]
    set a_clk [$inst findITerm A_CLK]
    set b_clk [$inst findITerm B_CLK]
    if {[$a_clk getNet] ne "NULL" || [$b_clk getNet] ne "NULL"} {
      utl::error FLW 931 "$name has a clock net before the tree is built"
    }
    lassign [centre [$a_clk getBBox]] ax ay
    lassign [centre [$b_clk getBBox]] bx by
    set x [expr {($ax + $bx) / 2}]
    set y [expr {($ay + $by) / 2}]
    set macro [$inst getBBox]
    set offset [to_dbu 12.0]
    set y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] - $offset : [$macro yMax] + $offset}]

    set label [string toupper $group]$slot
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$label]
    set net [odb::dbNet_create $block sram_clock_$label]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $a_clk connect $net
    $b_clk connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend srams [list $label $inst $buffer [list $x $y]]
    incr slot
  }
}
connect_supplies

# Each SRAM tries up to five tree nets and keeps the one that brings it closest to the target. The first try
# takes 0.15 ns for the SRAM's own buffer and wire, each later one the delay that the last try showed.
set tree [ungated_tree]
set mean [mean_leaf_arrival]
foreach sram $srams {
  lassign $sram label inst buffer location
  set input [$buffer findITerm A]
  set own_delay 0.15
  set tried {}
  set best ""
  set best_miss 1e30
  for {set try 0} {$try < 5} {incr try} {
    set entry [pick_tree_net $tree $location [expr {$mean - $::sram_lead_target - $own_delay}] $tried]
    if {$entry eq ""} { break }
    lassign $entry net driver
    lappend tried [$net getName]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set arrival [sram_arrival $inst]
    set miss [expr {abs($mean - $arrival - $::sram_lead_target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $net
    }
    if {$miss < 0.05} { break }
    set own_delay [expr {$arrival - [pin_arrival $driver]}]
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
  }
}
estimate_parasitics -placement

# Leads at the slow corner
set mean [mean_leaf_arrival]
puts [format "SRAM clocks: register leaves of clk_core at %.3f ns on average (slow corner, late)" $mean]
puts [format "%-4s %-28s %9s %8s" SRAM "tree net" "arrival" "lead"]
foreach sram $srams {
  lassign $sram label inst buffer location
  set arrival [sram_arrival $inst]
  set lead [expr {$mean - $arrival}]
  puts [format "%-4s %-28s %9.3f %8.3f" $label [[[$buffer findITerm A] getNet] getName] $arrival $lead]
  lassign $::sram_lead_window low high
  if {$lead < $low || $lead > $high} {
    utl::warn FLW 932 [format "SRAM %s leads the register leaves by %.3f ns, outside %.1f to %.1f ns" \
      $label $lead $low $high]
  }
}
