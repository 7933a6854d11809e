# =====================================================================
# eco_top.tcl
# Timing repair on the routed top in both modes
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# Each round repairs on extracted parasitics, reroutes what it touched
# and keeps the round only if it gained. The router's extraction reads
# hold a median 0.7 ps better than sign-off's, and up to 8.5 ps on a few
# clock-heavy paths, so this round keeps a small margin and the hold
# stage after it repairs what sign-off's parasitics still show.
set rules $::env(KIT_DIR)/rcx_patterns.rules
set eco_hold_margin 3.0
extract_exact $rules
write_spef $build/$stage.start.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$stage.start.spef
}
read_budgets
with_delay_cells {
    repair_routed $eco_rounds $eco_hold_margin $rules $route_time_limit $setup_margin
}

extract_exact $rules
write_spef $build/$stage.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$stage.spef
}
report_stage
check_routes
save_stage
