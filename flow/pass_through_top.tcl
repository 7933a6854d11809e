# =====================================================================
# pass_through_top.tcl
# Completion bus kept free of top cells
# =====================================================================

# Nets of the completion bus ports, by their ports.
proc pass_through_nets {} {
    global bus_in bus_out
    set nets {}
    foreach port [get_ports [list ${bus_in}* ${bus_out}*]] {
        lappend nets [get_nets -of_objects $port]
    }
    return $nets
}

proc hold_pass_through {} {
    set_dont_touch [pass_through_nets]
}

# The first lane's bus inputs keep their hold check in the lane's view,
# but no top cell may mend it, so the repairs here skip those ends rather
# than pad other paths while they chase them.
proc skip_pass_through_hold {} {
    global lane_names bus_in
    set_false_path -hold -to [get_pins [lindex $lane_names 0]/${bus_in}*]
}

# Port buffering and repair can pass over dont_touch at a block's pins,
# so any buffer that they put on the bus is taken out again.
proc remove_pass_through_buffers {} {
    set names {}
    foreach net [pass_through_nets] {
        foreach pin [get_pins -quiet -of_objects $net] {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[string match BUF* $master]} {
                lappend names [get_full_name $inst]
            }
        }
    }
    if {[llength $names] > 0} {
        unset_dont_touch [pass_through_nets]
        remove_buffers {*}$names
        hold_pass_through
    }
    puts "pass-through: [llength $names] port buffers removed"
}

# Every bit joins its port to the lane's pin and nothing else.
proc check_pass_through {} {
    set bad 0
    foreach net [pass_through_nets] {
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] != 1 || ![string match u_lane* [get_full_name [lindex $pins 0]]]} {
            puts "pass-through: [get_full_name $net] reaches [lmap pin $pins { get_full_name $pin }]"
            incr bad
        }
    }
    puts "pass-through: $bad of [llength [pass_through_nets]] bus nets carry top cells"
    if {$bad > 0} {
        error "completion bus nets carry top cells"
    }
}
