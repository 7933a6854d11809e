# =====================================================================
# handoff_sdc.tcl
# One mode's constraints with the port budgets resolved
# =====================================================================

set out $::env(HANDOFF_OUT)

# Both timing corners in one session, so that the register taken as
# each budget's reference is the one nearest the mean clock arrival at
# either corner.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

if {[sta::unit_scale time] != 1e-12 || [sta::unit_scale capacitance] != 1e-15} {
    error "the libraries' units are not ps and fF"
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# The budgets count from the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# The timer writes every constraint as applied, each port delay with
# its number and reference pin, in the libraries' units.
write_sdc -digits 4 $out.applied
