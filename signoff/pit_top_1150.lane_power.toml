# =====================================================================
# pit_top_1150.lane_power.toml
# Lane power at the top, written by scripts/lane_power.py
# =====================================================================
# From the lane's sign-off report: 74.08 mW on the run test=workload, mode func, corner SS, over 6216.0 ns,
# layout final.def sha256 c6282bf462cda0d6.
[power]
macro_mw.pit_lane = 74.1
