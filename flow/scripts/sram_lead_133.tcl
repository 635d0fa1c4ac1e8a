# SRAM clock lead against each SRAM's own capture registers, for the speed grade
# Runs after sram_clock.tcl, which has hung every SRAM on the tree at A's lead against the register mean. At
# 7.5 ns the read needs more, counted to the SRAM's own capture registers with the derates of both branches.

set ::sram_lead_own_target 0.75
set ::sram_lead_own_minimum 0.6

# Clock pins of the registers that an SRAM's read data reaches, through buffers and inverters
proc capture_clock_pins {inst} {
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set pins {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set cell [$load getInst]
      set clock [$cell findITerm CLK]
      set master [[$cell getMaster] getName]
      if {$clock ne "NULL"} {
        lappend pins $clock
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$cell getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 982 "no register captures the read data of [$inst getName]"
  }
  return [lsort -unique $pins]
}

# With both corners loaded, a pin's early arrival is the fast corner's. The late one is the slow corner's, and
# every cell and wire delay of the tree carries the SDC's 0.95 and 1.05 derates, so the slow corner's early
# arrival is taken as the late one scaled by 0.95 / 1.05.
proc capture_reference {iterms} {
  set earliest 1e30
  foreach iterm $iterms {
    set earliest [expr {min($earliest, [pin_arrival $iterm] * 0.95 / 1.05)}]
  }
  return $earliest
}

# Earliest derated arrival at the capture registers less the latest at the SRAM, without the credit for the
# shared part of the tree, so the figure is a floor of what the setup check sees
proc own_lead {inst pins} {
  return [expr {[capture_reference $pins] - [sram_arrival $inst]}]
}


# Joined straight to an earlier tree net, an SRAM's buffer hung 300 to 600 um of wire on that net, and the
# tree buffers that it drives saw up to 335 ps of slew. The SRAM's buffer is therefore fed from the tree net by
# a chain of buffers of its own, one at the net's driver and one for every further 450 um towards the SRAM.
set ::sram_feed_step 450.0
set ::sram_feed_reach 1400.0
set ::feed_master [[ord::get_db] findMaster sg13g2_buf_16]

proc remove_feed {label} {
  set block [ord::get_db_block]
  for {set index 0} {[set inst [$block findInst sram_clock_feed_buffer_${label}_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Chain from the tree net's driver at (x0, y0) to the SRAM's buffer input at (x1, y1), in dbu. A net must not
# share its name with a cell, or the SPEF reader takes the net's nodes for pins of the cell.
proc build_feed {label net x0 y0 x1 y1 input} {
  set block [ord::get_db_block]
  remove_feed $label
  set distance [to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($distance / $::sram_feed_step)))}]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $::feed_master sram_clock_feed_buffer_${label}_$index]
    set output [odb::dbNet_create $block sram_clock_feed_${label}_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set share [expr {double($index) / $count}]
    $inst setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

estimate_parasitics -placement
set tree [ungated_tree]
foreach sram $srams {
  lassign $sram label inst buffer location
  set pins [capture_clock_pins $inst]
  set lead [own_lead $inst $pins]
  if {$lead >= $::sram_lead_own_minimum} { continue }

  # Tree nets out of reach count as tried
  set input [$buffer findITerm A]
  set start [$input getNet]
  set tried [list [$start getName]]
  lassign [centre [$buffer getBBox]] buffer_x buffer_y
  foreach entry $tree {
    lassign $entry net driver
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    if {[to_um [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]] > $::sram_feed_reach} {
      lappend tried [$net getName]
    }
  }

  # Earlier tree nets, as sram_clock.tcl tries them, aimed at the target against the earliest capture pin. The
  # net that meets the minimum nearest to the target wins, else the one with the largest lead.
  set reference [capture_reference $pins]
  set own_delay 0.3
  set best ""
  set best_lead $lead
  set best_miss 1e30
  for {set try 0} {$try < 6} {incr try} {
    set entry [pick_tree_net $tree $location [expr {$reference - $::sram_lead_own_target - $own_delay}] $tried]
    if {$entry eq ""} { break }
    lassign $entry net driver
    lappend tried [$net getName]
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    build_feed $label $net $driver_x $driver_y $buffer_x $buffer_y $input
    estimate_parasitics -placement
    set lead [own_lead $inst $pins]
    set miss [expr {abs($lead - $::sram_lead_own_target)}]
    if {$lead >= $::sram_lead_own_minimum ? $miss < $best_miss : $best_miss == 1e30 && $lead > $best_lead} {
      set best $entry
      set best_lead $lead
      if {$lead >= $::sram_lead_own_minimum} { set best_miss $miss }
    }
    if {$lead >= $::sram_lead_own_minimum && $miss < 0.1} { break }
    set own_delay [expr {[sram_arrival $inst] - [pin_arrival $driver]}]
  }

  # No earlier net did better: the SRAM keeps its first net, without a feed
  if {$best eq ""} {
    remove_feed $label
    $input connect $start
    continue
  }
  lassign $best net driver
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  build_feed $label $net $driver_x $driver_y $buffer_x $buffer_y $input
}
connect_supplies
estimate_parasitics -placement

# Leads against the own capture registers, slow corner
puts [format "%-4s %-36s %9s %9s %9s" SRAM "tree net" "arrival" "captures" "own lead"]
foreach sram $srams {
  lassign $sram label inst buffer location
  set pins [capture_clock_pins $inst]
  set lead [own_lead $inst $pins]
  set net [[$buffer findITerm A] getNet]
  set feed [$block findInst sram_clock_feed_buffer_${label}_0]
  if {$feed ne "NULL"} { set net [[$feed findITerm A] getNet] }
  puts [format "%-4s %-36s %9.3f %9d %9.3f" $label [$net getName] \
    [sram_arrival $inst] [llength $pins] $lead]
  if {$lead < $::sram_lead_own_minimum} {
    utl::warn FLW 983 [format "SRAM %s leads its own capture registers by %.3f ns, under %.2f ns" \
      $label $lead $::sram_lead_own_minimum]
  }
}
