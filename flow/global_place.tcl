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
# before each scan output, for the hop into the next partition.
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

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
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
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $strip] flops"
}
global_connect

save_stage
