# Boxes of the placed layout by kind, for the layout picture
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set kind cell
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match "g_spare*" $name]} {
    set kind spare
  } elseif {[$master isSequential] && [[[$inst findITerm CLK] getNet] getName] eq "clk_fab"} {
    set kind feedthrough
  } elseif {[$master isSequential]} {
    set kind flop
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDX] < 20000} { continue }
      puts $out "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
