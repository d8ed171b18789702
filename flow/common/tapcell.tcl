# a tap every FLOORPLAN_TAP_DISTANCE in each row keeps every cell well inside
# the kit's 30 um, and the end caps double as taps at the row ends
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
