# =====================================================================
# eco_top.tcl
# Timing repair on the routed top in both modes
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# Each round repairs on extracted parasitics, reroutes what it touched
# and keeps the round only if it gained. On extracted parasitics a
# smaller hold margin than before routing serves, and it spares the
# hold-buffer area.
set rules $::env(KIT_DIR)/rcx_patterns.rules
set eco_hold_margin 2.0
with_delay_cells {
    repair_routed_timing -rounds $eco_rounds -setup_margin 0.0 -hold_margin $eco_hold_margin \
        -extract_args [list -exact -ext_model_file $rules] \
        -route_args [list -droute_time_limit $route_time_limit]
}

extract_parasitics -exact -ext_model_file $rules
write_spef $build/$stage.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$stage.spef
}
report_stage
check_wiring
save_stage
