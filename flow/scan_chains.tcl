# =====================================================================
# scan_chains.tcl
# Scan chain definitions of the loaded layout
# =====================================================================

# Traces every chain from its scan input and writes one line a chain
# element to $build/$level.scan: chain, position, instance, scan-in and
# scan-out pin, element kind and its clock net. Buffers on the way are
# passed through. Sourced at the end of a level's last stage.
proc scan_successor {net} {
    global lockup_master
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI" || ($pin eq "D" && [$master getName] eq $lockup_master)} {
            return $iterm
        }
        if {[$master isBlock] && [string match scan_in* $pin]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# A chain's last flop may also drive logic and function ports, so a
# scan output found on any branch comes first.
proc scan_port {net} {
    set found ""
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[string match scan_out* $name]} { return $name }
        if {$found eq ""} { set found $name }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                || [string match scan_out_gate_* [$inst getName]])} {
            set name [scan_port [[$inst findITerm Y] getNet]]
            if {[string match scan_out* $name]} { return $name }
            if {$found eq ""} { set found $name }
        }
    }
    return $found
}

# The final stage writes the level's chain file; an earlier stage that
# checks the chains writes its own, so that a stage run again alone
# never leaves a chain file that the final netlist does not match.
set scan_file [open [expr {$stage eq "final" ? "$build/$level.scan" : "$build/$stage.scan"}] w]
puts $scan_file "# chain position instance scan_in scan_out kind clock"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set flops 0
    while {1} {
        set iterm [scan_successor $net]
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set in [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set out [string map {scan_in scan_out} $in]
            set kind partition
            set clock [[[$inst findITerm core_clk] getNet] getName]
        } elseif {$in eq "D"} {
            set out Q
            set kind lockup
            set clock [[[$inst findITerm CLK] getNet] getName]
        } else {
            set out QN
            set kind flop
            set clock [[[$inst findITerm CLK] getNet] getName]
            incr flops
        }
        puts $scan_file "$chain $position [$inst getName] $in $out $kind $clock"
        incr position
        set net [[$inst findITerm $out] getNet]
    }
    set port [scan_port $net]
    puts $scan_file "$chain $position $port - - port -"
    puts "scan: chain $chain has $flops flops of its own, ends at $port"
    if {$port ne "scan_out\[$chain\]"} {
        error "chain $chain ends at net [$net getName], not at scan_out\[$chain\]"
    }
}
close $scan_file
