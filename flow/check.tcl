# =====================================================================
# check.tcl
# Gate on constraints, macros and supplies of a placed stage
# =====================================================================

source flow/open.tcl

set faults 0
proc fault {text} {
    global faults
    puts "check: $text"
    incr faults
}

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# Every warning of the SDC reader is a fault: a name that matches
# nothing, or an exception left with an empty list.
set log [open $build/$stage.sdc.log]
foreach line [split [read $log] "\n"] {
    if {[string match {*WARNING STA-*} $line]} {
        fault "constraints: $line"
    }
}
close $log

estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose }
foreach line [split $text "\n"] {
    if {[string match Warning:* $line]} {
        fault "timing: $line"
    }
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    fault "placement: $message"
}

# ---------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr loose
        }
    }
}
if {$loose} {
    fault "supplies: $loose supply pins are on no supply net of their kind"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "grid: $net $message"
    }
}

puts "check: $faults faults"
if {$faults} {
    error "$faults faults after $::env(FLOW_FROM)"
}

# ---------------------------------------------------------------------
# Netlist for the equivalence check
# ---------------------------------------------------------------------
# The RTL ties the scan outputs low, so they leave the compared netlist,
# as do the taps, which have no function.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_master] $build/$stage.v
