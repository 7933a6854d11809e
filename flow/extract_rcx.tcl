# =====================================================================
# extract_rcx.tcl
# Parasitics of a routed DEF as sign-off extracts them
# =====================================================================

# The router's own extraction read the top's hold slack up to 8.5 ps
# better than sign-off on the same layout, while the same timer on
# sign-off's parasitics gave sign-off's slack to 0.01 ps. This open-tool
# extraction stands in so that the last hold repair sees sign-off's
# parasitics. Cut resistances are the kit's via values.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RCX_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
