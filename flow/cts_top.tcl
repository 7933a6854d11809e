# =====================================================================
# cts_top.tcl
# Top clock trees and repair in both modes
# =====================================================================

source flow/open_top.tcl

# ---------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------
# Built on the shift constraints, where scan_clk reaches the core and
# APB roots through their clock muxes, so that the builder balances the
# two trees against each other and the shift paths between them need no
# hold cells. The lanes' clock pins come with the insertion delay of
# their own trees from the lane's timing view, so they stand as late
# sinks that the top's registers are balanced to. Only the root nets
# get wide rules, to spare the strip's tracks.
set ::clock_tree_built 0
read_sdc $::env(SHIFT_SDC)
build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root \
    -apply_ndr root_only
estimate_parasitics -placement
report_clock_skew

set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_register_clock"] {
    if {[get_property [$pin instance] is_macro]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "scan_clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
puts [format "tree: top registers' mean arrival %.1f ps over %d registers" [expr {$total / max($count, 1)}] $count]
foreach lane $lane_names {
    puts [format "tree: %s/core_clk pin at %.1f ps" $lane [get_property [get_pins $lane/core_clk] arrival_max_rise]]
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree built, in both modes.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
with_delay_cells {
    repair_hold_misses $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
report_clock_skew
check_bus_columns
save_stage
