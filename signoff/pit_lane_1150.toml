# =====================================================================
# pit_lane_1150.toml
# Sign-off configuration of the lane partition at the 1.15 GHz grade
# =====================================================================
include = "signoff/pit_lane_1150.limits.toml"

# The sources and bench of designs/pit_lane.json at the grade's core
# period, written by make GRADE=1150 grade-designs
design  = "build/grade_1150/pit_lane_1150.json"

[files]
synth = "build/pit_lane_1150/synth.v"
def   = "build/pit_lane_1150/final.def"
gds   = "build/pit_lane_1150/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pit_lane_1150_func.sdc"]

# Shift runs on the 10 ns scan clock, which the grade does not change.
[[mode]]
name = "shift"
sdc  = ["constraints/pit_lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pit_lane_1150_mbist.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------
# The IR-drop limit stands at the power of all six lanes merging at full
# rate, so power is taken over the workload's merged phase alone, from
# the time every lane has sent its eighth sector of the phase to the
# time the first lane sends its last.
[power]
from_ns = "merged_power_from_ns"
to_ns   = "merged_power_to_ns"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Lockup latches, transparent while the clock is low, where a chain
# leaves the level or changes clock root; each holds its data for half
# a shift period against the next flop's clock.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches inserted with the chains"

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
# Shares of the core period spent outside the lane, derived in the plan
# so that each top budget and the completion-bus hop close flat.
[[timing.port]]
name       = ["hst_*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["dwr_*", "drd_*", "run_*", "done_*", "lane_idle", "bist_*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

# The reset gates the ready and valid outputs in the lane, in every mode.
[[timing.port]]
name       = ["core_rst_n"]
input_pct  = [0.0, 25.0]

[[timing.port]]
name       = ["cpl_in*"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 55.0]

[[timing.port]]
name       = ["cpl_out*"]
modes      = ["func", "mbist"]
output_pct = [0.0, 50.0]

# Scan pins in every mode, and every port in shift, where the tester
# times all pins against the shift clock.
# Outside shift nothing samples the scan outputs.
[[timing.port]]
name       = ["scan_out*"]
modes      = ["func", "mbist"]
output_pct = [0.0, 5.0]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 2.0
