# =====================================================================
# floorplan_top.tcl
# Top outline, lane row, keep-outs and pins
# =====================================================================

source flow/open.tcl

proc um {value} { ord::microns_to_dbu $value }
proc to_um {value} { expr {[ord::dbu_to_microns $value]} }

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# The core is the row of lanes with its channels over the strip.
set lane_lib    [[ord::get_db] findMaster $lane_master]
set lane_width  [to_um [$lane_lib getWidth]]
set lane_height [to_um [$lane_lib getHeight]]
set count       [llength $lane_names]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [to_um [$site getWidth]]
set row_height  [to_um [$site getHeight]]

set step       [expr {$lane_width + $channel}]
set row_width  [expr {$count * $lane_width + ($count - 1) * $channel}]

# A column at each end of the lane row holds the completion bus's port
# buffers. The east one reaches past the next pair of M5 straps, so that
# its rows join the grid as the west one's do.
set east_start  [expr {$bus_column + $row_width + $lane_halo}]
set strap_pair  [expr {2 * $m5_width + $m5_spacing}]
set first_strap [expr {$m5_offset + ceil(($east_start + $tap_width - $m5_offset) / $m5_pitch) * $m5_pitch}]
set east_column [expr {max($bus_column, $first_strap + $strap_pair + $tap_width - $east_start + $lane_halo)}]
set core_width  [expr {$bus_column + $row_width + $east_column}]
# One spare site and row, since the lanes are put on the tracks of
# their pins.
set core_sites [expr {int(ceil($core_width / $site_width)) + 1}]
set core_rows  [expr {$strip_rows + int(ceil($lane_height / $row_height)) + 1}]
initialize_core $site_name $core_rows $core_sites $core_margin
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
snap_tracks
set_routing_layers -signal $routing_layers

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set die_ux  [to_um [$die xMax]]
set strip_top [expr {$core_ly + $strip_rows * $row_height}]

# ---------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------
# West to east, each standing on the strip, all in one orientation so
# that every lane's completion output faces the next lane's input.
set lanes {}
set x [expr {$core_lx + $bus_column}]
foreach name $lane_names {
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list $x $strip_top] -orientation R0
    $inst setPlacementStatus FIRM
    lappend lanes $inst
    set x [expr {$x + $step}]
}

# The channels carry only the wires between lanes, so nothing is placed
# in them or above the lanes.
for {set lane 0} {$lane < $count - 1} {incr lane} {
    set box [[lindex $lanes $lane] getBBox]
    create_blockage -region [list [to_um [$box xMax]] $strip_top \
        [expr {[to_um [$box xMax]] + $channel}] $core_uy]
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
# Completion bus: each bit on the layer and at the height of the first
# lane's input and the last lane's output.
proc pin_box {inst pin} {
    set mterm [[$inst getMaster] findMTerm $pin]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set origin [$inst getLocation]
    list [[$shape getTechLayer] getName] [to_um [expr {[lindex $origin 1] + ([$shape yMin] + [$shape yMax]) / 2}]]
}
set first [lindex $lanes 0]
set last  [lindex $lanes end]
set bus_width [llength [get_ports ${bus_in}*]]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    lassign [pin_box $first "${bus_in}\[$bit\]"] layer y
    place_pin -pin_name "${bus_in}\[$bit\]" -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    lassign [pin_box $last "${bus_out}\[$bit\]"] layer y
    place_pin -pin_name "${bus_out}\[$bit\]" -layer $layer -location [list $die_ux $y] -force_to_die_boundary
}

# Host streams under their lanes.
set host_ports {hst_tdata hst_tkeep hst_tlast hst_tvalid hst_tready}
set host_width {128 16 1 1 1}
for {set lane 0} {$lane < $count} {incr lane} {
    set from [to_um [[[lindex $lanes $lane] getBBox] xMin]]
    set names {}
    foreach port $host_ports width $host_width {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region bottom:$from-[expr {$from + $host_share * $lane_width}]
}

# Everything else at the centre: the drive read streams east of the
# third lane's host stretch, the rest between it and the second's.
set west   [expr {[to_um [[[lindex $lanes 2] getBBox] xMin]] + $host_share * $lane_width}]
set middle [to_um [[[lindex $lanes 3] getBBox] xMin]]
set east   [to_um [[[lindex $lanes 4] getBBox] xMin]]
set read_names {}
set other_names {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match hst_* $name] || [string match cpl_* $name]} continue
    if {[string match drd_* $name]} {
        lappend read_names $name
    } else {
        lappend other_names $name
    }
}
set_io_pin_constraint -pin_names $other_names -region bottom:$west-$middle
set_io_pin_constraint -pin_names $read_names \
    -region bottom:[expr {$middle + $host_share * $lane_width}]-$east
place_pins -hor_layers {M4 M6} -ver_layers $south_layers

save_stage
