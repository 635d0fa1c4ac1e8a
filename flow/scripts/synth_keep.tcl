# Cells that the RTL instantiates for later use: spares, and the tie cells that stepping B rewires

foreach module [tee -q -s result.string select -list-mod pyr_spare_cluster*] {
  setattr -set keep 1 $module/c:*
}
setattr -set keep 1 t:sg13g2_tiehi t:sg13g2_tielo
