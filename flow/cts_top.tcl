# =====================================================================
# cts_top.tcl
# Top clock trees and repair in both modes
# =====================================================================

source flow/open_top.tcl

# ---------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------
# Built on the shift constraints, where scan_clk reaches the core and
# APB roots through their clock muxes, so that the builder balances the
# two trees against each other and the shift paths between them need no
# hold cells. The lanes' clock pins come with the insertion delay of
# their own trees from the lane's timing view, so they stand as late
# sinks that the top's registers are balanced to. Only the root nets
# get wide rules, to spare the strip's tracks.
set ::clock_tree_built 0
read_sdc $::env(SHIFT_SDC)
build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root \
    -apply_ndr root_only
estimate_parasitics -placement
report_clock_skew

set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "is_register_clock"] {
    if {[get_property [$pin instance] is_macro]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "scan_clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
puts [format "tree: top registers' mean arrival %.1f ps over %d registers" [expr {$total / max($count, 1)}] $count]
foreach lane $lane_names {
    puts [format "tree: %s/core_clk pin at %.1f ps" $lane [get_property [get_pins $lane/core_clk] arrival_max_rise]]
}

# ---------------------------------------------------------------------
# Scan order behind the tree
# ---------------------------------------------------------------------
# Between two lockup latches a chain keeps its flops but takes them one
# leaf of the tree at a time, in the order that placement gave the
# leaves. Neighbours on one leaf share their whole clock path, so only
# the hops where the chain changes leaf can need hold cells in shift.
# The flop ahead of each lockup latch stays where it is, and no run
# starts on a synchroniser's first stage.
proc chain_next {net} {
    global lockup_master
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [$master getName] eq $lockup_master)
            || ([$master isBlock] && [string match scan_in* $pin])} {
            return [list $inst $iterm]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc order_by_leaf {run} {
    global sync_first
    set last [lindex $run end]
    set leaves {}
    foreach inst [lrange $run 0 end-1] {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set last_leaf [[$last findITerm CLK] getNet]
    set members [expr {[dict exists $leaves $last_leaf] ? [dict get $leaves $last_leaf] : {}}]
    dict unset leaves $last_leaf
    dict set leaves $last_leaf [linsert $members end $last]
    set order {}
    dict for {leaf members} $leaves {
        lappend order {*}$members
    }
    if {[llength $order] > 2 && [string match $sync_first [[lindex $order 0] getName]]} {
        set order [linsert [lreplace $order 0 1] 0 [lindex $order 1] [lindex $order 0]]
    }
    set before 0
    foreach previous [lrange $run 0 end-1] inst [lrange $run 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr before }
    }
    list $order $before [expr {[dict size $leaves] - 1}]
}

set changes_before 0
set leaf_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set run {}
    while {1} {
        lassign [chain_next $net] inst iterm
        if {$inst eq ""} {
            error "chain $chain breaks at net [$net getName]"
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $lockup_master} {
            if {[llength $run] > 1} {
                lassign [order_by_leaf $run] order before changes
                incr changes_before $before
                incr leaf_changes $changes
                set from $run_start
                foreach flop $order {
                    set si [$flop findITerm SI]
                    $si disconnect
                    $si connect $from
                    set from [[$flop findITerm QN] getNet]
                }
            }
            if {[$master isBlock]} break
            set run {}
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {![llength $run]} {
            set run_start [$iterm getNet]
        }
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
    }
}

# Buffers that placement had put on the old order now drive nothing.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        set swept 1
    }
}
puts "scan: chains reordered by leaf, $leaf_changes changes of leaf, $changes_before before"

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree built, in both modes.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Early launch clocks
# ---------------------------------------------------------------------
# A register that launches to an output port counts its path from its
# own clock, while flat timing counts the port's budget from the mean of
# the top's and the lanes' registers. Of the registers that launch to
# early_launch_ports and match early_launch_cells, those whose paths
# there have more than early_launch_hold of hold slack take their clock
# from the input of their leaf buffer, one stage earlier; hold repair
# below makes up their inputs' hold.
if {[info exists early_launch_ports]} {
    set moved {}
    foreach start [get_fanin -to [get_ports $early_launch_ports] -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
        set name [get_full_name $cell]
        if {$name in $moved || ![string match $early_launch_cells $name]} continue
        set path [find_timing_paths -from $cell -to [get_ports $early_launch_ports] -path_delay min]
        if {![llength $path] || [get_property [lindex $path 0] slack] <= $early_launch_hold} continue
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0]
        set iterm [[$block findInst $name] findITerm [get_property $clock_pin lib_pin_name]]
        set leaf_buffer ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set leaf_buffer [$driver getInst]
            }
        }
        if {$leaf_buffer eq "" || ![string match clkbuf* [$leaf_buffer getName]]} continue
        set upper [[$leaf_buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upper
        lappend moved $name
        puts [format "tree: %s moved to %s, hold slack %.1f ps" $name [$upper getName] \
            [get_property [lindex $path 0] slack]]
    }
    estimate_parasitics -placement
}

repair_timing -setup -setup_margin $setup_margin
with_delay_cells {
    repair_hold_misses $hold_margin $setup_margin
}
fence_bus_columns
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
report_clock_skew
check_bus_columns
save_stage
