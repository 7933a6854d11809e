# =====================================================================
# bus_column_top.tcl
# Completion-bus buffers kept in the edge columns
# =====================================================================

# Every bit of cpl_in and cpl_out passes one port buffer, and any hold
# buffers behind it, on its way between the edge pin and the end lane.
# All of them must stand in the bus column beside that lane, since a
# cell in the strip would pull the bit down and back across the lane's
# height.
proc check_bus_columns {} {
    global block lane_names bus_in bus_out
    set west [[[$block findInst [lindex $lane_names 0]] getBBox] xMin]
    set east [[[$block findInst [lindex $lane_names end]] getBBox] xMax]
    set bad 0
    set bits 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string match "${bus_in}\\\[*" $name]} {
            set forward 1
        } elseif {[string match "${bus_out}\\\[*" $name]} {
            set forward 0
        } else {
            continue
        }
        incr bits
        set net [$term getNet]
        set cells 0
        set reached 0
        set why "no lane within 8 cells"
        for {set depth 0} {$depth < 8} {incr depth} {
            set pins [$net getITerms]
            if {[llength $pins] != 2 - ($depth == 0)} {
                set why "net [$net getName] has [llength $pins] pins"
                break
            }
            set next {}
            foreach pin $pins {
                set inst [$pin getInst]
                if {[[$inst getMaster] isBlock]} {
                    set reached 1
                } elseif {$forward == [$pin isInputSignal]} {
                    set next $inst
                }
            }
            if {$reached || $next eq ""} {
                break
            }
            incr cells
            set box [$next getBBox]
            if {[$box xMax] > $west && [$box xMin] < $east} {
                set why "[$next getName] stands at x [ord::dbu_to_microns [$box xMin]] um"
                break
            }
            set net ""
            foreach pin [$next getITerms] {
                if {[$pin getSigType] eq "SIGNAL" && $forward == [$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set net [$pin getNet]
                }
            }
            if {$net eq ""} {
                break
            }
        }
        if {!$reached || $cells < 1} {
            puts "bus column: $name reaches its lane through $cells column cells, or leaves the column: $why"
            incr bad
        }
    }
    puts "bus column: $bad of $bits bus bits off their column"
    if {$bad > 0} {
        error "completion bus cells outside the bus columns"
    }
}

# The column cells are fenced into their columns before each legal
# placement, so that a hold buffer added to a full stretch of the column
# is moved along it, not down into the strip.
proc fence_bus_columns {} {
    global block lane_names bus_in bus_out
    set core  [$block getCoreArea]
    set west  [[$block findInst [lindex $lane_names 0]] getBBox]
    set east  [[$block findInst [lindex $lane_names end]] getBBox]
    set boxes [dict create \
        west [list [$core xMin] [$west yMin] [$west xMin] [$west yMax]] \
        east [list [$east xMax] [$east yMin] [$core xMax] [$east yMax]]]
    foreach side {west east} {
        set region [$block findRegion bus_column_$side]
        if {$region eq "NULL"} {
            set region [odb::dbRegion_create $block bus_column_$side]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region {*}[dict get $boxes $side]
            odb::dbGroup_create $region bus_column_$side
        }
    }
    set added 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[string match "${bus_in}\\\[*" $name]} {
            set forward 1
        } elseif {[string match "${bus_out}\\\[*" $name]} {
            set forward 0
        } else {
            continue
        }
        set group [$block findGroup bus_column_[expr {$forward ? "west" : "east"}]]
        set net [$term getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set next {}
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[[$inst getMaster] isBlock]} {
                    set next {}
                    break
                }
                if {$forward == [$pin isInputSignal]} {
                    set next $inst
                }
            }
            if {$next eq ""} {
                break
            }
            if {[$next getGroup] eq "NULL"} {
                $group addInst $next
                incr added
            }
            set net ""
            foreach pin [$next getITerms] {
                if {[$pin getSigType] eq "SIGNAL" && $forward == [$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set net [$pin getNet]
                }
            }
            if {$net eq ""} {
                break
            }
        }
    }
    puts "bus column: $added cells fenced into the columns"
}
