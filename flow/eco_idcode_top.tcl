# =====================================================================
# eco_idcode_top.tcl
# IDCODE change on the routed top
# =====================================================================

source flow/open_top.tcl
set ::clock_tree_built 1

set old_code [expr {$::env(ECO_IDCODE_FROM)}]
set new_code [expr {$::env(ECO_IDCODE_TO)}]
set register u_tap.dr_shift
set cone_depth 4
set or_master  OR2x2_ASAP7_75t_R
set dry_run    [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
# The sign-off modes, each at both corners, so that the ECO is judged
# before and after in every mode with the constraints that sign-off
# reads.
proc read_signoff_modes {} {
    global slow_libs fast_libs
    set_mode func
    read_sdc constraints/pit_top_func.sdc
    set_propagated_clock [all_clocks]
    foreach mode {shift mbist} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        read_sdc constraints/pit_top_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

set scenes {slow fast shift_slow shift_fast mbist_slow mbist_fast}

proc read_parasitics {spef} {
    global scenes
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

proc report_slack {when} {
    global scenes
    foreach scene $scenes {
        puts [format "eco %s %-10s setup %8.1f ps  hold %8.1f ps" $when $scene \
            [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
    }
}

read_signoff_modes
read_parasitics $::env(ECO_START_SPEF)
report_slack before

# ---------------------------------------------------------------------
# Registers and their next-state cones
# ---------------------------------------------------------------------
# The capture register of the TAP's data path, one flop a bit
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $register]\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]
        && [regexp {^DFF} [[$inst getMaster] getName]]} {
        dict set flops $bit $inst
    }
}
for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $flops $bit]} {
        error "eco: no flop found for $register\[$bit\]"
    }
}

proc is_stop {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}
}

# Nets of the combinational fan-in of a net, down to registers and ties
proc fanin {net depth} {
    set nets [list $net]
    if {$depth == 0} {
        return $nets
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [is_stop [$iterm getInst]]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets {*}[fanin [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    lsort -unique $nets
}

proc d_pin {inst} {
    $inst findITerm D
}

set cones [dict create]
dict for {bit inst} $flops {
    dict set cones $bit [fanin [[d_pin $inst] getNet] $cone_depth]
}

# ---------------------------------------------------------------------
# IDCODE capture term
# ---------------------------------------------------------------------
# The term that loads the IDCODE value reaches the cone of every bit
# that captures a 1 and of no bit that captures a 0. Of the nets that do
# so, the one nearest the registers is the term itself, and the others
# lie in its own fan-in. Bit 0 is left out, since IEEE 1149.1 fixes it
# at 1 and synthesis shares its logic with the other instructions'.
set candidates {}
set first 1
for {set bit 1} {$bit < 32} {incr bit} {
    if {!(($old_code >> $bit) & 1)} continue
    set cone [dict get $cones $bit]
    if {$first} {
        set candidates $cone
        set first 0
    } else {
        set candidates [lmap net $candidates { expr {$net in $cone ? $net : [continue]} }]
    }
}
for {set bit 1} {$bit < 32} {incr bit} {
    if {($old_code >> $bit) & 1} continue
    set cone [dict get $cones $bit]
    set candidates [lmap net $candidates { expr {$net in $cone ? [continue] : $net} }]
}
set roots {}
foreach net $candidates {
    set inner 0
    foreach other $candidates {
        if {$other ne $net && $net in [fanin $other $cone_depth]} {
            set inner 1
            break
        }
    }
    if {!$inner} {
        lappend roots $net
    }
}
if {[llength $roots] != 1} {
    error "eco: [llength $roots] IDCODE capture terms found ([lmap n $roots {$n getName}])"
}
set capture [lindex $roots 0]
puts "eco: IDCODE capture term [$capture getName], [llength [$capture getITerms]] pins"

# ---------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------
set falling {}
set rising {}
for {set bit 0} {$bit < 32} {incr bit} {
    set was [expr {($old_code >> $bit) & 1}]
    set now [expr {($new_code >> $bit) & 1}]
    if {$was && !$now} { lappend falling $bit }
    if {!$was && $now} { lappend rising $bit }
}
puts "eco: bits falling {$falling}, rising {$rising}"

# A falling bit loses the term at the one gate input of its cone that
# takes it, which is tied low instead from the nearest tie cell.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set ties {}
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}

set cuts {}
foreach bit $falling {
    set pins {}
    foreach net [dict get $cones $bit] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![is_stop [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] eq $capture} {
                        lappend pins $input
                    }
                }
            }
        }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
        error "eco: bit $bit takes the capture term at [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    set gate [$pin getInst]
    set best ""
    foreach tie $ties {
        set reach [distance [inst_centre $tie] [inst_centre $gate]]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set tie_cell $tie
        }
    }
    set tie_net [[$tie_cell findITerm L] getNet]
    lappend cuts [list $pin $tie_net]
    puts [format "eco: bit %d: %s/%s from %s to %s (%s, %.1f um away)" $bit [$gate getName] \
        [[$pin getMTerm] getName] [$capture getName] [$tie_net getName] [$tie_cell getName] \
        [expr {$best / 1000.0}]]
}

# A rising bit takes the term through a new OR gate ahead of its flop,
# placed in a run of fill cells of exactly its width beside the flop.
# Of such runs, the one with the fewest wires of other nets over it on
# the lower layers is taken, so that its pins can be reached without
# moving those wires, and of equal ones the nearest.
set master [[ord::get_db] findMaster $or_master]
set width [$master getWidth]
set fills {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fills $inst
    }
}

set pin_layers {M1 M2 M3}

# Shapes of the wires on the lower layers within a window
proc lower_shapes {x0 y0 x1 y1} {
    global block pin_layers
    set shapes {}
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $pin_layers} continue
            } elseif {[[$shape getTechLayer] getName] ni $pin_layers} {
                continue
            }
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc fill_run {flop fills width height} {
    set centre [inst_centre $flop]
    lassign $centre cx cy
    set wires [lower_shapes [expr {$cx - 9000}] [expr {$cy - 9000}] [expr {$cx + 9000}] [expr {$cy + 9000}]]
    set near {}
    foreach fill $fills {
        if {[distance [inst_centre $fill] $centre] < 8000} {
            lappend near $fill
        }
    }
    set rows [dict create]
    foreach fill $near {
        dict lappend rows [[$fill getBBox] yMin] $fill
    }
    set best ""
    dict for {y cells} $rows {
        set cells [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
        for {set start 0} {$start < [llength $cells]} {incr start} {
            set run {}
            set edge [[[lindex $cells $start] getBBox] xMin]
            set x0 $edge
            for {set i $start} {$i < [llength $cells]} {incr i} {
                set box [[lindex $cells $i] getBBox]
                if {[$box xMin] != $edge} break
                lappend run [lindex $cells $i]
                set edge [$box xMax]
                if {$edge - $x0 >= $width} break
            }
            if {$edge - $x0 != $width} continue
            set over 0
            foreach box $wires {
                lassign $box bx0 by0 bx1 by1
                if {$bx1 > $x0 && $bx0 < $x0 + $width && $by1 > $y && $by0 < $y + $height} {
                    incr over
                }
            }
            set reach [distance [list [expr {$x0 + $width / 2}] [expr {$y + $height / 2}]] $centre]
            set score [list $over $reach]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0]
                || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best $score
                set chosen $run
            }
        }
    }
    if {$best eq ""} {
        error "eco: no run of fill cells [expr {$width / 1000.0}] um wide near [$flop getName]"
    }
    puts [format "eco: fill run with %d wire shapes over it, %.1f um from the flop" [lindex $best 0] \
        [expr {[lindex $best 1] / 1000.0}]]
    return $chosen
}

set inserts {}
foreach bit $rising {
    set flop [dict get $flops $bit]
    set run [fill_run $flop $fills $width [$master getHeight]]
    set first [lindex $run 0]
    lappend inserts [list $bit $flop $run [[$first getBBox] xMin] [[$first getBBox] yMin] [$first getOrient]]
    puts [format "eco: bit %d: %s ahead of %s at (%.3f, %.3f) %s in place of %s" $bit $or_master \
        [$flop getName] [expr {[[$first getBBox] xMin] / 1000.0}] [expr {[[$first getBBox] yMin] / 1000.0}] \
        [$first getOrient] [lmap f $run {$f getName}]]
}

set touched [list $capture]
foreach cut $cuts {
    lappend touched [lindex $cut 1]
}
foreach insert $inserts {
    lappend touched [[d_pin [lindex $insert 1]] getNet]
}
# Fill cells are not counted as cells of the design.
set fill_removed [llength [concat {*}[lmap i $inserts {lindex $i 2}]]]
set plan [dict create cells_added [llength $inserts] cells_removed 0 cells_moved 0 \
    nets_rerouted [expr {[llength [lsort -unique $touched]] + [llength $inserts]}] \
    fill_removed $fill_removed]
puts "eco plan: $plan"
set out [open $build/eco_plan.txt w]
dict for {key value} $plan {
    puts $out "$key $value"
}
close $out
if {$dry_run} {
    exit
}

# ---------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------
global_route -start_incremental

foreach cut $cuts {
    lassign $cut pin tie_net
    $pin disconnect
    $pin connect $tie_net
}

foreach insert $inserts {
    lassign $insert bit flop run x y orient
    foreach fill $run {
        odb::dbInst_destroy $fill
    }
    set gate [odb::dbInst_create $block $master eco_idcode_or_$bit]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set data [d_pin $flop]
    set old_net [$data getNet]
    set new_net [odb::dbNet_create $block eco_idcode_d_$bit]
    $data disconnect
    $data connect $new_net
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $capture
    [$gate findITerm Y] connect $new_net
    lappend touched $new_net
}
global_connect

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ---------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------
# The router rips up neighbours where a new wire meets them. Every other
# net wired near the change is therefore held as special wiring of the
# same shapes while the touched nets are routed, and gets its own wire
# back afterwards.
set touched [lsort -unique $touched]
set region [list inf inf -inf -inf]
foreach net $touched {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lassign $region x0 y0 x1 y1
        set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
set hold_margin 5000
lassign $region x0 y0 x1 y1
set region [list [expr {$x0 - $hold_margin}] [expr {$y0 - $hold_margin}] \
    [expr {$x1 + $hold_margin}] [expr {$y1 + $hold_margin}]]

proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    return $wire
}

set held {}
lassign $region x0 y0 x1 y1
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched || [$net getWire] eq "NULL"} continue
    set box [[$net getWire] getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    lappend held [list $net [hold_net $net]]
}
puts [format "eco: %d nets held in (%.1f %.1f) to (%.1f %.1f) um" [llength $held] \
    {*}[lmap v $region {expr {$v / 1000.0}}]]

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
route_in_detail $build/$stage.route.drc.rpt $route_time_limit

foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
check_placement
check_route_rules $build/$stage.drc.rpt
check_routes
check_antennas

# ---------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------
extract_exact $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
read_parasitics $build/$stage.spef
report_slack after
report_checks -path_delay max -through [get_nets [$capture getName]] -format full_clock_expanded > $build/$stage.capture.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/scan_chains.tcl
save_stage
