# =====================================================================
# handoff_constraints.tcl
# Port slacks of one level under one mode's constraints
# =====================================================================

# One session for each level, mode and file (the constraints with the
# sign-off helper, or the hand-off's own), started from the project's
# root by handoff.py, which reads the file that this writes.
set out    $::env(READBACK_OUT)
set result [open $out/ports.txt w]

proc figure {args} {
    puts $::result [join $args " "]
}

# ---------------------------------------------------------------------
# Libraries, netlist and parasitics
# ---------------------------------------------------------------------
# Both corners in one session, as the hand-off constraints were written,
# so that the helper takes the same reference register. The top links
# its lanes by their Liberty views, as sign-off times it.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(READBACK_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_LEVEL)

if {[sta::unit_scale time] != 1e-12} {
    error "the libraries' time unit is not 1 ps"
}

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(READBACK_SPEF_[string toupper $corner])
    }
}
read_parasitics

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# The helper places the budgets against the built tree only when told
# so. Every message of the reading is passed on.
set ::clock_tree_built 1
tee -file $out/sdc.log [list read_sdc $::env(READBACK_SDC)]
set_propagated_clock [all_clocks]
figure helper [llength [info procs at_mean_arrival]]

set messages [open $out/sdc.log]
foreach line [split [read $messages] "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        figure message $line
    }
}
close $messages

# The output loads set by the constraints reach the parasitic networks
# only when these are read again.
read_parasitics

# ---------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------
# Worst setup and hold slack at each port that is no clock source, for
# each corner. The report gives early:late slacks for each clock edge
# and transition.
proc corner_slacks {port corner} {
    with_output_to_variable text { report_slack -scene $corner -digits 4 $port }
    set setup none
    set hold  none
    foreach {- early late} [regexp -all -inline {(\S+):(\S+)} $text] {
        if {[string is double -strict $early] && abs($early) < 1e20} {
            set hold [expr {$hold eq "none" ? $early : min($hold, $early)}]
        }
        if {[string is double -strict $late] && abs($late) < 1e20} {
            set setup [expr {$setup eq "none" ? $late : min($setup, $late)}]
        }
    }
    list [format_slack $setup] [format_slack $hold]
}

proc format_slack {value} {
    if {$value eq "none"} {
        return none
    }
    format %.4f $value
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    figure port $name [get_property $port direction] \
        {*}[corner_slacks $port slow] {*}[corner_slacks $port fast]
}

figure end
close $result
