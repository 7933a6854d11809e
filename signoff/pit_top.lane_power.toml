# =====================================================================
# pit_top.lane_power.toml
# Lane power at the top, written by scripts/lane_power.py
# =====================================================================
# From the lane's sign-off report: 70.03 mW on the run test=workload, mode func, corner SS, over 6686.0 ns,
# layout final.def sha256 d3e98b2ce977266e.
[power]
macro_mw.pit_lane = 70.0
