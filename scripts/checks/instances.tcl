# Every instance of a layout with its master, class, centre and area, and what drives each spare cell input

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set core [$block getCoreArea]
puts $out [join [list core [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] \t]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
  }
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $outputs] \t]
  if {![regexp {^g_spare\\?\[[0-9]+\\?\]\.u_spare\.} [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} { continue }
    set driver -
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
      set driver [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]
    }
    puts $out [join [list input [$inst getName] [[$iterm getMTerm] getName] $driver] \t]
  }
}

puts $out end
close $out
