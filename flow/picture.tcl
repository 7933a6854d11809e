# =====================================================================
# picture.tcl
# Layout picture of a stage's DEF
# =====================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
