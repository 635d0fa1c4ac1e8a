# Bad input for spares: removes the spare clusters whose index fails the expression in KEEP
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^g_spare\\?\[([0-9]+)\\?\]\.u_spare\.} [$inst getName] -> index] && ![expr $::env(KEEP)]} {
    # Spares are fixed and dont_touch, which destroy refuses.
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed spare cells"
write_db $::env(OUT)
