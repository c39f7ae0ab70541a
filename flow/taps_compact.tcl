# rows are cut a halo away from the macros, so the halo holds no cell, and row pieces narrower than
# ROW_MIN_WIDTH are dropped, so that gaps narrower than ROUTING_ONLY_GAP carry routes only
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)
