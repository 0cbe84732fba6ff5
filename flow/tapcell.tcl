# Taps and end caps

# Taps every 40 um put each cell within 20 um of a tap in its own row, inside the kit's
# 30 um rule. The rows stop 1 um short of the macros.
tapcell \
  -distance 40 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
