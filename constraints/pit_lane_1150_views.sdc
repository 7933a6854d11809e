# =====================================================================
# pit_lane_1150_views.sdc
# Lane constraints for its abstract timing views at the 1.15 GHz grade
# =====================================================================
# The 1.06 GHz file with the core period at 869 ps.

set_units -time ps -capacitance fF

# The views carry the lane's own arcs only. Port delays, drivers and
# uncertainty belong to the top; a driving cell here would be counted
# into every arc of the view. The test pins stay free, so that the
# views hold both the functional and the scan arcs.
create_clock -name core_clk -period 869.0 [get_ports core_clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
