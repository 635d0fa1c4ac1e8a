# Spare clusters on a grid over every standard-cell region, channels and edge columns included
# The grid starts at SPARE_PITCH. Where a region edge or an SRAM leaves a point without each kind of spare within
# SPARE_REACH, a cluster is added at the worst point, and the clusters left over then go to the worst points too.
# Each cluster is packed in two rows and fixed, so the placer works around it.

source $::env(FLOW_DIR)/scripts/floorplan_util.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set step 8.0

# Clusters and their cells, by kind of spare
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(g_spare\\?\[[0-9]+\\?\]\.u_spare)\.} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  utl::error FLW 910 "No spare clusters (g_spare*) in the netlist"
}
proc spare_kind {inst} {
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
  return [expr {$kind in {sg13g2_tiehi sg13g2_tielo} ? "" : $kind}]
}

# Layout of one cluster: the widest cells first, each into the shorter of two rows
set first [lindex [dict keys $clusters] 0]
set members [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} [dict get $clusters $first]]
set row_width {0 0}
set layout {}
set kinds {}
foreach inst $members {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  set x [lindex $row_width $row]
  set width [to_um [[$inst getMaster] getWidth]]
  set kind [spare_kind $inst]
  regsub {^g_spare\\?\[[0-9]+\\?\]\.u_spare\.} [$inst getName] {} leaf
  lappend layout [list $leaf $row $x $width $kind]
  lset row_width $row [expr {$x + $width}]
  if {$kind ne "" && $kind ni $kinds} { lappend kinds $kind }
}
set cluster_width [tcl::mathfunc::max {*}$row_width]
set half [expr {$cluster_width / 2.0 + 1.0}]
puts [format "Spare cluster: %d cells, %d kinds, %.2f um wide in two rows" [llength $layout] [llength $kinds] $cluster_width]

# Rows by height, and the blockages that spares stay out of
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([to_um [$box yMin]] - $core_y0) / $row_height)}]
  dict lappend rows $index [list [to_um [$box xMin]] [to_um [$box xMax]] [$row getOrient]]
}
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  if {[$blockage isSoft]} { lappend soft $entry } else { lappend hard $entry }
}

proc covers {rows index x0 x1} {
  if {![dict exists $rows $index]} { return 0 }
  foreach segment [dict get $rows $index] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} { return 1 }
  }
  return 0
}

proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# Sample points: every point on a row needs spares near it, and some can hold a cluster
set samples {}
set sites {}
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
  set index [expr {int(($y - $core_y0) / $row_height)}]
  for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
    if {![covers $rows $index $x $x] || [inside_any $hard $x $y $x $y]} { continue }
    lappend samples [list $x $y]
    set upper [expr {[covers $rows [expr {$index + 1}] [expr {$x - $half}] [expr {$x + $half}]] ? 1 : -1}]
    set y0 [expr {$core_y0 + min($index, $index + $upper) * $row_height}]
    if {[covers $rows $index [expr {$x - $half}] [expr {$x + $half}]]
        && [covers $rows [expr {$index + $upper}] [expr {$x - $half}] [expr {$x + $half}]]
        && ![inside_any [concat $hard $soft] [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + 2 * $row_height}]]} {
      lappend sites [list $x $y $index $upper]
    }
  }
}
puts "Spare grid: [llength $samples] sample points, [llength $sites] of them can hold a cluster"

# Cell centres of a cluster whose lower-left corner is at x0, y0, by kind
proc kind_centres {layout x0 y0 row_height} {
  set centres {}
  foreach entry $layout {
    lassign $entry leaf row x width kind
    if {$kind eq ""} { continue }
    dict lappend centres $kind [list [expr {$x0 + $x + $width / 2.0}] [expr {$y0 + ($row + 0.5) * $row_height}]]
  }
  return $centres
}

# Lower-left corner of a cluster at a site
proc cluster_origin {site core_x0 core_y0 row_height site_width half} {
  lassign $site x y index upper
  set x0 [expr {$core_x0 + round(($x - $half + 1.0 - $core_x0) / $site_width) * $site_width}]
  return [list $x0 [expr {$core_y0 + min($index, $index + $upper) * $row_height}]]
}

# Distance from every sample to the nearest spare of each kind, updated as clusters are added
set far [expr {1e9}]
set nearest [dict create]
foreach kind $kinds { dict set nearest $kind [lrepeat [llength $samples] $far] }
set chosen {}

proc add_cluster {site} {
  upvar chosen chosen nearest nearest samples samples layout layout
  upvar core_x0 core_x0 core_y0 core_y0 row_height row_height site_width site_width half half
  lappend chosen $site
  lassign [cluster_origin $site $core_x0 $core_y0 $row_height $site_width $half] x0 y0
  dict for {kind centres} [kind_centres $layout $x0 $y0 $row_height] {
    set distances [dict get $nearest $kind]
    set index 0
    foreach sample $samples {
      lassign $sample sx sy
      set best [lindex $distances $index]
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {hypot($sx - $cx, $sy - $cy)}]
        if {$d < $best} { set best $d }
      }
      lset distances $index $best
      incr index
    }
    dict set nearest $kind $distances
  }
}

# Worst sample over all kinds: distance and index
proc worst_sample {nearest} {
  set worst 0.0
  set at 0
  dict for {kind distances} $nearest {
    set index 0
    foreach d $distances {
      if {$d > $worst} { set worst $d; set at $index }
      incr index
    }
  }
  return [list $worst $at]
}

# Nearest site to a point
proc nearest_site {sites x y} {
  set best {}
  set best_distance 1e9
  foreach site $sites {
    set d [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
    if {$d < $best_distance} { set best $site; set best_distance $d }
  }
  return $best
}

# Regular grid first, each point moved to the nearest site that can hold a cluster
for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    set site [nearest_site $sites $x $y]
    if {$site eq "" || hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > $pitch / 2.0} { continue }
    if {[llength $chosen] && hypot([lindex [nearest_site $chosen $x $y] 0] - [lindex $site 0],
        [lindex [nearest_site $chosen $x $y] 1] - [lindex $site 1]) < $pitch / 2.0} { continue }
    add_cluster $site
  }
}
set on_grid [llength $chosen]

# Then the worst points, until every kind is within reach
lassign [worst_sample $nearest] worst at
while {$worst > $reach} {
  lassign [lindex $samples $at] x y
  add_cluster [nearest_site $sites $x $y]
  lassign [worst_sample $nearest] worst at
}
set needed [llength $chosen]
puts [format "Spare grid at %.0f um: %d clusters on the grid, %d needed for %.0f um reach" $pitch $on_grid $needed $reach]
if {$needed > [dict size $clusters]} {
  utl::error FLW 911 "The spare grid needs $needed clusters and the netlist has [dict size $clusters]"
}

# Clusters left over go to the worst points
while {[llength $chosen] < [dict size $clusters]} {
  lassign [lindex $samples $at] x y
  add_cluster [nearest_site $sites $x $y]
  lassign [worst_sample $nearest] worst at
}
puts [format "Spare clusters placed: %d, worst distance to a spare of each kind %.1f um" [llength $chosen] $worst]

# Place and fix every cluster, in name order along the chosen sites
foreach cluster [lsort -dictionary [dict keys $clusters]] site $chosen {
  lassign [cluster_origin $site $core_x0 $core_y0 $row_height $site_width $half] x0 y0
  lassign $site - - index upper
  foreach entry $layout {
    lassign $entry leaf row x
    set inst [$block findInst "$cluster.$leaf"]
    set row_index [expr {min($index, $index + $upper) + $row}]
    $inst setOrient [lindex [lindex [dict get $rows $row_index] 0] 2]
    $inst setLocation [to_dbu [expr {$x0 + $x}]] [to_dbu [expr {$core_y0 + $row_index * $row_height}]]
    $inst setPlacementStatus FIRM
  }
}

set out [open $::env(SPARE_MAP_FILE) w]
puts $out "# Generated by flow/scripts/spares.tcl in the floorplan step; do not edit"
puts $out "cluster,x_um,y_um"
foreach cluster [lsort -dictionary [dict keys $clusters]] site $chosen {
  puts $out [format "%s,%.2f,%.2f" $cluster {*}[lrange $site 0 1]]
}
close $out
