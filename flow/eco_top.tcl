# =====================================================================
# eco_top.tcl
# Timing repair on the routed top in both modes
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# Each round repairs on extracted parasitics, reroutes what it touched
# and keeps the round only if it gained. Sign-off read the fast corner's
# hold 5.3 ps worse than this stage did on the same layout (a scan path
# at -3.0 ps against +2.3 ps), so the margin covers that offset.
set rules $::env(KIT_DIR)/rcx_patterns.rules
set eco_hold_margin 8.0
with_delay_cells {
    repair_routed $eco_rounds $eco_hold_margin $rules $route_time_limit
}

extract_exact $rules
write_spef $build/$stage.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$stage.spef
}
report_stage
check_routes
save_stage
