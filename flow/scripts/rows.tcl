# Rows around the SRAMs, cut at their halos
cut_rows -halo_width_x $::env(SRAM_HALO_X) -halo_width_y $::env(SRAM_HALO_Y)
