# =====================================================================
# check_layout.tcl
# Placed layout held to the floorplan and scan targets
# =====================================================================

# Run by openroad from the project's root on a placed DEF, with the
# level's settings. Prints one line a fault and ends with an error if
# there is any.
set level $::env(CHECK_LEVEL)
source flow/${level}_settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set faults 0
proc fault {text} {
    global faults
    puts "layout: $text"
    incr faults
}
proc um {dbu} { expr {[ord::dbu_to_microns $dbu]} }

set core [$block getCoreArea]
set die  [$block getDieArea]

# ---------------------------------------------------------------------
# Utilisation
# ---------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it, at the
# stage where scan flops and taps are in and nothing else is added yet.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $area / $core_area}]
puts [format "layout: utilisation %.1f%% of a %.1f x %.1f um core" \
    $utilisation [um [$core dx]] [um [$core dy]]]
if {$::env(CHECK_STAGE) eq "scan" && abs($utilisation - $start_utilisation) > 3.0} {
    fault [format "utilisation %.1f%% is not within 3 points of %.0f%%" $utilisation $start_utilisation]
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength [concat $west_macros $east_macros]]} {
    fault "[llength $macros] macros placed"
}
foreach side {west east} patterns [list $west_macros $east_macros] {
    foreach pattern $patterns {
        foreach inst $macros {
            if {![string match $pattern [$inst getName]]} continue
            set box [$inst getBBox]
            set orientation [$inst getOrient]
            if {$side eq "west" && ($orientation ne "MY" || [$box xMin] != [$core xMin])} {
                fault "[$inst getName] is $orientation at x [um [$box xMin]], not MY on the west core edge"
            }
            if {$side eq "east" && ($orientation ne "R0" || [$box xMax] != [$core xMax])} {
                fault "[$inst getName] is $orientation at x [um [$box xMax]], not R0 on the east core edge"
            }
        }
    }
}

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------
# No cell but a tap or an end cap may stand in a hard blockage.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keepout [$blockage getBBox]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
            [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            fault "[$inst getName] stands in a keep-out"
        }
    }
}

# ---------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fault "pin $name is on [$layer getName], above $top_layer"
            }
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match "${bus_in}\\\[*" $name]} {
                set side [expr {[$box xMin] == [$die xMin] ? "west" : "not west"}]
                dict set heights [string range $name [string length $bus_in] end] in $y
            } elseif {[string match "${bus_out}\\\[*" $name]} {
                set side [expr {[$box xMax] == [$die xMax] ? "east" : "not east"}]
                dict set heights [string range $name [string length $bus_out] end] out $y
            } else {
                set side [expr {[$box yMin] == [$die yMin] ? "south" : "not south"}]
            }
            if {[string match "not *" $side]} {
                fault "pin $name is $side"
            }
        }
    }
}
dict for {bit ends} $heights {
    if {[dict get $ends in] != [dict get $ends out]} {
        fault "completion bit $bit enters and leaves at different heights"
    }
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# Repair may have put buffers or inverter pairs on a chain; the trace
# passes through them.
proc chain_next {net} {
    global lockup_master
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && $master eq $lockup_master)} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc chain_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [chain_port [[$inst findITerm Y] getNet]]
        }
    }
    return ""
}

if {$::env(CHECK_STAGE) ne "scan"} {
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {1} {
            set next [chain_next $net]
            if {$next eq "" || [[$next getMaster] getName] eq $lockup_master} break
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$next eq "" || [chain_port [[$next findITerm Q] getNet]] ne "scan_out\[$chain\]"} {
            set sinks {}
            foreach iterm [$net getITerms] {
                lappend sinks [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            }
            fault "chain $chain ends after $length flops at net [$net getName] ($sinks)"
        }
        lappend lengths $length
        incr chained $length
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    puts "layout: chains $lengths"
    if {$chained != $scan_flops} {
        fault "chains hold $chained of $scan_flops scan flops"
    }
    if {$longest > 1.03 * $shortest} {
        fault "longest chain $longest is over 3% longer than the shortest $shortest"
    }
}

puts "layout: $faults faults"
if {$faults} {
    error "$faults layout faults in $::env(CHECK_DEF)"
}
