# =====================================================================
# flat_func_rtl_names.sdc
# Functional constraints with an exception on RTL names
# =====================================================================

# Failing case of the flat timing check. The exception names a register
# of the lane by its RTL hierarchy, which the netlists do not keep, so it
# matches nothing and the check must refuse to judge.
source constraints/pit_top_func.sdc
set_multicycle_path -setup 2 -to [get_pins {u_lane5/u_bist/address_reg[5]/D}]
