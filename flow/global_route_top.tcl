# =====================================================================
# global_route_top.tcl
# Top global routes and repair in both modes
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# ---------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -congestion_report_file $build/$stage.congestion.rpt

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# Only real misses are mended here. A margin at this stage bought
# thousands of cells for endpoints that the routes had moved by a few
# picoseconds, which the extracted repair after routing judges better.
with_delay_cells {
    repair_hold_misses 0.0 $setup_margin
}
fence_bus_columns
detailed_placement
check_placement

# The repairs moved and added cells, so their nets are routed again.
global_route -congestion_report_file $build/$stage.congestion.rpt

estimate_parasitics -global_routing
report_stage
report_clock_skew
check_bus_columns
save_stage
