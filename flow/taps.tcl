# =====================================================================
# taps.tcl
# Well taps and row ends
# =====================================================================

source flow/open.tcl

# Rows are cut back to the keep-outs around the macros, so that no end
# cap lies under a blockage, and every piece of row that is left gets a
# tap at each end and within the kit's 30 um.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

save_stage
