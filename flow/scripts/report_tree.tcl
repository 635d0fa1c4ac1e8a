# Clock trees and slack after the tree step's repair

proc is_tree_cell {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
    || [string match sg13g2_*lgcp* $master]}]
}

# Nets of one clock's network, each with 1 where a clock gate lies above it
proc clock_network {port} {
  set pending [list [list [[ord::get_db_block] findNet $port] 0]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lappend found $entry
    lassign $entry net gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_tree_cell $master]} { continue }
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} { continue }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
      lappend pending [list [$output getNet] [expr {$gated || [string match *lgcp* $master]}]]
    }
  }
  return $found
}

proc summary {values} {
  if {[llength $values] == 0} { return [list 0 - - -] }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Leaf arrivals and the worst clock-pin slew, slow corner, late
puts [format "%-9s %-8s %6s %8s %8s %8s %9s %8s" clock leaves count "min ns" "mean ns" "max ns" "slew ps" buffers]
foreach clock {clk_core clk_fab pclk} {
  set leaves(0) {}
  set leaves(1) {}
  set macros {}
  set slew 0.0
  set buffers 0
  foreach entry [clock_network $clock] {
    lassign $entry net gated
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      set slew [tcl::mathfunc::max $slew [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend macros [get_property $pin arrival_max_rise]
      } elseif {![is_tree_cell [$master getName]]} {
        lappend leaves($gated) [get_property $pin arrival_max_rise]
      }
    }
    if {[$net getName] ne $clock} { incr buffers }
  }
  foreach {label values} [list free $leaves(0) gated $leaves(1) SRAM $macros] {
    lassign [summary $values] count low mean high
    if {$count == 0} { continue }
    puts [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %9.0f %8d" $clock $label $count $low $mean $high \
      [expr {1000 * $slew}] $buffers]
  }
}

report_clock_skew -setup -digits 3

# Worst slack and total negative slack per corner
puts [format "%-6s %-6s %9s %10s %9s" corner check "WNS ns" "TNS ns" failing]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    # Each search frees the paths of the one before, so every figure is read before the next search
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
    puts [format "%-6s %-6s %9.3f %10.3f %9d" $corner $check $worst $tns $failing]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
