# =====================================================================
# handoff_readback.tcl
# Port slacks of one hand-off view or netlist
# =====================================================================

# One session for each level, corner and kind (the views under a
# wrapper, or the netlist with its SPEF), started from the project's
# root by handoff.py, which reads the file that this writes.
set level  $::env(READBACK_LEVEL)
set kind   $::env(READBACK_KIND)
set out    $::env(READBACK_OUT)
set result [open $out/ports.txt w]

proc figure {args} {
    puts $::result [join $args " "]
}

# ---------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------
# The corner's cells come in both kinds, for the constraints' driving
# cell and the SRAM derates.
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

if {$kind eq "view"} {
    read_lef $::env(READBACK_TECH_LEF)
    read_lef $::env(READBACK_LEF)
    read_liberty $::env(READBACK_LIB)
    read_verilog $::env(READBACK_WRAPPER)
    link_design ${level}_wrapper
} else {
    read_verilog $::env(READBACK_NETLIST)
    if {[info exists ::env(READBACK_LANE_NETLIST)]} {
        read_verilog $::env(READBACK_LANE_NETLIST)
    }
    link_design $level
}

if {[sta::unit_scale time] != 1e-12} {
    error "the libraries' time unit is not 1 ps"
}
figure instances [llength [get_cells -hierarchical *]]

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The lane's SPEF is read once for each lane, under its path.
set lanes {}
if {$kind eq "netlist" && [info exists ::env(READBACK_LANE_NETLIST)]} {
    set lanes [lmap lane [get_cells -filter "ref_name == pit_lane" *] { get_full_name $lane }]
    set linked 0
    foreach lane $lanes {
        if {[llength [get_cells -quiet $lane/*]]} {
            incr linked
        }
    }
    figure lanes $linked
}

proc read_parasitics {} {
    global kind lanes
    if {$kind ne "netlist"} {
        return
    }
    read_spef $::env(READBACK_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(READBACK_LANE_SPEF)
    }
}
read_parasitics

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# The budgets count from the clock's edge at the port in both kinds,
# since the view holds no register to refer to: clock_tree_built stays
# unset. Every message of the reading is passed on.
tee -file $out/sdc.log [list read_sdc $::env(READBACK_SDC)]
set_propagated_clock [all_clocks]

set messages [open $out/sdc.log]
foreach line [split [read $messages] "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        figure message $line
    }
}
close $messages

# The reset pins' bound to the registers' clear pins has no counterpart
# in a timing model, which holds no register.
if {[info exists ::reset_pins]} {
    foreach port $::reset_pins {
        figure internal_bound [get_full_name $port]
    }
}

# The output loads set by the constraints reach the parasitic networks
# only when these are read again.
read_parasitics

# ---------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------
# Drivers that the SPEF files leave out must be unconnected or drive a
# net of their own pin alone.
if {$kind eq "netlist"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
            incr missing
        }
    }
    figure unannotated $missing
}

# ---------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------
# Worst setup and hold slack through each port that is no clock source
proc slack_or_none {value} {
    if {$value eq "INF" || abs($value) > 1e20} {
        return none
    }
    format %.3f $value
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
        [slack_or_none [get_property $port slack_max]] [slack_or_none [get_property $port slack_min]]
}

# Outputs that the netlist holds at a constant under these constraints,
# such as a scan output gated by test_mode in func: a timing view has
# no logic to hold them, so the read-back times them in another mode.
if {$kind eq "netlist"} {
    foreach port [all_outputs] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            figure constant [get_full_name $port] $value
        }
    }
}

figure end
close $result
