# =====================================================================
# pit_top_1150_shift.sdc
# Top constraints, scan shift mode at the 1.15 GHz grade
# =====================================================================
# The 1.06 GHz file with the core period at 869 ps and the bounds that
# equal one core period; every port budget comes from the same ports
# file as there, as the same share of the period.

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
# The clock muxes put scan_clk on the core and APB roots, so the core and
# APB registers form one domain on it and are timed together, hold
# included. The TAP stays on its own clock.
set core_clock  scan_clk
set core_period 10000.0
set apb_clock   scan_clk
set apb_period  10000.0
set tap_period  40000.0

create_clock -name scan_clk -period $core_period [get_ports scan_clk]
create_clock -name jtag_tck -period $tap_period  [get_ports jtag_tck]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ---------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------
# test_mode is high throughout a scan test: it selects scan_clk at both
# clock roots, bypasses the reset synchronisers and holds the SRAMs idle.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that both the shift path and the capture
# path of every scan flop are timed on the shift clock.

# ---------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------
# The tester samples the scan outputs against the shift clock.
set scan_share 0.40
source constraints/pit_top_ports.sdc

# The functional clocks are stopped in shift and reach only the clock
# muxes' disabled inputs.
set stopped [get_ports {core_clk apb_pclk}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $stopped
set_input_delay {*}$core_outside -min 0.0                          $stopped

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------
# test_mode bypasses the core and APB synchronisers, so their reset pins
# are plain inputs on the shift clock here.
set reset_pins [get_ports {core_rst_n apb_presetn}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $reset_pins
set_input_delay {*}$core_outside -min 0.0                          $reset_pins

# TRST is asynchronous. It reaches the TAP's clear pins within one core
# period, and through them the TDO outputs within one shift period, which
# holds TDO's budget of 8 ns. No path of it has a hold check.
set trst_pin [get_ports jtag_trst_n]
set_max_delay -ignore_clock_latency -from $trst_pin -to [all_registers -async_pins] 869.0
set_max_delay -ignore_clock_latency -from $trst_pin 10000.0
set_false_path -hold -from $trst_pin

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------
# The TAP stays on TCK in shift, while the BIST control it talks to runs
# on the shift clock. Its start request goes through a synchroniser and
# the status it captures is held, as in functional use, so the paths keep
# the functional bound of one core period and carry no hold check.
set crossing_bound 869.0
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks scan_clk] $crossing_bound
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks jtag_tck] $crossing_bound
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks jtag_tck]
