# Feedthrough registers in the edge columns
# After global placement, every cell between a feedthrough port and its register (the port buffer, any buffer
# that timing-driven placement added, the flop itself and its tie cells) is moved to the column beside its
# pin, at the pin's height: the first stage and the returning credit's second stage to the west column, the
# second stage and the credit's first stage to the east column. Detailed placement then legalizes them there.
# The wires between the columns are then straight and run in the corridor.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]

# The other cell on a net with exactly two terminals
proc other_end {net inst} {
  if {$net eq "NULL" || [llength [$net getBTerms]] + [llength [$net getITerms]] != 2} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { return [$iterm getInst] }
  }
  return ""
}

set moved 0
set ports 0
set registers 0
foreach side {west east} prefix {ftw_ fte_} {
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}*" [$bterm getName]]} { continue }
    incr ports
    set pin [$bterm getBBox]
    set pin_y [to_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set row_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1}]

    # Buffers, then the register behind them
    set inst ""
    set net [$bterm getNet]
    for {set step 0} {$step < 6} {incr step} {
      set inst [other_end $net $inst]
      if {$inst eq "" || [$inst isFixed]} { break }
      set width [to_um [[$inst getMaster] getWidth]]
      set cell_x [expr {$side eq "west" ? $x : $x - $width}]
      $inst setLocation [to_dbu $cell_x] [to_dbu $row_y]
      set x [expr {$side eq "west" ? $x + $width : $x - $width}]
      incr moved
      if {[$inst findITerm CLK] ne "NULL"} {
        incr registers

        # The register's tie cells follow it, or they stay where global placement left them, up to the die's
        # width away (the east stage's reset ties stood in the west column)
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
          set tie [other_end [$iterm getNet] $inst]
          if {$tie eq "" || [$tie isFixed] || ![string match *tie* [[$tie getMaster] getName]]} { continue }
          set width [to_um [[$tie getMaster] getWidth]]
          set cell_x [expr {$side eq "west" ? $x : $x - $width}]
          $tie setLocation [to_dbu $cell_x] [to_dbu $row_y]
          set x [expr {$side eq "west" ? $x + $width : $x - $width}]
          incr moved
        }
        break
      }

      # Continue on the cell's other signal pin
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq $net || [$iterm getNet] eq "NULL"} { continue }
        if {[[$iterm getMTerm] getName] in {D Q A X}} { set next [$iterm getNet] }
      }
      set net $next
    }
  }
}
puts "Feedthrough cells moved to the edge columns: $moved, $registers of them registers"
if {$registers != $ports} {
  utl::error FLW 906 "Only $registers of $ports feedthrough ports reach a register within six cells"
}
