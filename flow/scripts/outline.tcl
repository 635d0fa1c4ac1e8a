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
# The core holds the synthesized cells and SRAMs at OUTLINE_UTILIZATION, with the wide side east-west. Synthesis
# buffers are left out of the count, because the floorplan step removes them right after this.
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_buf_} [$master getName]]} { continue }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {$area / $dbu / $dbu}]
set core_area [expr {$area / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set site_width 0.48
set row_height 3.78
set width [expr {ceil(sqrt($core_area * $::env(OUTLINE_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / (2 * $row_height)) * 2 * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
puts [format "Outline: %.0f um2 of cells and SRAMs, core %.2f x %.2f um, %.1f%% utilization" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]
