# Kept cells
# Every spare has unread outputs and every RTL tie cell is there for a later metal change, so both are set dont_touch
# before dead-logic removal and tie repair. The scan script releases the spare flops again, because scan_replace
# skips a dont_touch flop and the tree builder stops on a dont_touch sink.

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "g_spare*" $name]
      || ($master in {sg13g2_tiehi sg13g2_tielo} && ![regexp {^_[0-9]+_$} $name])} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept spare and tie cells"

# Outline
# The core is the one fixed at RTL freeze (OUTLINE_CORE), and the synthesized cells and SRAMs are measured
# against it. Synthesis buffers are left out of the count, because the floorplan step removes them right after
# this. A netlist that would need more than the core at OUTLINE_UTILIZATION stops the flow.
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_buf_} [$master getName]]} { continue }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
set site_width 0.48
set row_height 3.78
lassign $::env(OUTLINE_CORE) width height
set utilization [expr {100.0 * $area / ($width * $height)}]
if {$utilization > $::env(OUTLINE_UTILIZATION) + 1.0} {
  utl::error FLW 905 [format "%.0f um2 of cells and SRAMs fill %.1f%% of the frozen core" $area $utilization]
}
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "Outline: %.0f um2 of cells and SRAMs, core %.2f x %.2f um, %.1f%% utilization" \
  $area $width $height $utilization]
