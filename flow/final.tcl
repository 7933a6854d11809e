# =====================================================================
# final.tcl
# Fill, checks and parasitics of the finished layout
# =====================================================================

source flow/open.tcl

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
# The timer reads the extracted SPEF once for each corner, or the fast
# corner's hold comes out a few ps off.
extract_exact $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build/$stage.spef
}
report_stage
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/scan_chains.tcl
save_stage
