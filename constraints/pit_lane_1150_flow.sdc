# =====================================================================
# pit_lane_1150_flow.sdc
# Lane constraints for synthesis, placement and repair at the 1.15 GHz grade
# =====================================================================
# The 1.06 GHz file with the core period at 869 ps and the bounds that
# equal one core period; every port budget comes from the same ports
# file as there, as the same share of the period.

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------
set clock  core_clk
set period 869.0

create_clock -name $clock -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28.0 [get_clocks $clock]
set_clock_uncertainty -hold  8.0  [get_clocks $clock]

# ---------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------
# Functional use holds test_mode low, which lets the SRAMs follow their
# enables.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that repair sees the shift paths at
# core speed as well as the functional ones. Each sign-off mode then
# holds it by case analysis or times it on its own clock.

# ---------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------
# Outside shift nothing samples the scan outputs, which then follow the
# last flop of each chain, so they keep nearly the whole period.
set scan_share 0.05
source constraints/pit_lane_ports.sdc

# The top joins each chain's scan_out to the next chain's scan_in, on
# half a period from the falling edge of the chain's end latch. Each side
# keeps a quarter of the period here, so that the two fit together; with
# the whole period each, the hop missed the top's setup by 0.1 ps.
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [expr {0.75 * $period}] [get_ports {scan_in[*]}]
