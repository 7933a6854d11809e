# =====================================================================
# pit_top_1150.lane_power.toml
# Lane power at the top, written by scripts/lane_power.py
# =====================================================================
# From the lane's sign-off report: 73.01 mW on the run test=workload, mode func, corner SS, over 6216.0 ns,
# layout final.def sha256 b2c12668793f6391.
[power]
macro_mw.pit_lane = 73.0
