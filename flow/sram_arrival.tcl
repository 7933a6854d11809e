# =====================================================================
# sram_arrival.tcl
# SRAM clock arrival against the registers' mean
# =====================================================================

# Run at the final stage with SPEF_NAME naming parasitics in the build
# folder, so that the tree is propagated as sign-off sees it.
source flow/open.tcl
read_spef $build/$::env(SPEF_NAME)

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_register_clock"] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [arrival $pin]}]
    incr count
}
set mean [expr {$total / $count}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]/clk
        puts [format "routed: %s %.1f ps ahead of the registers' mean of %.1f ps" $name \
            [expr {$mean - [arrival [get_pins $name]]}] $mean]
    }
}
