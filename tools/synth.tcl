# =====================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# =====================================================================

# Settings come from the environment that tools.mk exports.
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_SOURCES)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# Standard cells first, since the first file sets the units; the SRAM
# and the hardened lane views come last.
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $::env(KIT_DIR)/setRC.tcl

# ---------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------
# Only flip-flops with a scan twin of the same output polarity are
# used, so that the flow can swap every register to SDFH. Scan flops,
# clock gates and latches are left to the flow.
set_dont_use $::env(DONT_USE)

# ---------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that sign-off can
# pair them with the source one by one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock muxes stay cells of their own, so that no other logic joins the
# clock path and case analysis can select one clock.
foreach module $::env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
write_register_record         $out/registers.tsv
write_netlist                 $out/$top.v
