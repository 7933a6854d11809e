# =====================================================================
# flat_timing.tcl
# Flat timing of pit_top through its lanes
# =====================================================================

# One session for each mode and corner, started from the project's root
# by check_flat_timing.py, which reads the summary that this writes.
set out    $::env(FLAT_OUT)
set shown  $::env(FLAT_PATHS)
set summary [open $out/summary.txt w]

proc figure {args} {
    puts $::summary [join $args " "]
}

figure run $::env(FLAT_MODE) $::env(FLAT_CORNER)

# ---------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------
# The corner's cells and the SRAM's typical view. The lane's netlist
# defines the module that the top instantiates, so the design links
# flat, with no abstract of the lane.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design pit_top

if {[sta::unit_scale time] != 1e-12} {
    error "the libraries' time unit is not 1 ps"
}

set lanes [lmap lane [get_cells -filter "ref_name == pit_lane" *] { get_full_name $lane }]
figure lanes [llength $lanes]
foreach lane $lanes {
    figure lane $lane [llength [get_cells -quiet $lane/*]]
}

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The lane's SPEF is read once for each instance, under its path.
proc read_parasitics {} {
    global lanes
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}
read_parasitics

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which
# the constraints find behind a built tree when clock_tree_built is set.
# Every message of the reading is passed on, since a constraint that
# matches nothing flat leaves its paths timed wrongly.
set ::clock_tree_built 1
tee -file $out/sdc.log [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

set messages [open $out/sdc.log]
foreach line [split [read $messages] "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        figure sdc_message $line
    }
}
close $messages

# The output loads set by the constraints reach the parasitic networks
# only when these are read again.
read_parasitics

# ---------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------
# Drivers that the SPEF files leave out must be unconnected or drive a
# net of their own pin alone (a spare tie or an adder's unused output).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling 0
set missing  {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= 1} {
        incr dangling
    } else {
        lappend missing $name
    }
}
figure unannotated [llength $missing] $dangling
foreach name [lrange $missing 0 9] {
    figure unannotated_pin $name
}

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------
proc slack_or_none {value} {
    if {abs($value) > 1e20} {
        return none
    }
    format %.3f $value
}

foreach {check side} {setup max hold min} {
    figure $check [slack_or_none [worst_slack -$side]] \
        [format %.3f [total_negative_slack -$side]] [sta::endpoint_violation_count $side]
}

# ---------------------------------------------------------------------
# Port budget reference
# ---------------------------------------------------------------------
# Flat, the register nearest the mean clock arrival is chosen among the
# lanes' registers as well as the top's, where the top's own sign-off
# sees the lanes as macros. The mean latency of each level is given
# beside it.
set at [lsearch -exact $::core_outside -reference_pin]
if {$at < 0} {
    error "the constraints set no reference pin for $::core_clock"
}
set reference [lindex $::core_outside $at+1]
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc mean {values} {
    format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_latency  {}
set lane_latency {}
foreach pin [all_registers -clock $::core_clock -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $lanes} {
        lappend lane_latency [latency $pin]
    } else {
        lappend top_latency [latency $pin]
    }
}
figure reference $::core_clock [get_full_name $reference] [format %.3f [latency $reference]] \
    [mean $top_latency] [mean $lane_latency]

# ---------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------
proc path_figure {kind path} {
    figure path $kind [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count $shown -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$shown - 1}]] {
        path_figure $check $path
    }
    set violating [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000 -sort_by_slack]
    foreach path [lrange $violating 0 999] {
        path_figure ${check}_violation $path
    }
    report_checks -path_delay $side -group_path_count 10 -format end > $out/$check.txt
    report_checks -path_delay $side -fields {fanout cap slew} -digits 1 >> $out/$check.txt
}

# ---------------------------------------------------------------------
# Paths inside each lane
# ---------------------------------------------------------------------
# From a lane's register to a register of the same lane, to compare
# with the lane's own sign-off.
set registers [dict create]
foreach register [all_registers -cells] {
    set level [lindex [split [get_full_name $register] /] 0]
    dict lappend registers $level $register
}
foreach lane $lanes {
    set own [dict get $registers $lane]
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -from $own -to $own -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            path_figure inside_$check [lindex $paths 0]
        }
    }
}

figure end
close $summary
