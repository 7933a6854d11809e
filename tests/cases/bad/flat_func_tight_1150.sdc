# =====================================================================
# flat_func_tight_1150.sdc
# Functional constraints of the 1.15 GHz grade with the core clock 200 ps tighter
# =====================================================================

# Failing case of the flat timing check. The extra setup uncertainty
# takes 200 ps off every core-clock path, so setup must miss by over
# 100 ps whatever the layout's own margin.
source constraints/pit_top_1150_func.sdc
set_clock_uncertainty -setup 228.0 [get_clocks core_clk]
