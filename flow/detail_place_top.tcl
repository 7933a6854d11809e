# =====================================================================
# detail_place_top.tcl
# Top port buffers, repair and legal placement
# =====================================================================

source flow/open.tcl
source flow/pass_through_top.tcl

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# The completion bus runs straight from its edge pins into the first
# lane and out of the last, at the height of the lanes' own pins. A
# buffer on it would sit in the strip and pull every bit down and back,
# so its nets are kept out of buffering and repair.
hold_pass_through
estimate_parasitics -placement
buffer_ports
repair_design
remove_pass_through_buffers
detailed_placement

estimate_parasitics -placement
repair_timing -setup
remove_pass_through_buffers
detailed_placement
check_placement
check_pass_through

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $build/$stage.setup.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $build/$stage.setup.txt
report_failing_paths -format tsv -file $build/$stage.failing.tsv
report_design_area

source flow/scan_chains.tcl
save_stage
