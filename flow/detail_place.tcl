# =====================================================================
# detail_place.tcl
# Port buffers, repair and legal placement
# =====================================================================

source flow/open.tcl
if {[info exists spare_groups]} { source flow/spare_cells.tcl }

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# A grade may keep some ports' buffers in a region, as its settings say.
if {[info exists region_ports]} {
    foreach {pattern region_name} $region_ports {
        set group [$block findGroup $region_name]
        set count 0
        foreach port [get_ports $pattern] {
            set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $group addInst [$iterm getInst]
                    incr count
                }
            }
        }
        puts "region: $count port buffers of $pattern join $region_name"
    }
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $build/$stage.setup.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $build/$stage.setup.txt
report_failing $build/$stage.failing.tsv
report_design_area

source flow/scan_chains.tcl
save_stage
