# Well taps and end caps

# Taps every 25 um, staggered between rows, keep every cell within 15 um of a tap on
# both of its wells, inside the kit's 30 um. Rows stop one halo short of each SRAM.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
