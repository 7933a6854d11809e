# =====================================================================
# open.tcl
# Libraries, checkpoint and constraints of one stage
# =====================================================================

set level   $::env(FLOW_LEVEL)
set stage   $::env(FLOW_STAGE)
set build   $::env(FLOW_BUILD)
source flow/${level}_settings.tcl

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# The slow corner, unless a stage names another.
set corner_libs $::env(LIB_SLOW)
if {[info exists ::env(FLOW_LIBS)]} {
    set corner_libs $::env(FLOW_LIBS)
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
if {$stage eq "floorplan"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $build/$::env(FLOW_FROM).v
    link_design $level
} else {
    read_db $build/$::env(FLOW_FROM).odb
}

# Layout repairs take the cells that synthesis takes.
set_dont_use $::env(DONT_USE)

# The constraints' warnings are kept for the check after placement.
tee -file $build/$stage.sdc.log [list read_sdc $::env(FLOW_SDC)]
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------
# Each stage ends with its database, a DEF for the open tools and
# sign-off, and the netlist.
proc save_stage {} {
    global build stage
    write_db      $build/$stage.odb
    write_def     $build/$stage.def
    write_verilog $build/$stage.v
}
