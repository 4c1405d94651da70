# Rows stop 1.08 um (four rows) short of every macro, which keeps cells off its edges.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.08 \
    -halo_width_y 1.08
