# =====================================================================
# taps_top.tcl
# Top well taps, row ends and bus columns
# =====================================================================

source flow/open.tcl

proc to_um {value} { expr {[ord::dbu_to_microns $value]} }

# ---------------------------------------------------------------------
# Strip
# ---------------------------------------------------------------------
# As in a lane: rows are cut back to the keep-outs around the lanes.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

# ---------------------------------------------------------------------
# Bus columns
# ---------------------------------------------------------------------
# The cut above takes every row beside the lanes. The two bus columns
# get their rows back, each row piece with a tap at both ends, since it
# is far shorter than a tap step.
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [$site getWidth]
set row_h   [$site getHeight]
set core    [$block getCoreArea]
set first   [$block findInst [lindex $lane_names 0]]
set last    [$block findInst [lindex $lane_names end]]
set halo    [ord::microns_to_dbu $lane_halo]
set columns [list \
    [list west [$core xMin] [expr {[[$first getBBox] xMin] - $halo}]] \
    [list east [expr {[[$last getBBox] xMax] + $halo}] [$core xMax]]]

set row_ys {}
foreach row [$block getRows] {
    lappend row_ys [lindex [$row getOrigin] 1]
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_w [$tap getWidth]
set added 0

set rows [expr {([$core yMax] - [$core yMin]) / $row_h}]
for {set index 0} {$index < $rows} {incr index} {
    set y [expr {[$core yMin] + $index * $row_h}]
    if {$y in $row_ys} continue
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    foreach column $columns {
        lassign $column side from to
        set from  [expr {int(ceil(double($from - [$core xMin]) / $site_w)) * $site_w + [$core xMin]}]
        set sites [expr {($to - $from) / $site_w}]
        odb::dbRow_create $block "BUS_ROW_${side}_$index" $site $from $y $orient HORIZONTAL $sites $site_w
        foreach {end x} [list left $from right [expr {$from + $sites * $site_w - $tap_w}]] {
            set inst [odb::dbInst_create $block $tap "BUS_TAP_${side}_${index}_$end"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
        incr added
    }
}
puts "bus columns: $added row pieces with taps at both ends"

save_stage
