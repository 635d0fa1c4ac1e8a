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
# all, is a miss, and mend_diode_joins routes those nets again. scripts/checks/antenna_gds measures the final GDS.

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
  }
  close $out
  puts "Diode joins: [llength $joins] gates on SRAM nets; by layer: $counts; [llength $misses] nets with a gate\
    joined above $::join_limit"
  if {[llength $joins] == 0} {
    utl::error FLW 936 "no gates found on SRAM nets with diodes"
  }
  return $misses
}
