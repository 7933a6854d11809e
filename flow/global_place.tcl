# =====================================================================
# global_place.tcl
# Global placement and scan stitching by location
# =====================================================================

source flow/open.tcl

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The scan flops are cut into vertical strips of equal count, one chain
# a strip. Each chain climbs the west half of its strip and comes back
# down the east half, so that it starts and ends near the south edge
# where its scan pins are. A lockup latch on the falling edge sits
# before each scan output, for the hop into the next partition: beside
# the chain's last flop, or with lockup_at_pin set, beside the scan
# output pin, so that the half period from the latch holds only the hop.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set clock [[$block findBTerm $clock_port] getNet]
set latch [[ord::get_db] findMaster $lockup_master]

set strips {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend strips [lrange $flops $first $last]
}

# Each chain must hold a flop that is known after reset, for the clock
# tree stage to end it on. A strip without one swaps its flop nearest
# to the closest known flop of a strip that holds two or more.
proc known_count {strip} {
    global known_flops
    set count 0
    foreach entry $strip {
        foreach pattern $known_flops {
            if {[string match $pattern [[lindex $entry 0] getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lindex $strips $chain]
    if {[known_count $strip] > 0} continue
    set best ""
    for {set other 0} {$other < $scan_chains} {incr other} {
        set donor [lindex $strips $other]
        if {[known_count $donor] < 2} continue
        foreach entry $donor {
            if {[known_count [list $entry]] == 0} continue
            foreach own $strip {
                set distance [expr {abs([lindex $entry 1] - [lindex $own 1]) + abs([lindex $entry 2] - [lindex $own 2])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other $entry $own]
                }
            }
        }
    }
    if {$best eq ""} {
        error "chain $chain has no flop that is known after reset, and no strip has one to spare"
    }
    lassign $best distance other entry own
    set donor [lindex $strips $other]
    lset strips $other [lreplace $donor [lsearch -exact $donor $entry] [lsearch -exact $donor $entry] $own]
    lset strips $chain [lreplace $strip [lsearch -exact $strip $own] [lsearch -exact $strip $own] $entry]
    puts "scan: chain $chain takes [[lindex $entry 0] getName] from chain $other"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lindex $strips $chain]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

    set from [port_net $block "scan_in\[$chain\]"]
    foreach entry [concat $up $down] {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low; the latch takes its net over.
    set out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set lockup [odb::dbInst_create $block $latch scan_lockup_$chain]
    [$lockup findITerm D]   connect $from
    [$lockup findITerm CLK] connect $clock
    [$lockup findITerm Q]   connect $out
    lassign [centre [lindex [lindex $down end] 0]] x y
    if {[info exists lockup_at_pin] && $lockup_at_pin} {
        set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $strip] flops"
}
global_connect

save_stage
