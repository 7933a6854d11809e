# =====================================================================
# pit_top_1150_views.sdc
# Top constraints for its abstract timing views at the 1.15 GHz grade
# =====================================================================
# The 1.06 GHz file with the core period at 869 ps.

set_units -time ps -capacitance fF

# The views carry the top's own arcs only. Port delays, drivers and
# uncertainty belong to the chip; a driving cell here would be counted
# into every arc of the view. The test pins stay free, so that the
# clock muxes pass both clocks and the views hold the functional and
# the scan arcs.
create_clock -name core_clk -period 869.0   [get_ports core_clk]
create_clock -name apb_pclk -period 10000.0 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000.0 [get_ports jtag_tck]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
