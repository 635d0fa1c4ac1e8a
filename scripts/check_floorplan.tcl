# Holds a placed pyr_top and the flow settings to the floorplan and scan targets
# Run in openroad with ODB (the placed database), SYNTH_ODB (the synthesized one), FLOW_CONFIG and, optionally,
# PIN_ORDER (the committed pin order, compared with the one the flow wrote beside ODB). With LEGALIZE=1 the cells
# are first legalized in this session, for a database straight from global placement. Exits 1 on any miss.

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}
proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {ODB SYNTH_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not given or missing"
    exit 1
  }
}

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$} $line -> key value]} {
    while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> inner] && [dict exists $settings $inner]} {
      regsub "\\\$\\($inner\\)" $value [dict get $settings $inner] value
    }
    dict set settings $key [string trim $value]
  }
}
close $config
proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail "flow/config.mk sets no $key"
    return ""
  }
  return [dict get $::settings $key]
}

if {[setting OUTLINE_UTILIZATION] != 52} { fail "OUTLINE_UTILIZATION is [setting OUTLINE_UTILIZATION], not 52" }
lassign [setting OUTLINE_CORE] core_width core_height
if {abs($core_width / $core_height - 1.6) > 0.05} { fail "OUTLINE_CORE is $core_width x $core_height, not about 1.6:1" }
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} { fail "signals reach [setting MAX_ROUTING_LAYER], not Metal5 at most" }
if {[setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} { fail "signals start on [setting MIN_ROUTING_LAYER]" }
if {[setting SRAM_CHANNEL] != 80 || [setting SRAM_PAIR_GAP] != 20 || [setting EDGE_COLUMN] != 40} {
  fail "channel, gap and column are [setting SRAM_CHANNEL], [setting SRAM_PAIR_GAP] and [setting EDGE_COLUMN] um"
}
if {[setting SPARE_PITCH] > 120} { fail "spare grid pitch [setting SPARE_PITCH] um is over 120" }
set chain_clocks [setting SCAN_CHAIN_CLOCKS]
if {[llength $chain_clocks] != 12} { fail "[llength $chain_clocks] scan chains, not 12" }
pass "flow settings read"

# Start utilization, from the synthesized netlist without its buffers
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(SYNTH_ODB)
set synth_area 0.0
set synth_dbu [[[$synth getChip] getBlock] getDbUnitsPerMicron]
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_buf_} [$master getName]]} { continue }
  set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight]) / $synth_dbu / $synth_dbu}]
}

read_db $::env(ODB)
if {[info exists ::env(LEGALIZE)] && $::env(LEGALIZE)} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  detailed_placement
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($utilization - 52.0) > 1.0} {
  fail [format "start utilization %.1f%%, not 52%%" $utilization]
} else {
  pass [format "start utilization %.1f%% of a %.1f x %.1f um core" $utilization $core_width $core_height]
}
set ratio [expr {$core_width / $core_height}]
if {$ratio < 1.55 || $ratio > 1.65} {
  fail [format "core is %.2f:1 east-west, not about 1.6:1" $ratio]
} else {
  pass [format "core %.2f:1, wide side east-west" $ratio]
}

# SRAM stacks
set master_name [setting SRAM_MASTER]
set halo_x [setting SRAM_HALO_X]
set halo_y [setting SRAM_HALO_Y]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set srams {}
foreach group {a b} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    foreach pattern [setting SRAM_GROUP_[string toupper $group]] {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend found [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        break
      }
    }
  }
  set found [lsort -real -index 2 $found]
  if {[llength $found] != 4} {
    fail "group $group has [llength $found] SRAMs, not 4"
    continue
  }
  set srams [concat $srams $found]
  set before $::failures
  set x0 [lindex $found 0 1]
  set x1 [lindex $found 0 3]
  foreach entry $found orient {MX R0 MX R0} {
    lassign $entry inst ex0 ey0 ex1 ey1
    if {$ex0 != $x0} { fail "[$inst getName] is not in line with its stack" }
    if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], not $orient" }
    if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
  }
  set spacings [list [expr {[lindex $found 1 2] - [lindex $found 0 4]}] [expr {[lindex $found 2 2] - [lindex $found 1 4]}] \
    [expr {[lindex $found 3 2] - [lindex $found 2 4]}]]
  foreach spacing $spacings wanted [list [setting SRAM_CHANNEL] [setting SRAM_PAIR_GAP] [setting SRAM_CHANNEL]] {
    if {abs($spacing - $wanted) > 0.01} { fail [format "group %s: %.2f um between SRAMs, not %s" $group $spacing $wanted] }
  }
  set middle [expr {([lindex $found 0 2] + [lindex $found 3 4]) / 2.0}]
  if {abs($middle - ($core_y0 + $core_y1) / 2.0) > 0.5} { fail "group $group is not centred in the core height" }
  set column [expr {$group eq "a" ? $x0 - $halo_x - $core_x0 : $core_x1 - $x1 - $halo_x}]
  if {$column < [setting EDGE_COLUMN] - 0.01 || $column > [setting EDGE_COLUMN] + $site_width} {
    fail [format "group %s leaves a %.2f um column" $group $column]
  }
  if {($group eq "a") != ($x1 < ($core_x0 + $core_x1) / 2.0)} { fail "group $group is on the wrong side" }
  if {$::failures == $before} {
    pass [format "group %s stack at x %.2f, channels and gap %s um" $group $x0 [join [lmap s $spacings {format %.2f $s}] ", "]]
  }
}

# Halos and keep-outs
foreach entry $srams {
  set halo [[lindex $entry 0] getHalo]
  if {$halo eq "NULL" || abs([um [$halo xMin]] - $halo_x) > 0.001 || abs([um [$halo yMin]] - $halo_y) > 0.001} {
    fail "[[lindex $entry 0] getName] has no halo of $halo_x by $halo_y um"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach entry $srams {
    lassign $entry - x0 y0 x1 y1
    if {$cx0 < $x1 + $halo_x && $x0 - $halo_x < $cx1 && $cy0 < $y1 + $halo_y && $y0 - $halo_y < $cy1} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies inside the halo of [[lindex $entry 0] getName]" }
    }
  }
}
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$hard < 2 || $soft < 8} { fail "$hard hard and $soft soft blockages, not the gaps and channel mouths" }
if {$intruders == 0 && $hard >= 2 && $soft >= 8} { pass "halos clear, $hard gap blockages, $soft channel-mouth blockages" }

# Feedthrough corridor: no supply strap on Metal5 in it
set centre [expr {([lindex $srams 1 4] + [lindex $srams 2 2]) / 2.0}]
set half [expr {[setting FEEDTHROUGH_CORRIDOR] / 2.0}]
set blocked 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDX] < [$box getDY]} { continue }
      if {[um [$box yMin]] < $centre + $half && $centre - $half < [um [$box yMax]] && [um [$box getDX]] > 20} {
        incr blocked
      }
    }
  }
}
if {$blocked} {
  fail "$blocked Metal5 supply straps cross the feedthrough corridor"
} else {
  pass [format "corridor %.1f to %.1f um free of Metal5 straps" [expr {$centre - $half}] [expr {$centre + $half}]]
}

# Pins by prefix and edge
set die [$block getDieArea]
set rules {
  s_axis_ north apb_ north scan_ north clk_core north rst_core_n north pclk north presetn north
  m_axis_ south ftw_ west clk_fab west rst_fab_n west fte_ east
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set wanted ""
  foreach {prefix edge} $rules {
    if {[string match "${prefix}*" $name]} { set wanted $edge; break }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name has no pin"; incr misplaced; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set layer_wanted [expr {$edge in {north south} ? "Metal4" : "Metal3"}]
  if {$edge ne $wanted || $layer ne $layer_wanted} {
    if {[incr misplaced] <= 5} { fail "$name is on the $edge edge on $layer, not the $wanted edge on $layer_wanted" }
  }
}
if {!$misplaced} { pass "every pin on its edge and layer" }
# The order of pins on each edge must be the committed one. Their positions follow the outline, which moves with
# the cell count until RTL freeze, so only edge, index, name and layer are compared.
proc pin_order {file} {
  set rows {}
  foreach line [split [exec cat $file] "\n"] {
    if {[string match "#*" $line] || $line eq ""} { continue }
    lappend rows [join [lrange [split $line ","] 0 3] ","]
  }
  return $rows
}
if {[info exists ::env(PIN_ORDER)]} {
  set written [file join [file dirname $::env(ODB)] pin_order.csv]
  if {![file exists $written] || ![file exists $::env(PIN_ORDER)]} {
    fail "pin order file missing ($written or $::env(PIN_ORDER))"
  } elseif {[pin_order $written] ne [pin_order $::env(PIN_ORDER)]} {
    fail "the flow wrote a pin order that differs from $::env(PIN_ORDER)"
  } else {
    pass "pin order equals $::env(PIN_ORDER)"
  }
}

# Scan: every flop a scan flop, and once stitched, every chain within its own clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} { continue }
  if {[$inst findITerm SCD] eq "NULL"} {
    fail "[$inst getName] ([$master getName]) is no scan flop"
  } else {
    lappend scan_flops $inst
  }
}
# The next scan flop or the chain's own scan_out behind a net, through repair buffers and inverters
proc next_on_chain {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

set stitched [llength [lmap inst $scan_flops {if {[[$inst findITerm SCD] getNet] ne "NULL"} {set inst} else continue}]]
if {$stitched == 0} {
  pass "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  set visited [dict create]
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      lassign [next_on_chain $net "scan_out\[$chain\]"] kind inst
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind eq ""} { break }
      if {[dict exists $visited [$inst getName]]} {
        fail "[$inst getName] is on two chains"
        break
      }
      dict set visited [$inst getName] $chain
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $clock} { fail "chain $chain ($clock) holds [$inst getName] on $root" }
      incr length
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {[string match "*stage1*" $last]} { fail "chain $chain ends on the synchronizer stage $last" }
    puts [format "   chain %2d on %-8s %5d flops" $chain $clock $length]
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] of [llength $scan_flops] scan flops are on no chain"
  } else {
    pass "[llength $scan_flops] scan flops on [llength $chain_clocks] chains, each within one clock"
  }
}

# Layers: nothing on TopMetal2, the block's supply pins on TopMetal1
set top_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "$net pin on [[$box getTechLayer] getName]" }
      }
    }
  }
}
if {$top_shapes} { fail "$top_shapes supply shapes on TopMetal2" } else { pass "grid tops out at TopMetal1, none on TopMetal2" }

# Spares: each kind within 100 um of every logic cell, centre to centre
set spares [dict create]
set spare_area 0.0
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "g_spare*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    regsub {_[0-9]+$} [$master getName] {} kind
    if {$kind ni {sg13g2_tiehi sg13g2_tielo}} {
      dict lappend spares $kind [list $x $y]
    }
  } elseif {![regexp {^sg13g2_(fill|decap|tie)} [$master getName]]} {
    lappend logic [list $x $y]
  }
}
set bucket 100.0
set worst 0.0
dict for {kind points} $spares {
  set buckets [dict create]
  foreach point $points {
    dict lappend buckets "[expr {int([lindex $point 0] / $bucket)}],[expr {int([lindex $point 1] / $bucket)}]" $point
  }
  foreach cell $logic {
    lassign $cell x y
    set bx [expr {int($x / $bucket)}]
    set by [expr {int($y / $bucket)}]
    set best 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {![dict exists $buckets $key]} { continue }
        foreach point [dict get $buckets $key] {
          set best [expr {min($best, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
      }
    }
    set worst [expr {max($worst, $best)}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {[dict size $spares] < 7} { fail "spare kinds: [dict keys $spares]" }
if {$worst > 100.0} { fail [format "a logic cell is %.1f um from the nearest spare of some kind" $worst] }
if {$share < 2.0} { fail [format "spares are %.2f%% of cell area" $share] }
if {[dict size $spares] >= 7 && $worst <= 100.0 && $share >= 2.0} {
  pass [format "%d spare kinds, each within %.1f um of every logic cell, %.2f%% of cell area" [dict size $spares] $worst $share]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
