# =====================================================================
# pit_lane_1150_settings.tcl
# Layout settings of the lane partition at the 1.15 GHz grade
# =====================================================================

# The grade keeps the release's outline, macros, pins, grid and scan;
# only the settings below differ, each with its reason.
source flow/pit_lane_settings.tcl
