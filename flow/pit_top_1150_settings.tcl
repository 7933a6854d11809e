# =====================================================================
# pit_top_1150_settings.tcl
# Layout settings of the top level at the 1.15 GHz grade
# =====================================================================

# The grade keeps the release's outline, lane places, pins and grid;
# only the settings below differ, each with its reason.
source flow/pit_top_settings.tcl

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# Each chain ends on a top flop beside its lane's scan output. In the
# release the chain ended in the lane, so that outside shift the lane's
# end latch, opened on the falling edge, drove scan_out across the top
# in half a period: flat timing met it by 0.1 ps at 943 ps, and it would
# miss by about 37 ps at 869 ps. From the flop, scan_out has a whole
# period.
set scan_tail 1
