# =====================================================================
# grid.tcl
# Power grid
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
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------
# The SRAMs' supply pins run on M4 under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage
