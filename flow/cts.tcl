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

# ---------------------------------------------------------------------
# Clock input buffer
# ---------------------------------------------------------------------
# A level's settings may stand one buffer at the clock pin, which then
# drives all that the port drove. A timing view lumps the port net's
# load on its pin, where a driver outside the level does not see the
# wire's resistance, so behind a long port net the view put the
# registers' clock later than the netlist did.
if {[info exists clock_input_buffer]} {
    set port [$block findBTerm $clock_port]
    set port_net [$port getNet]
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_input_buffer] clock_input_buffer]
    set input_net [odb::dbNet_create $block clock_input_net]
    $input_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
    }
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $input_net

    set core  [$block getCoreArea]
    set pin   [$port getBBox]
    set width [[$input_buffer getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$input_buffer getMaster] getHeight])}]
    $input_buffer setLocation $x $y
    $input_buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ---------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own, which stands beside a buffer
# of the tree and shares its input, so that the SRAM's branch is cut
# short by that buffer's stage. An SRAM far from its tree buffer gets a
# relay buffer beside its clock pin as well, so that the long wire ends
# on a buffer's input instead of the SRAM's 25 fF pin. Beyond
# macro_relay_distance the relay is taken always: there the placement
# estimate put a lone buffer's SRAM 52 ps later than routing did, and
# the relay's 28 ps.
#
# A second root beside the tree's root serves SRAMs that the tree's
# upper buffers reach too late, and the clock port itself (the input
# buffer's net, where there is one) those that it reaches too late.
# Each buffer on the port delays the whole tree (seven of them put it
# 39 ps later), so every choice is judged against the registers' mean
# arrival that it leaves. The buffer is picked among these roots, the
# upper tree buffers and the leaves nearest to the SRAM, with and
# without the relay, by timing each choice, as the one that brings the
# clock pin closest to macro_early ahead of the registers' mean.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}
set register_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_register_clock"] {
    if {![get_property [$pin instance] is_macro]} {
        lappend register_clocks $pin
    }
}
proc mean_arrival {} {
    global register_clocks
    set total 0.0
    foreach pin $register_clocks {
        set total [expr {$total + [arrival $pin]}]
    }
    expr {$total / [llength $register_clocks]}
}

set clock_net [[$block findBTerm $clock_port] getNet]
if {[info exists input_net]} {
    set clock_net $input_net
}
set upper {}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
        lappend leaves $inst
    } elseif {[string match clkbuf* [$inst getName]]} {
        if {[[$inst findITerm A] getNet] eq $clock_net} {
            set tree_root $inst
        } else {
            lappend upper [list $inst [[$inst findITerm A] getNet]]
        }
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

# The relay stands on the logic side of the SRAM's clock pin. Where the
# level's settings ask it, it stands over the second pair of M5 straps
# from the SRAM: beside the SRAM's edge, where the rows' rails are fed
# from one side only, a relay drew 0.480% on VDD in the 1.15 GHz lane.
proc relay_place {relay pin} {
    global macro_buffer_at_strap block m5_offset m5_pitch m5_width m5_spacing
    set macro [[$pin getInst] getBBox]
    set width [[$relay getMaster] getWidth]
    lassign [$pin getAvgXY] found x y
    set east [expr {$x >= ([$macro xMin] + [$macro xMax]) / 2}]
    if {$east} {
        set x [expr {[$macro xMax] + 1}]
    } else {
        set x [expr {[$macro xMin] - $width - 1}]
    }
    if {[info exists macro_buffer_at_strap] && $macro_buffer_at_strap} {
        set first [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu [expr {$m5_offset + $m5_width + $m5_spacing / 2.0}]]}]
        set pitch [ord::microns_to_dbu $m5_pitch]
        set half  [expr {$width / 2}]
        set pair  [expr {round(double($x + $half - $first) / $pitch)}]
        set x     [expr {$first + $pair * $pitch - $half}]
        while {$east && $x <= [$macro xMax] + $pitch} {
            set x [expr {$x + $pitch}]
        }
        while {!$east && $x + $width >= [$macro xMin] - $pitch} {
            set x [expr {$x - $pitch}]
        }
    }
    $relay setLocation $x $y
}

proc relay_use {buffer relay relay_net pin_net used} {
    [$buffer findITerm Y] disconnect
    [$relay findITerm A] disconnect
    [$relay findITerm Y] disconnect
    if {$used} {
        [$buffer findITerm Y] connect $relay_net
        [$relay findITerm A] connect $relay_net
        [$relay findITerm Y] connect $pin_net
    } else {
        [$buffer findITerm Y] connect $pin_net
    }
}

set buffer_master [[ord::get_db] findMaster $macro_buffer]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root] macro_clock_root]
set macro_root_net [odb::dbNet_create $block macro_clock_root_net]
$macro_root_net setSigType CLOCK
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm Y] connect $macro_root_net
buffer_place $macro_root $tree_root
$macro_root setPlacementStatus PLACED
lappend upper [list $macro_root $macro_root_net] [list $tree_root $clock_net]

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
        set leaf [lindex $entry 0]
        lappend anchors [list $leaf [[$leaf findITerm A] getNet]]
    }

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set relay [odb::dbInst_create $block $buffer_master macro_clock_relay_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    set relay_net [odb::dbNet_create $block macro_clock_relay_net_$index]
    $net setSigType CLOCK
    $relay_net setSigType CLOCK
    $pin connect $net
    $buffer setPlacementStatus PLACED
    $relay setPlacementStatus PLACED
    relay_place $relay $pin

    set best ""
    set best_way beside
    set best_gap 1e9
    foreach anchor $anchors {
        lassign $anchor anchor_inst anchor_net
        buffer_place $buffer $anchor_inst
        [$buffer findITerm A] connect $anchor_net
        set ways {beside relay}
        set anchor_x [[$anchor_inst getBBox] xMin]
        set anchor_y [[$anchor_inst getBBox] yMin]
        if {abs($anchor_x - $x) + abs($anchor_y - $y) > [ord::microns_to_dbu $macro_relay_distance]} {
            set ways {relay}
        }
        foreach way $ways {
            relay_use $buffer $relay $relay_net $net [expr {$way eq "relay"}]
            estimate_parasitics -placement
            set gap [expr {abs([mean_arrival] - [arrival [get_pins $name]] - $macro_early)}]
            if {$gap < $best_gap} {
                set best $anchor
                set best_way $way
                set best_gap $gap
            }
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best best_inst best_net
    buffer_place $buffer $best_inst
    [$buffer findITerm A] connect $best_net
    relay_use $buffer $relay $relay_net $net [expr {$best_way eq "relay"}]
    if {$best_way ne "relay"} {
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
    }
    puts [format "tree: %s from %s, %s" $name [$best_inst getName] $best_way]
    incr index
}
if {[llength [$macro_root_net getITerms]] == 1} {
    odb::dbInst_destroy $macro_root
    odb::dbNet_destroy $macro_root_net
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
input_margins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
with_delay_cells {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
report_clock_skew
save_stage
