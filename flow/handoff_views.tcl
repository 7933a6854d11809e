# =====================================================================
# handoff_views.tcl
# Hand-off parasitics and views of one level
# =====================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
source $::env(LAYOUT_HOOKS)

# One corner a session, so that the views keep its delays alone.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The corner's extraction rules, as the final stage uses them. The
# kit's rules hold a single process corner, so every corner takes the
# same file.
set spef $out/${level}_$corner.spef
extract_exact $::env(HANDOFF_RULES)
write_spef $spef

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
# The lane's views come from its own views stages, so its sessions stop
# at the parasitics. The top's are timed on the built tree with the
# parasitics just written; the abstract comes with the slow corner.
if {[info exists ::env(HANDOFF_SDC)]} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$level.lef
    }
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
}
