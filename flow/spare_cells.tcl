# =====================================================================
# spare_cells.tcl
# Spare-cell groups for metal-only ECOs
# =====================================================================

set database   [ord::get_db]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tie_master [$database findMaster $spare_tie]
set spares_per_row 8

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc cell_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set total_cells 0
set total_area  0.0
foreach {group patterns mix} $spare_groups {

    # Target point
    set sum_x 0.0
    set sum_y 0.0
    set served 0
    set clocks {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr served
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    dict incr clocks [$clock_pin getNet]
                }
                break
            }
        }
    }
    if {!$served} {
        error "spare group $group: no instance matches $patterns"
    }
    set target_x [expr {round($sum_x / $served)}]
    set target_y [expr {round($sum_y / $served)}]

    # Clock of the served registers
    # Spare flops hang on it, so that an ECO flop sits on a leaf of the
    # balanced tree. A flop with its clock tied low fails the check after
    # placement as an unclocked register.
    set clock_net ""
    set most 0
    dict for {net count} $clocks {
        if {$count > $most} {
            set clock_net $net
            set most $count
        }
    }

    # Cells
    # The masters take turns, so that every row of the group holds most
    # kinds and an ECO finds each kind within a row or two.
    set queues {}
    dict for {master_name count} $mix {
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare group $group: no master $master_name"
        }
        dict set queues $master_name [lrepeat $count $master]
    }
    set masters {}
    while {[dict size $queues]} {
        dict for {master_name queue} $queues {
            lappend masters [lindex $queue 0]
            if {[llength $queue] > 1} {
                dict set queues $master_name [lrange $queue 1 end]
            } else {
                dict unset queues $master_name
            }
        }
    }

    set spares {}
    set area 0.0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master spare_${group}_[llength $spares]]
        lappend spares $inst
        set area [expr {$area + [cell_area $master]}]
    }

    # Rows around the target
    set row_count [expr {([llength $spares] + $spares_per_row - 1) / $spares_per_row}]
    set y [expr {$target_y - $row_count * $row_height / 2}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_count * $row_height))}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    for {set first 0} {$first < [llength $spares]} {incr first $spares_per_row} {
        set row [lrange $spares $first [expr {$first + $spares_per_row - 1}]]
        set width 0
        foreach inst $row {
            incr width [expr {[[$inst getMaster] getWidth] + $site_width}]
        }
        set x [expr {$target_x - $width / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        foreach inst $row {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [expr {[[$inst getMaster] getWidth] + $site_width}]
        }
        incr y $row_height
    }

    # Ties
    set ties 0
    set loads 0
    set tie_nets {}
    set tie_points {}
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$clock_net eq ""} {
                    error "spare group $group: its instances have no clock for the spare flops"
                }
                $iterm connect $clock_net
                continue
            }
            if {$loads % $spare_tie_loads == 0} {
                set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$ties]
                set net [odb::dbNet_create $block spare_${group}_low_$ties]
                [$tie findITerm L] connect $net
                lappend tie_nets $net
                incr ties
            }
            $iterm connect $net
            dict lappend tie_points $tie [$inst getLocation]
            incr loads
        }
    }
    dict for {tie points} $tie_points {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point point_x point_y
            incr sum_x $point_x
            incr sum_y $point_y
        }
        $tie setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set area [expr {$area + [cell_area $tie_master]}]
    }

    # Dont-touch
    # The flops stay free, because the tree builder stops on a sink that
    # is dont_touch.
    foreach inst $spares {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    set cells [expr {[llength $spares] + $ties}]
    puts [format "spare: %-11s at (%6.1f, %6.1f) um, %3d cells (%d ties), %6.2f um2" \
        $group [microns $target_x] [microns $target_y] $cells $ties $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts [format "spare: total %d cells, %.2f um2" $total_cells $total_area]

global_connect
