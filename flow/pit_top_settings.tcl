# =====================================================================
# pit_top_settings.tcl
# Layout settings of the top level
# =====================================================================

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
# Six lanes in a west-east row on top of a strip that holds the top's
# own logic. The core is exactly the row of lanes over the strip, so the
# die follows from the lane's abstract.
set site_name     asap7sc7p5t
set core_margin   1.08
set strip_rows    224
set channel       10.8
set lane_master   pit_lane
set lane_names    {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5}
set lane_halo     1.08
set top_layer     M7

# Completion bus pins level with the lanes' own, and a column of rows
# between each edge and its lane for the bus's port buffers and their
# hold repair. The column is the lane's halo wider than the rows in it.
set bus_in        cpl_in
set bus_out       cpl_out
set bus_column    3.24

# South-edge pins: each lane's host stream under the west part of its
# lane, where the lane takes it; everything else between the host
# stretches of lanes 2 and 4.
set host_share    0.30
set south_layers  {M5 M7}

# ---------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------
# Rows in the channels and above the lanes are removed by the halo, so
# that no row narrower than a tap step is left beside a lane.
set tap_master    TAPCELL_ASAP7_75t_R
set tap_width     0.108
set tap_distance  25
set tap_halo_x    $channel
set tap_halo_y    $lane_halo

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
# The strip has the lane's grid up to M6. M7 straps cross the whole die
# and join every lane's M6 straps; M8 and M9 carry power from the bumps.
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m5_offset     1.000
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      5.4
set m6_offset     0.513
set m7_width      0.544
set m7_spacing    0.192
set m7_pitch      5.4
set m7_offset     0.800
set m8_width      1.5
set m8_spacing    1.0
set m8_pitch      5.0
set m9_width      1.5
set m9_spacing    1.0
set m9_pitch      5.0

# Straps over 1 um wide need 1 um to their neighbours on M8 and M9.
# Via cut pitches that keep the deck's V6 and V8 spacing.
set m6_m7_cut     0.078
set m8_m9_cut     0.114

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# The TAP stays on TCK and out of the chains in every mode.
set scan_chains   6
set scan_exclude  {u_tap.*}
set sync_first    {*_sync.meta*}
set lockup_master DLLx1_ASAP7_75t_R
set clock_port    core_clk

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
set clock_layer   M5

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
set place_density 0.60
set routing_layers M2-M7
set lane_reset_buffer BUFx12f_ASAP7_75t_R
