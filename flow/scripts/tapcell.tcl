# Tap cells

# Cut rows around macros and tap them at a 20 um distance, inside the kit's 30 um rule
set tap [lindex $::env(TAP_CELL_NAME) 0]
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
