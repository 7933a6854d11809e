# =====================================================================
# grid_top.tcl
# Power grid of the top level
# =====================================================================

source flow/open.tcl

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
# The strip's rails and straps as in a lane, M7 straps over the whole
# die, and M8 and M9 from the bumps, whose M9 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# ---------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------
# Each lane's M6 straps are its supply pins; the M7 straps come down
# onto every one of them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
    -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut

pdngen

save_stage
