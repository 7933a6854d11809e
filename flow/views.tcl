# =====================================================================
# views.tcl
# Abstract and timing view of a hardened level
# =====================================================================

source flow/open.tcl

# One corner a session, so that each view keeps its own delays; the
# abstract comes with the slow one. The parasitics are those that the
# finished layout was extracted with.
set corner $::env(FLOW_CORNER)
file mkdir $build/views
read_spef $build/$::env(FLOW_FROM).spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
