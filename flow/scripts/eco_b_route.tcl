# Stepping B: detailed routing of the changed nets alone, in a session of its own
#
# flow/scripts/eco_b.tcl runs this script in a second OpenROAD process. It reads the patched layout as DEF
# (ECO_ROUTE_DEF), holds every net that ECO_ROUTE_NETS does not name by turning its shapes into special
# wires, which both routers take as fixed, routes the named nets globally and in detail, and writes their
# wires, opcode by opcode, to ECO_ROUTE_WIRES for eco_b.tcl to copy into its database. A named net that
# comes with wires, a held net released by eco_b.tcl, loses them first. No other net's wiring leaves this
# session. Run on the database itself, the same held route stopped with DRT-0300 while the router wrote its
# result back, and a second try crashed; read from DEF it does not.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO_ROUTE_DEF)
source $::env(FLOW_DIR)/scripts/eco_b_wires.tcl
set block [ord::get_db_block]

set routed {}
set released 0
set names_file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $names_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "The net $name to route is not in the DEF"
  }
  if {[$net isSpecial]} {
    utl::error FLW 961 "The net $name to route is a special net"
  }
  # A held net that the first route could not clear comes with its wires, which go
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  dict set routed [$net getName] $net
}
close $names_file

# The patch rectangles of a wire, as {layer x1 y1 x2 y2}. The path iterator leaves them out, and the decoder
# gives one only through reference arguments, which Tcl cannot pass. So each RECT opcode (14 under the mask
# 31) gives its three operands from the opcodes, and the decoder the point and layer that it is relative to.
proc raw_rectangles {wire} {
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rectangles [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $rectangles
}

proc wire_patches {wire} {
  set rectangles [raw_rectangles $wire]
  if {[llength $rectangles] == 0} { return {} }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { break }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set rectangles [lassign $rectangles rectangle]
      lassign $rectangle dx1 dy1 dx2 dy2
      lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  return $patches
}

# Held nets: each shape of a routed signal net becomes a special box of the same layer, rectangle or via,
# and so does each patch rectangle
set held 0
set held_patches 0
set unrouted {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} { continue }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        continue
      }
      set point [$path_shape cget -point]
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via [$point x] [$point y] NONE
    }
  }
  foreach patch [wire_patches [$net getWire]] {
    odb::dbSBox_create $swire {*}$patch NONE
    incr held_patches
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
  incr held
}
puts "ECO B route: [dict size $routed] nets to route, $released of them with their wires gone, $held held with $held_patches patches"
if {[llength $unrouted]} {
  utl::error FLW 963 "Nets with two or more pins and no wires that are not to be routed: [join $unrouted {, }]"
}

source $::env(FASTROUTE_TCL)
global_route -verbose
source $::env(FLOW_DIR)/scripts/route_layers.tcl
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

set markers 0
set drc [open $::env(ECO_ROUTE_DRC)]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $drc
puts "ECO B route: $markers router markers"

# The wires, one Tcl list a line: "net NAME", then the opcodes of its wire in order, then "end"
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}
set out [open $::env(ECO_ROUTE_WIRES) w]
puts $out [list markers $markers]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 964 "The router left $name without wires"
    }
    continue
  }
  puts $out [list net $name [wire_text $net]]
  set rectangles [raw_rectangles $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [dict get $opcodes [$decoder next]]
    switch $op {
      END_DECODE { break }
      PATH { set fields [list [[$decoder getLayer] getName] [$decoder getWireType]] }
      JUNCTION { set fields [list [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      SHORT - VWIRE { set fields [list [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      POINT { set fields [list [$decoder getJunctionId] {*}[$decoder getPoint]] }
      POINT_EXT { set fields [list [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      TECH_VIA { set fields [list [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      VIA { set fields [list [$decoder getJunctionId] [[$decoder getVia] getName]] }
      RECT { set rectangles [lassign $rectangles fields] }
      default { utl::error FLW 965 "The wire of $name has an opcode ($op) that the copy does not handle" }
    }
    puts $out [list $op {*}$fields]
  }
  puts $out [list end]
}
close $out
