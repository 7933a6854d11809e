# =====================================================================
# layout_hooks.tcl
# Layout steps that take the router's own commands
# =====================================================================

# The flow's stage scripts keep to OpenROAD's commands. Each step below
# uses a command or option of the router's own, and is called by its
# proc name from flow/.

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# Tracks shifted onto the cells' pin grid after the kit's tracks
proc snap_tracks {} {
    align_tracks
}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The router's tree builder spends skew on timing unless bounded.
proc build_clock_tree {skew args} {
    clock_tree_synthesis {*}$args -max_skew $skew
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Hold repair of the endpoints that miss, without padding those that
# already meet by less than the margin; it leaves setup_margin of setup
# slack
proc repair_hold_misses {margin {setup_margin 0.0}} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $setup_margin
}

# Rounds of repair on extracted parasitics of the routed database, each
# rerouting what it touched and kept only if it gained; hold repair
# leaves setup_margin of setup slack
proc repair_routed {rounds hold_margin rules time_limit {setup_margin 0.0}} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -exact -ext_model_file $rules] \
        -route_args [list -droute_time_limit $time_limit]
}

# ---------------------------------------------------------------------
# Routing and extraction
# ---------------------------------------------------------------------
proc route_in_detail {drc_report time_limit} {
    detailed_route -output_drc $drc_report -droute_time_limit $time_limit
}

proc check_route_rules {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

proc check_routes {} {
    check_wiring
}

proc extract_exact {rules} {
    extract_parasitics -exact -ext_model_file $rules
}

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
proc report_failing {file} {
    report_failing_paths -format tsv -file $file
}
