# =====================================================================
# pit_top.toml
# Sign-off configuration of the top level
# =====================================================================
include = ["signoff/pit_top.limits.toml", "signoff/pit_top.bumps.toml", "signoff/pit_top.lane_power.toml"]
design  = "design.json"

# The top is timed and checked flat with its six lanes, which takes the
# tools several times as long as a lane.
patience = 3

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

# The lane's timing view carries no power, so each lane counts with the
# power of its own sign-off over the merged phase
# (signoff/pit_top.lane_power.toml, written by make lane-power), which
# the top grid must carry to its pins. The top's own power is taken over
# the same window.
[power]
from_ns = "merged_power_from_ns"
to_ns   = "merged_power_to_ns"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "pit_lane/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement, through the lanes, which read scan_in only in shift"

# Lockup latches, transparent while the clock is low, where a chain
# leaves the level or changes clock root; each holds its data for half
# a shift period against the next flop's clock.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches inserted with the chains"

# No register field lies in these bits (interface section 4): the
# writable fields take apb_pwdata bits 0 to 5 and 8 to 12, so bytes 2
# and 3 carry none and their strobes go unread, and the two low address
# bits are ignored by the register map.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[6]",
          "apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB bits that carry no register field"

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------
# core_clk, apb_pclk and jtag_tck are asynchronous to each other, and in
# shift the TAP stays on jtag_tck while the core runs on scan_clk.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_registers.acknowledge", "u_tap.bist_request",
          "u_bist_control.acknowledge", "u_bist_control.done", "u_bist_control.refused",
          "u_bist_control.running"]
reason = "four-phase request and acknowledge of the register and BIST handshakes, and the BIST status levels, each through a two-stage synchroniser"

# The APB request's address, data and strobes are held from before the
# request rises until its acknowledgement returns, and the register
# file's response until the bridge has taken it.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_word", "u_apb_bridge.request_write", "u_apb_bridge.request_strb",
          "u_apb_bridge.request_wdata", "u_registers.response_rdata", "u_registers.response_error"]
reason = "held handshake data, taken on the synchronised request or acknowledgement"

# The pass and fail bits change only as done rises and hold until the
# next start. The TAP captures them raw beside the synchronised done bit,
# so a capture that may catch them changing also reads done at 0.
[[crossing]]
scheme = "other"
from   = ["u_bist_control.pass", "u_bist_control.fail"]
to     = ["u_tap.dr_shift"]
reason = "BIST result held from done to the next start; read as valid only with the synchronised done bit"

# Each core and APB reset pin clears its two-stage synchronisers at once
# and is released through them. In shift, test_mode bypasses them and
# both pins are timed on scan_clk.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
to     = ["*_reset_sync.stage*", "*_reset_apb_sync.stage*"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through two-stage reset synchronisers"

# The core domain's port enables are cleared by the core synchroniser's
# output, which falls with the pin, and set on the core edge after it
# rises, so their release is synchronous to core_clk.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["*_port_open*"]
modes  = ["func", "mbist"]
reason = "assertion clears the port enables through the core synchroniser's output; release follows that output by one core edge"

# Every other register resets synchronously on a synchroniser's output,
# which falls with the pin, so an assertion reaches their reset logic
# without a clock. The minimum reset lengths (interface section 8.2)
# hold it for many cycles of every domain, so each register settles in
# reset before the synchronised release; the testbench's resets run
# covers them. The lanes take the synchronised core reset.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func", "mbist"]
reason = "reset assertion into synchronous resets, held for the minimum reset length"

# TRST clears the TAP and its synchronisers asynchronously, as IEEE
# 1149.1 requires. The TAP leaves Test-Logic-Reset only on TMS low, so
# no TAP register is loaded at the first TCK edges after the release.
[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "asynchronous test reset of the TAP, released in Test-Logic-Reset"

# A lockup latch ahead of a lane's chains takes the clock of the top
# flop before it, which the chain order behind the tree decides, and can
# so sit on the APB clock root. The lane reads scan_in only while
# scan_en is high.
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_lane*.scan_in"]
reason = "scan path, not used in functional or BIST mode"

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
