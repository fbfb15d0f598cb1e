# Well taps at the platform's spacing
# Rows are cut back to the 10 um SRAM halos, so that no tap stands where
# cells may not.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 10 -halo_width_y 10
