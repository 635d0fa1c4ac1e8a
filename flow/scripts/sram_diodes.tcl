# Antenna diodes at the SRAMs, and the global routing resources, before global routing
#
# The router's antenna check reads an SRAM only through its abstract. Each input pin there gives the gate area
# behind it and the metal inside the SRAM up to the pin (a cumulative ratio of 82.4 on Metal2, 41% of the
# technology LEF's limit of 200), and each output pin its driver's diffusion. In the GDS, a driver or diode
# protects a gate only from the metal layer that first joins them, and inside the SRAM that can be above the pin
# layer. So an SRAM input can break the rule in the GDS while check_antennas passes, and so can a gate that an
# SRAM output drives, since its wire may reach the SRAM's driver only above Metal2. Diode repair after routing
# mends only what check_antennas sees, and each new route puts the faults on other nets.
#
# Here, before any wire is drawn, every SRAM input and every gate that an SRAM output drives gets an
# sg13g2_antennanp on its net. An input driven by a tie cell that stands beside the pin needs none: the tie
# cell's diffusion joins it as early as a diode would. One whose tie cell stands farther off gets a diode too.
#
# A diode protects the SRAM's gate only where the router joins it to the pin below Metal4, and a diode that
# stands off along the edge can be joined only through Metal4 or Metal5. So each input's diode is fixed (FIRM)
# at the free site nearest its pin in the first three rows beyond the halo, before the legalizer moves the other
# cells off it. flow/scripts/diode_joins.tcl reads the join layer of every SRAM
# diode after routing, and scripts/checks/antenna_gds measures the final GDS, with the SRAMs' own metal and
# gates, against the rule.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

# A tie cell within this distance of its pin (um, centre to pin) protects the pin as a diode beside it would
set ::tie_reach 20.0

proc sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set placed 0
  set inputs 0
  set tied 0
  set loads 0
  set srams 0
  set farthest 0

  # A new diode at x y (dbu) on net
  proc add_diode {block master net x y} {
    upvar placed placed
    incr placed
    set diode [odb::dbInst_create $block $master sram_diode_$placed]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
  }

  # Sites that a fixed cell or an earlier input diode takes, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} { continue }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set width [$master getWidth]
  set rows [$block getRows]

  foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    incr srams
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

      if {[$iterm getIoType] eq "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]} {
          lassign [[$driver getInst] getLocation] tie_x tie_y
          if {abs($tie_x - $pin_x) + abs($tie_y - $pin_y) <= [to_dbu $::tie_reach]} {
            incr tied
            continue
          }
        }
        # Straight in front of the pin, on the edge that carries it: the free site nearest the pin (the sum of the
        # distances along the edge and across it) in the first three rows beyond the halo
        set bottom [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
        set best {}
        foreach row $rows {
          set row_box [$row getBBox]
          if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} { continue }
          set gap [expr {$bottom ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
          if {$gap < 0 || $gap > [to_dbu $::env(SRAM_HALO_Y)] + 3 * [$row_box dy]} { continue }
          set site [$row getSpacing]
          lassign [$row getOrigin] origin_x
          set centre [expr {$origin_x + round(($pin_x - $width / 2.0 - $origin_x) / double($site)) * $site}]
          for {set step 0} {$step <= 12} {incr step} {
            foreach x [list [expr {$centre - $step * $site}] [expr {$centre + $step * $site}]] {
              if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
              set free 1
              foreach span [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
              }
              if {!$free} { continue }
              set distance [expr {abs($x + $width / 2.0 - $pin_x) + $gap}]
              if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x [$row_box yMin] [$row getOrient]]
              }
            }
          }
        }
        if {$best eq {}} {
          utl::error FLW 933 "no free site in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best distance x y orient
        set diode [add_diode $block $master $net $x $y]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $distance)}]
        incr inputs
        continue
      }

      if {[$iterm getIoType] ne "OUTPUT"} { continue }
      foreach load [$net getITerms] {
        if {$load eq $iterm || [$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} { continue }
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} { continue }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $master $net $x $y
        incr loads
      }
    }
  }
  puts "SRAM diodes: $placed on $srams SRAMs, $inputs at SRAM inputs, $loads beside gates that SRAM outputs drive;\
    $tied tied inputs with their tie cell within $::tie_reach um"
  puts [format "SRAM diodes: input diodes fixed at most %.2f um from their pins, along the edge and across" [to_um $farthest]]
  if {$srams == 0 || $inputs == 0 || $loads == 0} {
    utl::error FLW 940 "no SRAM diodes placed"
  }
}

sram_diodes
global_connect
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/scripts/fastroute.tcl
