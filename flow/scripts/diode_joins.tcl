# Join layers of the SRAM antenna diodes in the routed wires
#
# In the GDS, a diode or a driver protects a gate only from the metal layer that first joins them. The SRAMs'
# gates are protected by the diodes that flow/scripts/sram_diodes.tcl sets in front of their inputs and beside
# the gates that their outputs drive, but only where the router joins each diode to its gate on low metal. An
# SRAM input whose diode joins only through Metal4 carries the SRAM's own metal and the wire up to Metal3 with
# no diode, and check_antennas, which cannot see the SRAM's own metal, passes it.
#
# diode_joins reads each such net's routed wire and gives, for each SRAM input and each gate that an SRAM output
# drives, the lowest routing layer through which a diode, or a standard cell's output, joins it: the wire is cut
# above that layer, and the pieces left are searched for one that touches both pins. An SRAM output pin is not
# counted, since the SRAM's driver may join it above the pin layer. A gate joined only above Metal3, or not at
# all, is a miss. hold_diode_joins keeps such a gate's next route off the layers above Metal3 between the gate and
# its nearest diode, and the ECO stage routes the net again. scripts/checks/antenna_gds measures the final GDS.

# Routing layers by name, lowest first, and the top layer at which a diode must join
set ::join_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set ::join_limit Metal3

# Wire items of a net: {layers x0 y0 x1 y1}, a segment on one layer or a via on its two layers at one point
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set items {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$dec getLayer] getName]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$dec getPoint] 0 1]
      if {$last eq {}} {
        lappend items [list [list $layer] {*}$point {*}$point]
      } else {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend items [list [list $layer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$dec getVia] : [$dec getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$last eq {}} {
        utl::error FLW 934 "via without a point in the wire of [$net getName]"
      }
      lappend items [list [list $bottom $top] {*}$last {*}$last]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # A patch on the last point's layer
      if {$last ne {}} { lappend items [list [list $layer] {*}$last {*}$last] }
    }
  }
  return $items
}

proc layer_rank {name} {
  set rank [lsearch -exact $::join_layers $name]
  if {$rank < 0} { utl::error FLW 935 "unknown routing layer $name" }
  return $rank
}

# Pin boxes of an iterm: {layer x0 y0 x1 y1}, the bounding box of its pin on each layer that the pin has
proc pin_boxes {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} { lappend layers [$layer getName] }
    }
  }
  return [lmap layer $layers {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Lowest layer (name) through which one of the joiners joins the gate in the items, or "none"
proc join_layer {items gate joiners} {
  set gate_boxes [pin_boxes $gate]
  set joiner_boxes [concat {*}[lmap joiner $joiners {pin_boxes $joiner}]]
  foreach limit [lrange $::join_layers 1 end] {
    set top [layer_rank $limit]
    set kept [lmap item $items {
      if {[tcl::mathfunc::max {*}[lmap layer [lindex $item 0] {layer_rank $layer}]] > $top} { continue }
      set item
    }]
    # Items that the gate's pin touches, then everything that touches them, until nothing new is found
    set reached {}
    set frontier {}
    for {set i 0} {$i < [llength $kept]} {incr i} {
      set item [lindex $kept $i]
      foreach box $gate_boxes {
        if {[lindex $box 0] in [lindex $item 0] && [boxes_touch [lrange $box 1 4] [lrange $item 1 4]]} {
          lappend frontier $i
          dict set reached $i 1
          break
        }
      }
    }
    while {[llength $frontier] > 0} {
      set next {}
      foreach i $frontier {
        set item [lindex $kept $i]
        for {set j 0} {$j < [llength $kept]} {incr j} {
          if {[dict exists $reached $j]} { continue }
          set other [lindex $kept $j]
          set shared 0
          foreach layer [lindex $item 0] { if {$layer in [lindex $other 0]} { set shared 1; break } }
          if {$shared && [boxes_touch [lrange $item 1 4] [lrange $other 1 4]]} {
            dict set reached $j 1
            lappend next $j
          }
        }
      }
      set frontier $next
    }
    foreach i [dict keys $reached] {
      set item [lindex $kept $i]
      foreach box $joiner_boxes {
        if {[lindex $box 0] in [lindex $item 0] && [boxes_touch [lrange $box 1 4] [lrange $item 1 4]]} {
          return $limit
        }
      }
    }
  }
  return none
}

# Every SRAM input with a diode and every gate that an SRAM output drives: {net pin layer}
proc diode_joins {} {
  set joins {}
  set done [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
      if {[dict exists $done [$net getName]]} { continue }
      dict set done [$net getName] 1
      # Gates on the net, and what can join them: diodes and standard-cell outputs. The gates are the SRAM inputs,
      # and on a net that an SRAM output drives, every input
      set gates {}
      set joiners {}
      set diodes 0
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} {
          lappend joiners $other
          incr diodes
        } elseif {[$other getIoType] eq "OUTPUT"} {
          if {![$master isBlock]} { lappend joiners $other }
        } elseif {[$other getIoType] eq "INPUT" && ([$master isBlock] || [$iterm getIoType] eq "OUTPUT")} {
          lappend gates $other
        }
      }
      # A net with no diode is an SRAM input that a tie cell beside the pin drives
      if {$diodes == 0} { continue }
      set items [wire_items $net]
      foreach gate $gates {
        lappend joins [list [$net getName] "[[$gate getInst] getName]/[[$gate getMTerm] getName]" \
          [join_layer $items $gate $joiners]]
      }
    }
  }
  return $joins
}

# Writes every join to file, and returns the nets whose gates are joined only above the limit, or not at all
proc report_diode_joins {file} {
  set joins [diode_joins]
  set limit [layer_rank $::join_limit]
  set misses {}
  set ::join_miss_gates [dict create]
  set counts [dict create]
  set out [open $file w]
  puts $out "# Lowest layer through which a diode or a standard cell's output joins each gate on an SRAM net\
    (diode_joins.tcl); a join above $::join_limit is a miss"
  foreach join $joins {
    lassign $join net pin layer
    dict incr counts $layer
    set miss [expr {$layer eq "none" || [layer_rank $layer] > $limit}]
    puts $out "$net $pin $layer[expr {$miss ? " MISS" : ""}]"
    if {$miss && $net ni $misses} { lappend misses $net }
    if {$miss} { dict lappend ::join_miss_gates $net $pin }
  }
  close $out
  puts "Diode joins: [llength $joins] gates on SRAM nets; by layer: $counts; [llength $misses] nets with a gate\
    joined above $::join_limit"
  if {[llength $joins] == 0} {
    utl::error FLW 936 "no gates found on SRAM nets with diodes"
  }
  return $misses
}

# Guides that hold a gate's join below Metal4
# A plain second route of a missed net repeats the miss on most nets: in the layouts of sign-off build 19, 9
# missed gates came down to 6. Before a missed net is routed again, the box made of the global routing cells of
# each missed gate and of its nearest diode loses the net's guides above Metal3 and gets guides on Metal2 and
# Metal3, and each piece of a cut guide gets a Metal3 guide from its cells next to the box into the box, so that
# the detailed router reaches the box on Metal3 and joins the gate and the diode there.
proc gcell_span {lines low high position} {
  set start $low
  set end $high
  foreach line $lines {
    if {$line <= $position} { set start $line } elseif {$line < $end} { set end $line; break }
  }
  return [list $start $end]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc add_guide {net layer via_layer box connected} {
  lassign $box x0 y0 x1 y1
  set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$guide eq "NULL"} { utl::error FLW 939 "no guide made for [$net getName] on [$layer getName]" }
  $guide setIsConnectedToTerm $connected
}

# gates: {net pin ...}, pins named instance/terminal as report_diode_joins gives them
proc hold_diode_joins {gates} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { utl::error FLW 940 "no global routing grid to hold the diode joins on" }
  set die [$block getDieArea]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set metal3 [$tech findLayer Metal3]
  set metal2 [$tech findLayer Metal2]
  set held 0
  dict for {name pins} $gates {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 941 "no net $name" }
    set diodes [lmap iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { continue }
      set iterm
    }]
    if {[llength [$net getGuides]] == 0} {
      utl::warn FLW 942 "net $name has no guides to hold, and is routed again without them"
      continue
    }
    foreach pin $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      set gate [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
      if {$gate eq "NULL"} { utl::error FLW 941 "no pin $pin on $name" }
      lassign [box_of [$gate getBBox]] gx0 gy0 gx1 gy1
      set gx [expr {($gx0 + $gx1) / 2}]
      set gy [expr {($gy0 + $gy1) / 2}]
      set nearest ""
      foreach diode $diodes {
        lassign [box_of [$diode getBBox]] dx0 dy0 dx1 dy1
        set distance [expr {abs(($dx0 + $dx1) / 2 - $gx) + abs(($dy0 + $dy1) / 2 - $gy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [expr {($dx0 + $dx1) / 2}] [expr {($dy0 + $dy1) / 2}]]
        }
      }
      if {$nearest eq ""} { utl::error FLW 941 "no diode on $name" }
      lassign $nearest distance dx dy
      # The box: the gate's global routing cell and the diode's, and every cell between them
      lassign [gcell_span $lines_x [$die xMin] [$die xMax] $gx] ax0 ax1
      lassign [gcell_span $lines_y [$die yMin] [$die yMax] $gy] ay0 ay1
      lassign [gcell_span $lines_x [$die xMin] [$die xMax] $dx] bx0 bx1
      lassign [gcell_span $lines_y [$die yMin] [$die yMax] $dy] by0 by1
      set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
      lassign $box x0 y0 x1 y1
      # The box grown by one cell on each side, for the Metal3 guides of the cut pieces
      lassign [gcell_span $lines_x [$die xMin] [$die xMax] [expr {$x0 - 1}]] wx0
      lassign [gcell_span $lines_y [$die yMin] [$die yMax] [expr {$y0 - 1}]] wy0
      lassign [gcell_span $lines_x [$die xMin] [$die xMax] $x1] - wx1
      lassign [gcell_span $lines_y [$die yMin] [$die yMax] $y1] - wy1
      set wide [list $wx0 $wy0 $wx1 $wy1]
      foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[layer_rank [$layer getName]] <= [layer_rank $::join_limit]} { continue }
        set g [box_of [$guide getBox]]
        if {![boxes_overlap $g $box]} { continue }
        set via_layer [$guide getViaLayer]
        set connected [$guide isConnectedToTerm]
        lassign $g px0 py0 px1 py1
        odb::dbGuide_destroy $guide
        # The guide less the box: left and right parts at full height, lower and upper parts between them
        set pieces {}
        if {$px0 < $x0} { lappend pieces [list $px0 $py0 $x0 $py1] }
        if {$px1 > $x1} { lappend pieces [list $x1 $py0 $px1 $py1] }
        set mx0 [expr {max($px0, $x0)}]
        set mx1 [expr {min($px1, $x1)}]
        if {$py0 < $y0} { lappend pieces [list $mx0 $py0 $mx1 $y0] }
        if {$py1 > $y1} { lappend pieces [list $mx0 $y1 $mx1 $py1] }
        foreach piece $pieces {
          add_guide $net $layer $via_layer $piece $connected
          # The piece's cells next to the box on every layer from the piece's down to Metal4, since the detailed
          # router joins guides only on neighbouring layers, and Metal3 from those cells into the box
          lassign $piece qx0 qy0 qx1 qy1
          lassign $wide wx0 wy0 wx1 wy1
          set near [list [expr {max($qx0, $wx0)}] [expr {max($qy0, $wy0)}] [expr {min($qx1, $wx1)}] [expr {min($qy1, $wy1)}]]
          lassign $near nx0 ny0 nx1 ny1
          if {$nx0 >= $nx1 || $ny0 >= $ny1} { continue }
          for {set rank [expr {[layer_rank $::join_limit] + 1}]} {$rank < [layer_rank [$layer getName]]} {incr rank} {
            set between [$tech findLayer [lindex $::join_layers $rank]]
            add_guide $net $between $between $near 0
          }
          add_guide $net $metal3 $metal3 [list [expr {min($nx0, $x0)}] [expr {min($ny0, $y0)}] \
            [expr {max($nx1, $x1)}] [expr {max($ny1, $y1)}]] 0
        }
      }
      add_guide $net $metal2 $metal2 $box 1
      add_guide $net $metal3 $metal3 $box 1
      incr held
      puts "Diode joins: $name $pin held below Metal4 in ([to_um $x0], [to_um $y0]) to ([to_um $x1], [to_um $y1])"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $held
}
