# ROWS AND TAPS
# Rows stop at the macro keep-out, so no tap or cell sits under the macros' supply rings.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
