# =====================================================================
# global_place_top.tcl
# Top global placement and scan stitching through the lanes
# =====================================================================

source flow/open.tcl

# ---------------------------------------------------------------------
# Lane resets
# ---------------------------------------------------------------------
# The lanes' core_rst_n pins take a buffer and a net of their own from
# the core synchroniser's output, ahead of the reset tree of the top's
# registers. Left on that tree, lane 2's pin, 60 um from the
# synchroniser, stood behind twelve of its repeaters and missed setup
# by 27 ps at 943 ps. The buffer is kept from the repair in timing-driven
# placement, which otherwise takes it out and joins the pins to the tree
# again.
set lane_reset_pins [get_pins -of_objects [get_cells $lane_names] -filter "name == core_rst_n"]
set lane_reset_net  [get_nets -of_objects [lindex $lane_reset_pins 0]]
set lane_reset_cell [insert_buffer -buffer_cell $lane_reset_buffer -net $lane_reset_net \
    -load_pins $lane_reset_pins -buffer_name lane_reset -net_name lane_reset]
set_dont_touch $lane_reset_cell

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The top's scan flops are cut west to east into as many segments of
# equal count as there are lanes, so that segment j lies under lane j.
# Chain j runs up and down its segment, then through the eight chains of
# lane j in series, and leaves on scan_out[j]. A lockup latch on the
# falling edge of the launching clock sits wherever the chain changes
# clock root and before each lane's entry. Flops behind a clock gate
# belong to the gate's root, since in shift the gates are open and one
# root is one domain.
#
# With scan_tail set, each chain ends on the segment's flop nearest the
# lane's last scan output (among those that tail_known matches, if set) and a lockup latch beside the scan_out port,
# instead of on the lane itself. Outside shift the lane's scan output
# then runs only to that flop, on half a period from the falling edge of
# the lane's end latch; the flop reaches the port's latch on a whole
# period, however far the port lies from the lane, and the latch the
# port on half a period.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc fresh_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Drops the RTL's tie cell from an input pin or port net and returns
# the pin free.
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

set latch_master [[ord::get_db] findMaster $lockup_master]
set latches 0
proc lockup {block from clock} {
    global latch_master latches
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
    incr latches
    [$latch findITerm D]   connect $from
    [$latch findITerm CLK] connect $clock
    set out [odb::dbNet_create $block [$latch getName]_q]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# Root of a clock net: back through clock gates and buffers to the
# clock mux or port that drives it.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { return $net }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
}

# A synchroniser's first stage never opens or closes a run of its root,
# so that no chain hops into or out of one across domains.
proc keep_inside {part} {
    global sync_first
    set count [llength $part]
    if {$count < 3} { return $part }
    foreach end [list 0 [expr {$count - 1}]] step {1 -1} {
        if {[string match $sync_first [[lindex $part $end 0] getName]]} {
            set other [expr {$end + $step}]
            set held [lindex $part $end]
            lset part $end [lindex $part $other]
            lset part $other $held
        }
    }
    return $part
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

# The tail flops: for each chain the flop nearest its lane's last scan
# output, other than a synchroniser's first stage and, if tail_known is
# set, among the flops that it matches, wherever they stand.
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail ""
    if {[info exists scan_tail] && $scan_tail} {
        set lane [$block findInst [lindex $lane_names $chain]]
        set box [[$lane findITerm "scan_out\[7\]"] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach entry $flops {
            set inst [lindex $entry 0]
            if {[string match $sync_first [$inst getName]] || $inst in $tails} continue
            if {[info exists tail_known]} {
                set known 0
                foreach pattern $tail_known {
                    if {[string match $pattern [$inst getName]]} { set known 1 }
                }
                if {!$known} continue
            }
            set distance [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tail $inst
            }
        }
        if {$tail eq ""} {
            error "scan: chain $chain has no flop for its tail"
        }
    }
    lappend tails $tail
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set lane  [$block findInst [lindex $lane_names $chain]]

    # The chain's tail flop leaves its segment.
    set tail [lindex $tails $chain]
    if {$tail ne ""} {
        set strip [lsearch -all -inline -not -index 0 $strip $tail]
    }
    foreach other $tails {
        if {$other ne $tail} {
            set strip [lsearch -all -inline -not -index 0 $strip $other]
        }
    }

    # One run up and down the segment for each clock root, so that the
    # chain changes root as seldom as it can.
    set roots {}
    foreach entry $strip {
        set root [clock_root [[[lindex $entry 0] findITerm CLK] getNet]]
        dict lappend roots [$root getName] [linsert $entry end $root]
    }
    set order {}
    foreach root [lsort [dict keys $roots]] {
        set part [dict get $roots $root]
        set half [expr {[llength $part] / 2}]
        set part [concat [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]] \
                         [lsort -integer -decreasing -index 2 [lrange $part $half end]]]
        lappend order {*}[keep_inside $part]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set from  [$input getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $from
    }
    set clock ""
    set last_root ""
    set count 0
    foreach entry $order {
        set inst [lindex $entry 0]
        set root [lindex $entry 3]
        if {$last_root ne "" && $root ne $last_root} {
            lassign [lockup $block $from $clock] latch from
            lassign [centre $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }
        [$inst findITerm SI] connect $from
        set from  [[$inst findITerm QN] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set last_root $root
        incr count
    }

    # Into the lane, through its chains in series, and out. With
    # lockup_at_lane set, the latch stands below the lane's first scan
    # input, so that its half period holds only the few microns to the
    # pin, and the segment's last flop reaches it on a whole period.
    lassign [lockup $block $from $clock] latch from
    if {[info exists lockup_at_lane] && $lockup_at_lane} {
        set box [[$lane findITerm "scan_in\[0\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[[$lane getBBox] yMin] - [[$latch getMaster] getHeight]}]
    } else {
        lassign [centre [lindex [lindex $order end] 0]] x y
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    for {set part 0} {$part < 8} {incr part} {
        set pin [$lane findITerm "scan_in\[$part\]"]
        untie $pin
        $pin connect $from
        set pin [$lane findITerm "scan_out\[$part\]"]
        set from [$pin getNet]
        if {$from eq "NULL"} {
            set from [fresh_net $block "[$lane getName]_scan_out_$part"]
            $pin connect $from
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$tail ne ""} {
        [$tail findITerm SI] connect $from
        set from [[$tail findITerm QN] getNet]
        incr count
        # A lockup latch beside the port ends the chain, so that the
        # chip's next element takes it half a shift period later; outside
        # shift its half period holds only the few microns to the port.
        lassign [lockup $block $from [[$tail findITerm CLK] getNet]] latch from
        set box [$output getBBox]
        $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $latch setPlacementStatus PLACED
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    $output disconnect
    odb::dbNet_destroy $net
    # With scan_out_gate set (an AND master and its enable port), an AND
    # gate beside the port passes the chain only while the enable is 1,
    # so that scan_out is 0 outside test, as in the RTL, and no
    # functional path reaches the port.
    if {[info exists scan_out_gate]} {
        lassign $scan_out_gate gate_master gate_enable
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] scan_out_gate_$chain]
        [$gate findITerm A] connect $from
        [$gate findITerm B] connect [[$block findBTerm $gate_enable] getNet]
        set from [odb::dbNet_create $block scan_out_gate_${chain}_y]
        [$gate findITerm Y] connect $from
        set box [$output getBBox]
        $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setPlacementStatus PLACED
        # The port's own buffer: the flow's port buffering passes over an
        # output that the constraints hold constant, as the gate's is
        # outside test, and the port must not meet the gate directly.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $from
        set from [odb::dbNet_create $block scan_out_buffer_${chain}_y]
        [$buffer findITerm Y] connect $from
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    $output connect $from
    if {$tail ne ""} {
        puts "scan: chain $chain has $count top flops, [$lane getName] before the last, [$tail getName]"
    } else {
        puts "scan: chain $chain has $count top flops, then [$lane getName]"
    }
}
puts "scan: $latches lockup latches"
global_connect

save_stage
