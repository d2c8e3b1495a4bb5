# TAPS
# Rows are cut 2 um around each macro (its halo), then each row piece gets
# end caps and a tap every 25 um, which keeps every cell within reach of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
