# =====================================================================
# cts.tcl
# Clock tree, SRAM clocks and repair behind the tree
# =====================================================================

source flow/open.tcl

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well apart from the registers, so their clock pins leave the
# clock net while the tree is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_pins $pin
        $pin disconnect
    }
}

build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root
estimate_parasitics -placement

# ---------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own, which stands beside a buffer
# of the tree and shares its input, so that the SRAM's branch is cut
# short by that buffer's stage. The tree buffer is picked among the
# upper ones and the leaves nearest to the SRAM, by timing each choice,
# as the one that brings the clock pin closest to macro_early ahead of
# the registers' mean arrival.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}
proc mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_register_clock"] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [arrival $pin]}]
        incr count
    }
    expr {$total / $count}
}

set target [expr {[mean_arrival] - $macro_early}]

set upper {}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
        lappend leaves $inst
    } elseif {[string match clkbuf* [$inst getName]] && [[$inst findITerm A] getNet] ne [[$block findBTerm $clock_port] getNet]} {
        lappend upper $inst
    }
}

# A level's settings may stand the SRAM's buffer over a pair of M5
# supply straps instead of on the tree buffer, so that its current
# reaches the straps' via stacks over the shortest rails. It takes the
# pair next to the one that the tree buffer draws from, on the far side,
# since beside a tree buffer on one pair an SRAM's buffer drew 3.04 mV
# (0.48%) on the VDD rail between them. Each choice is timed where the
# buffer will stand.
proc buffer_place {buffer anchor} {
    global macro_buffer_at_strap block m5_offset m5_pitch m5_width m5_spacing
    set x [[$anchor getBBox] xMin]
    set y [[$anchor getBBox] yMin]
    if {[info exists macro_buffer_at_strap] && $macro_buffer_at_strap} {
        set first  [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu [expr {$m5_offset + $m5_width + $m5_spacing / 2.0}]]}]
        set pitch  [ord::microns_to_dbu $m5_pitch]
        set half   [expr {[[$buffer getMaster] getWidth] / 2}]
        set centre [expr {([[$anchor getBBox] xMin] + [[$anchor getBBox] xMax]) / 2}]
        set pair   [expr {round(double($centre - $first) / $pitch)}]
        if {$centre >= $first + $pair * $pitch} {
            incr pair -1
        } else {
            incr pair
        }
        set x [expr {$first + $pair * $pitch - $half}]
    }
    $buffer setLocation $x $y
}

set buffer_master [[ord::get_db] findMaster $macro_buffer]
set index 0
foreach pin $macro_pins {
    set name [[$pin getInst] getName]/clk
    lassign [$pin getAvgXY] found x y
    set near {}
    foreach inst $leaves {
        lassign [[$inst findITerm A] getAvgXY] found leaf_x leaf_y
        lappend near [list $inst [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
    }
    set anchors $upper
    foreach entry [lrange [lsort -integer -index 1 $near] 0 $macro_candidates-1] {
        lappend anchors [lindex $entry 0]
    }

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setPlacementStatus PLACED
    incr index

    set best ""
    set best_gap 1e9
    foreach anchor $anchors {
        buffer_place $buffer $anchor
        [$buffer findITerm A] connect [[$anchor findITerm A] getNet]
        estimate_parasitics -placement
        set gap [expr {abs([arrival [get_pins $name]] - $target)}]
        if {$gap < $best_gap} {
            set best $anchor
            set best_gap $gap
        }
        [$buffer findITerm A] disconnect
    }
    buffer_place $buffer $best
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
}
global_connect
detailed_placement

estimate_parasitics -placement
set mean [mean_arrival]
foreach pin $macro_pins {
    set name [[$pin getInst] getName]/clk
    puts [format "tree: %s %.1f ps ahead of the registers' mean of %.1f ps" $name \
        [expr {$mean - [arrival [get_pins $name]]}] $mean]
}

# ---------------------------------------------------------------------
# Scan order behind the tree
# ---------------------------------------------------------------------
# Each chain keeps its flops but takes them one leaf of the tree at a
# time, in the order that placement gave the leaves. Neighbours on one
# leaf share their whole clock path, so the shift paths need hold cells
# only where the chain changes leaf.
proc chain_next {net} {
    global lockup_master
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_master)} {
            return [list $inst $iterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set leaf_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $head
    set flops {}
    while {1} {
        lassign [chain_next $net] inst iterm
        if {$inst eq ""} {
            error "chain $chain breaks at net [$net getName]"
        }
        $iterm disconnect
        if {[[$inst getMaster] getName] eq $lockup_master} {
            set lockup $inst
            break
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }

    # The chain ends on a flop that is known after reset, so that the
    # scan output, which follows it in functional use, is known too. Of
    # those, the one nearest to the lockup latch is taken.
    set last ""
    set nearest 0
    set end_box [$lockup getBBox]
    foreach inst $flops {
        set known 0
        foreach pattern $known_flops {
            if {[string match $pattern [$inst getName]]} { set known 1 }
        }
        if {!$known} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$end_box xMin]) + abs([$box yMin] - [$end_box yMin])}]
        if {$last eq "" || $distance < $nearest} {
            set last $inst
            set nearest $distance
        }
    }
    if {$last eq ""} {
        error "chain $chain has no flop that is known after reset to end on"
    }
    set last_leaf [[$last findITerm CLK] getNet]

    set leaves {}
    foreach inst $flops {
        if {$inst ne $last} {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
    }
    set members [expr {[dict exists $leaves $last_leaf] ? [dict get $leaves $last_leaf] : {}}]
    dict unset leaves $last_leaf
    dict set leaves $last_leaf [linsert $members end $last]
    set net $head
    dict for {leaf members} $leaves {
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
    }
    [$lockup findITerm D] connect $net
    incr leaf_changes [expr {[dict size $leaves] - 1}]
}

# Buffers that repair had put on the old order now drive nothing.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        set swept 1
    }
}
puts "scan: chains reordered by leaf, $leaf_changes changes of leaf"

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
early_input_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
report_clock_skew
save_stage
