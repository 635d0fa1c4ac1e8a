# Bad input for gds_layers: a signal net with one TopMetal1 wire
read_db $::env(ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block fault_signal]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
write_db $::env(OUT)
