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
# sg13g2_antennanp beside it, on its own net, which joins it at Metal1 or Metal2. An input driven by a tie cell
# that stands beside the pin needs none: the tie cell's diffusion joins it as early as a diode would. One whose
# tie cell stands farther off gets a diode too. scripts/checks/antenna_gds measures the final GDS, with the
# SRAMs' own metal and gates, against the same rule.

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

  # A new diode at x y (dbu) on net, placed for the legalizer to move to the nearest free site
  proc add_diode {block master net x y} {
    upvar placed placed
    incr placed
    set diode [odb::dbInst_create $block $master sram_diode_$placed]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }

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
        # Outside the SRAM, on the edge that carries the pin
        set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - [to_dbu 4] : [$box yMax]}]
        add_diode $block $master $net $pin_x $y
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
  if {$srams == 0 || $inputs == 0 || $loads == 0} {
    utl::error FLW 940 "no SRAM diodes placed"
  }
}

sram_diodes
global_connect
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/scripts/fastroute.tcl
