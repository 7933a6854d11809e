# =====================================================================
# pit_top.lane_power.toml
# Lane power at the top, written by scripts/lane_power.py
# =====================================================================
# From the lane's sign-off report: 70.04 mW on the run test=workload, mode func, corner SS, over 6746.0 ns,
# layout final.def sha256 8b66ca69049a1c47.
[power]
macro_mw.pit_lane = 70.0
