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


estimate_parasitics -placement
set tree [ungated_tree]
foreach sram $srams {
  lassign $sram label inst buffer location
  set pins [capture_clock_pins $inst]
  set lead [own_lead $inst $pins]
  if {$lead >= $::sram_lead_own_minimum} { continue }

  # Earlier tree nets, as sram_clock.tcl tries them, aimed at the target against the earliest capture pin
  set input [$buffer findITerm A]
  set start [$input getNet]
  set reference [capture_reference $pins]
  set own_delay [expr {[sram_arrival $inst] - [pin_arrival [lindex [lsearch -exact -inline -index 0 $tree $start] 1]]}]
  set tried [list [$start getName]]

  # The net that meets the minimum nearest to the target wins, else the one with the largest lead
  set best $start
  set best_lead $lead
  set best_miss 1e30
  for {set try 0} {$try < 5} {incr try} {
    set entry [pick_tree_net $tree $location [expr {$reference - $::sram_lead_own_target - $own_delay}] $tried]
    if {$entry eq ""} { break }
    lassign $entry net driver
    lappend tried [$net getName]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set lead [own_lead $inst $pins]
    set miss [expr {abs($lead - $::sram_lead_own_target)}]
    if {$lead >= $::sram_lead_own_minimum ? $miss < $best_miss : $best_miss == 1e30 && $lead > $best_lead} {
      set best $net
      set best_lead $lead
      if {$lead >= $::sram_lead_own_minimum} { set best_miss $miss }
    }
    if {$lead >= $::sram_lead_own_minimum && $miss < 0.1} { break }
    set own_delay [expr {[sram_arrival $inst] - [pin_arrival $driver]}]
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
  }
}
estimate_parasitics -placement

# Leads against the own capture registers, slow corner
puts [format "%-4s %-28s %9s %9s %9s" SRAM "tree net" "arrival" "captures" "own lead"]
foreach sram $srams {
  lassign $sram label inst buffer location
  set pins [capture_clock_pins $inst]
  set lead [own_lead $inst $pins]
  puts [format "%-4s %-28s %9.3f %9d %9.3f" $label [[[$buffer findITerm A] getNet] getName] \
    [sram_arrival $inst] [llength $pins] $lead]
  if {$lead < $::sram_lead_own_minimum} {
    utl::warn FLW 983 [format "SRAM %s leads its own capture registers by %.3f ns, under %.2f ns" \
      $label $lead $::sram_lead_own_minimum]
  }
}
