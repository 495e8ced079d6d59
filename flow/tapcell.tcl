# taps 25 um apart in a checkerboard keep every cell within 30 um of a tap
# on both of its wells, and the tap cell also serves as the row end cap
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
