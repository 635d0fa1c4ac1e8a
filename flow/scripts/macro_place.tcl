# SRAM stacks: group A on the west side, group B on the east side
# A stack is two pairs. In a pair the upper SRAM is R0 with its pins at its bottom edge and the lower one is MX,
# so both pin edges face the shared channel. The pairs stand back to back across a narrow gap.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set master [[$block findInst [lindex [sram_group a] 0]] getMaster]
set width [to_um [$master getWidth]]
set height [to_um [$master getHeight]]
set channel $::env(SRAM_CHANNEL)
set gap $::env(SRAM_PAIR_GAP)
set stack_height [expr {4 * $height + 2 * $channel + $gap}]

# Stack origins on the site grid, centred in the core height
set site [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set inset [expr {$::env(EDGE_COLUMN) + $::env(SRAM_HALO_X)}]
set west_x [expr {$core_x0 + ceil($inset / $site) * $site}]
set east_x [expr {$core_x0 + floor(($core_x1 - $inset - $width - $core_x0) / $site) * $site}]
set stack_y [expr {round(($core_y0 + ($core_y1 - $core_y0 - $stack_height) / 2.0) * 200) / 200.0}]

if {$east_x - $west_x - $width < 2 * $inset} {
  utl::error FLW 901 "The core ([expr {$core_x1 - $core_x0}] um wide) has no room between the SRAM stacks"
}

# Bottom edges within a stack, lowest first
set offsets [list 0.0 [expr {$height + $channel}] [expr {2 * $height + $channel + $gap}] \
  [expr {3 * $height + 2 * $channel + $gap}]]
set orients {MX R0 MX R0}

foreach group {a b} x [list $west_x $east_x] {
  set names [sram_group $group]
  if {[llength $names] != 4} {
    utl::error FLW 902 "Group $group has [llength $names] SRAMs, not 4"
  }
  foreach name $names offset $offsets orient $orients {
    place_macro -macro_name $name -location [list $x [expr {$stack_y + $offset}]] -orientation $orient -exact
  }
}

puts [format "SRAM stacks at x = %.2f and %.2f um, from y = %.2f um, %.2f um high" $west_x $east_x $stack_y $stack_height]
