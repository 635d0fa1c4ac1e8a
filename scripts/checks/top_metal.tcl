# Shapes of the database on the named layers, by net and type

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
set layers $::env(LAYERS)

proc emit {out net type layer x0 y0 x1 y1} {
  upvar dbu dbu
  puts $out [join [list shape $net $type $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] \t]
}

foreach net [$block getNets] {
  set name [$net getName]
  set type [$net getSigType]

  # Special wires, vias included
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} { emit $out $name $type $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [[$part getTechLayer] getName]
        if {$layer in $layers} {
          emit $out $name $type $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    }
  }

  # Block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} { emit $out $name $type $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
      }
    }
  }

  # Routed wires: only the layers they use, since the router keeps signals to Metal5
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set used {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        dict set used [[$decoder getLayer] getName] 1
      } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        foreach part [$via getBoxes] { dict set used [[$part getTechLayer] getName] 1 }
      }
    }
    foreach layer [dict keys $used] {
      if {$layer in $layers} { puts $out [join [list wire $name $type $layer] \t] }
    }
  }
}

# Fill shapes
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $layers} {
    set box [odb::Rect]
    $fill getRect $box
    emit $out fill FILL $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

puts $out end
close $out
