# =====================================================================
# detail_place_top.tcl
# Top port buffers, repair and legal placement
# =====================================================================

source flow/open.tcl
if {[info exists spare_groups]} { source flow/spare_cells.tcl }
source flow/bus_column_top.tcl

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Each port buffer of the completion bus is put at its pin, so the
# legal placement takes it into the bus column beside the end lane.
estimate_parasitics -placement
buffer_ports
repair_design
fence_bus_columns
detailed_placement

estimate_parasitics -placement
repair_timing -setup
fence_bus_columns
detailed_placement
check_placement
check_bus_columns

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
