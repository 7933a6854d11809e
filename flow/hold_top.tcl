# =====================================================================
# hold_top.tcl
# Last hold repair of the routed top
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1
read_modes

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# Extracted from the routed ECO database as sign-off extracts them, so
# that a small margin holds at sign-off.
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $build/$::env(FLOW_FROM).rcx.spef
}
read_budgets
report_stage

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Cells and nets as they stand, so that only new and resized cells move
# and only the nets whose pins changed are routed again.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# One picosecond of margin for what the reroute of the repaired nets
# moves. The setup margin keeps delay cells off paths that the router's
# extraction reads a few picoseconds better than sign-off does.
set final_hold_margin 1.0
global_route -start_incremental
with_delay_cells {
    repair_hold_misses $final_hold_margin $setup_margin
}

set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
fence_bus_columns
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "hold: [dict size $touched] nets routed again"
route_in_detail $build/$stage.drc.rpt $route_time_limit
check_routes

report_stage
save_stage
