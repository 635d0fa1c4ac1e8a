# Keep-outs around the SRAM stacks
# Rows are cut around every SRAM by the row script. Here the gap between the pairs is closed to cells, and soft
# blockages keep the placer from packing the channel mouths, where every read bus leaves its channel.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
set side $::env(SRAM_HALO_X)
set mouth 40.0

foreach group {a b} {
  set names [sram_group $group]
  set boxes [lmap name $names {
    set box [[$block findInst $name] getBBox]
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
  }]
  lassign [lindex $boxes 0] x0
  lassign [lindex $boxes 0] - - x1

  # Gap between the pairs
  set gap_y0 [lindex [lindex $boxes 1] 3]
  set gap_y1 [lindex [lindex $boxes 2] 1]
  odb::dbBlockage_create $block [to_dbu [expr {$x0 - $side}]] [to_dbu $gap_y0] [to_dbu [expr {$x1 + $side}]] [to_dbu $gap_y1]

  # Channel mouths, both ends of both channels
  foreach {lower upper} {0 1 2 3} {
    set channel_y0 [lindex [lindex $boxes $lower] 3]
    set channel_y1 [lindex [lindex $boxes $upper] 1]
    foreach {mouth_x0 mouth_x1} [list [expr {$x0 - $side}] [expr {$x0 + $mouth}] [expr {$x1 - $mouth}] [expr {$x1 + $side}]] {
      set blockage [odb::dbBlockage_create $block [to_dbu $mouth_x0] [to_dbu $channel_y0] [to_dbu $mouth_x1] [to_dbu $channel_y1]]
      $blockage setSoft
    }
  }
}

# Halos, as the macro records them for the placer and the checks
set across [to_dbu $side]
set along [to_dbu $::env(SRAM_HALO_Y)]
foreach name [concat [sram_group a] [sram_group b]] {
  odb::dbBox_create [$block findInst $name] $across $along $across $along
}
