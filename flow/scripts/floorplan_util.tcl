# Lengths and SRAM stacks, shared by the floorplan and placement hooks

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core box in um: x0 y0 x1 y1
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

# The SRAM instances of one group (a or b), lowest slot first, by the group's name patterns
proc sram_group {group} {
  set patterns $::env(SRAM_GROUP_[string toupper $group])
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend found [$inst getName]; break }
    }
  }
  return [lsort -dictionary $found]
}

# Box in um around the placed SRAMs of one group: x0 y0 x1 y1
proc stack_box {group} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name [sram_group $group] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

# Height in um of the middle of the gap between the two pairs of a stack, where the feedthrough crosses
proc corridor_centre {} {
  lassign [stack_box a] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2.0}]
}

# global_connect skips dont_touch cells, so the kept spare and tie cells are released around it
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
}

# Spare flops stay FIRM in their clusters through global placement. Repair may then upsize one, so from there
# on they are only PLACED and legalization can move a bigger one aside. Keeping them dont_touch instead stops
# repair on the scan enable nets that they load (RSZ-3006).
proc free_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "g_spare*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setPlacementStatus PLACED
    }
  }
}
