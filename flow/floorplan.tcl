# =====================================================================
# floorplan.tcl
# Outline, macros, keep-outs and pins
# =====================================================================

source flow/open.tcl

proc um {value} { ord::microns_to_dbu $value }
proc to_um {value} { expr {[ord::dbu_to_microns $value]} }

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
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

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
# Each column stands against its core edge with its top at the core's
# top. Buffers are found by instance name, lowest first.
set macro_width  16.72
set macro_height 42.0

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Columns are filled from the top down. place_macro puts each SRAM's pins
# on the M4 tracks, so the next one down starts from where the last one
# landed.
set column_bottom $core_uy
foreach side {west east} names [list $west_macros $east_macros] {
    if {$side eq "west"} {
        set x $core_lx
        set orientation MY
    } else {
        set x [expr {$core_ux - $macro_width}]
        set orientation R0
    }
    set top [expr {$core_uy - 0.05}]
    foreach pattern [lreverse $names] {
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $macro_height}]] \
            -orientation $orientation
        $inst setPlacementStatus FIRM
        set bottom [to_um [[$inst getBBox] yMin]]
        set top    [expr {$bottom - $macro_gap}]
        set column_bottom [expr {min($column_bottom, $bottom)}]
    }
}

# Keep-outs: the pin side of each column keeps room for the SRAM pins'
# wires and their hold buffers, the other sides a plain halo.
lassign $macro_halo halo_left halo_bottom halo_right halo_top
set column_top $core_uy
set west_edge  [expr {$core_lx + $macro_width}]
set east_edge  [expr {$core_ux - $macro_width}]
create_blockage -region [list $core_lx [expr {$column_bottom - $halo_bottom}] \
                              [expr {$west_edge + $pin_keepout}] $column_top]
create_blockage -region [list [expr {$east_edge - $pin_keepout}] [expr {$column_bottom - $halo_bottom}] \
                              $core_ux $column_top]

# ---------------------------------------------------------------------
# Completion stage
# ---------------------------------------------------------------------
# The registers that take cpl_in are kept in a region at the west end of
# the band, below the west column.
set band_top [expr {$column_bottom - $halo_bottom}]
set region [odb::dbRegion_create $block completion_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $core_lx] [um $core_ly] \
    [um [expr {$core_lx + $stage_width}]] [um $band_top]
set group [odb::dbGroup_create $region completion_stage]

set stage_count 0
foreach bterm [$block getBTerms] {
    if {![string match "${bus_in}\\\[*" [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            $group addInst [$iterm getInst]
            incr stage_count
        }
    }
}
puts "completion stage: $stage_count registers in region completion_stage"

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
# Completion bus: bit i of cpl_in and cpl_out at the same height, on the
# lower layer from the bottom of the band up, then on the upper one.
set bus_width [llength [get_ports ${bus_in}*]]
set room      [expr {$band_top - 0.5 - ($core_ly + $bus_bottom)}]
lassign $bus_layers lower upper
lassign $bus_pitch  lower_pitch upper_pitch
set lower_count [expr {min($bus_width, int($room / $lower_pitch))}]
set upper_count [expr {$bus_width - $lower_count}]
if {$upper_count * $upper_pitch > $room} {
    error "the band holds no $bus_width completion-bus pins"
}
for {set bit 0} {$bit < $bus_width} {incr bit} {
    if {$bit < $lower_count} {
        set layer $lower
        set y [expr {$core_ly + $bus_bottom + $bit * $lower_pitch}]
    } else {
        set layer $upper
        set y [expr {$core_ly + $bus_bottom + ($bit - $lower_count) * $upper_pitch}]
    }
    place_pin -pin_name "${bus_in}\[$bit\]"  -layer $layer -location [list 0.0 $y] \
        -force_to_die_boundary
    place_pin -pin_name "${bus_out}\[$bit\]" -layer $layer -location [list $die_ux $y] \
        -force_to_die_boundary
}

# Clock at the middle of the south edge.
place_pin -pin_name $clock_port -layer $south_layer \
    -location [list [expr {$die_ux / 2}] 0.0] -force_to_die_boundary

# Streams and control on the south edge, each interface in its stretch.
foreach group $south_groups {
    lassign $group from to patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names \
        -region bottom:[expr {$from * $die_ux}]-[expr {$to * $die_ux}]
}
place_pins -hor_layers $bus_layers -ver_layers $south_layer

save_stage
