# =====================================================================
# final_top.tcl
# Top fill, checks and parasitics
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
check_route_rules $build/$stage.drc.rpt
check_routes

# ---------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------
extract_exact $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$stage.spef
}
read_budgets
report_stage
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/scan_chains.tcl
save_stage
