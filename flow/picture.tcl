# =====================================================================
# picture.tcl
# Layout picture of a stage's DEF
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells. A window in um may be given,
# and nets to show alone.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    lappend options -area $::env(PICTURE_AREA)
}
# Other nets' wires are dropped in this session only.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] ni $::env(PICTURE_NETS) && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
