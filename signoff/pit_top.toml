# =====================================================================
# pit_top.toml
# Sign-off configuration of the top level
# =====================================================================
include = "signoff/pit_top.limits.toml"
design  = "design.json"

[vars]
lane = "build/pit_lane/views"

[files]
synth = "build/pit_top/synth.v"
def   = "build/pit_top/final.def"
gds   = "build/pit_top/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pit_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pit_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pit_top_mbist.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The lane is a hardened block with its own sign-off; the top takes its
# abstract and timing views.
[[macro]]
name = "pit_lane"
lef  = "$lane/pit_lane.lef"
gds  = "$lane/pit_lane.gds"
lib  = { slow = "$lane/pit_lane_slow.lib", typical = "$lane/pit_lane_typical.lib", fast = "$lane/pit_lane_fast.lib" }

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
# The specification's budgets stand in the limits; these add the TAP,
# the scan pins, shift mode and the drivers and loads of every port.
# TDO changes on the falling edge of TCK, so a budget of a fifth of the
# period leaves the TAP three tenths of it for its own path.
[[timing.port]]
name       = ["jtag_*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 20.0]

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
