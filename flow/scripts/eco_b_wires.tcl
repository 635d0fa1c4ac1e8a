# Stepping B's wire copies and wire comparisons, for flow/scripts/eco_b.tcl and eco_b_route.tcl

# A net's wire as text: each opcode and its data word in order, "none" for a net without wires. Two wires
# with the same text have the same shapes, since the data words hold the coordinates, layers and vias.
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set text ""
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    append text [$wire getOpcode $index] , [$wire getData $index] " "
  }
  return $text
}

# Every net's wire text by net id
proc wire_snapshot {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    dict set wires [$net getId] [wire_text $net]
  }
  return $wires
}

# Names of the nets, other than those named in skip, whose wires differ from a snapshot
proc nets_with_other_wires {snapshot skip} {
  set skipped {}
  foreach name $skip { dict set skipped $name 1 }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $skipped [$net getName]]} { continue }
    if {![dict exists $snapshot [$net getId]] || [dict get $snapshot [$net getId]] ne [wire_text $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The routed nets' wires, as eco_b_route.tcl wrote them
proc copy_wires {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set in [open $file]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set markers ""
  set copied 0
  set net NULL
  foreach line $lines {
    set fields [lassign $line op]
    switch $op {
      markers { set markers [lindex $fields 0] }
      net {
        lassign $fields name text
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          utl::error FLW 966 "The routed net $name is not an unrouted net of this layout"
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set ids {}
      }
      PATH {
        lassign $fields layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $fields junction layer type
        $encoder newPath [dict get $ids $junction] $type
      }
      SHORT {
        lassign $fields junction layer type
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      VWIRE {
        lassign $fields junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      POINT {
        lassign $fields id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $fields id x y extension
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        lassign $fields id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} { utl::error FLW 967 "No via $via_name in the technology" }
        dict set ids $id [$encoder addTechVia $via]
      }
      VIA {
        lassign $fields id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} { utl::error FLW 968 "No via $via_name in stepping A's layout" }
        dict set ids $id [$encoder addVia $via]
      }
      RECT {
        $encoder addRect {*}$fields
      }
      end {
        $encoder end
        if {[wire_text $net] ne $text} {
          utl::error FLW 969 "The copy of $name's wire differs from the routed wire"
        }
        incr copied
      }
      default {
        utl::error FLW 970 "Unknown line in $file: $line"
      }
    }
  }
  if {$markers eq ""} {
    utl::error FLW 971 "$file gives no router marker count"
  }
  return [list $copied $markers]
}
