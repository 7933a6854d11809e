#!/usr/bin/env bash
# =====================================================================
# check_bist_netlists.sh
# March C- run over the TAP on the final netlists
# =====================================================================
#
# scripts/check_bist_netlists.sh [--sram-model FILE] [--tap-rtl FILE] [--out DIR] TOP_NETLIST LANE_NETLIST
#
# SIMULATE is the simulator's command line with @FILES@ in place of the
# file list and @TOP@ in place of the bench (the Makefile takes it from
# tools/). The netlists run on the kit's cell models and the SRAM model,
# which a failing case replaces. The IDCODE that the bench expects is
# the one in the TAP's RTL that the netlists were built from. Exit 0 pass, 1 a macro or check
# failed, 2 the check could not run.
set -u

fail() { echo "bist: cannot run: $*"; exit 2; }

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
out=build/gate/bist
sram_model=tb/models/fakeram_256x64.sv
tap_rtl=rtl/top/pit_tap.sv
netlists=()
while [ $# -gt 0 ]; do
    case "$1" in
        --sram-model) sram_model=$2; shift 2 ;;
        --tap-rtl)    tap_rtl=$2; shift 2 ;;
        --out)        out=$2; shift 2 ;;
        -*)           fail "unknown option $1" ;;
        *)            netlists+=("$1"); shift ;;
    esac
done
[ ${#netlists[@]} -eq 2 ] || fail "give the top and the lane netlist"
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
case "$SIMULATE" in *@FILES@*) ;; *) fail "SIMULATE has no @FILES@" ;; esac
[ -f "$sram_model" ] || fail "missing $sram_model"
[ -f "$tap_rtl" ] || fail "missing $tap_rtl"
idcode=$(sed -n "s/.*IDCODE_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" "$tap_rtl")
[ -n "$idcode" ] || fail "no IDCODE_VALUE in $tap_rtl"

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
list=$out/files.f
bench=tests/gate/pit_top_bist_tb.sv
[ -f "$bench" ] || fail "missing $bench"

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
# The kit's models are the RVT set only. Every threshold has the same
# function, so L and SL cells are renamed to their R twins in a copy.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v \
    "$models"/empty.v "$sram_model" > "$list" || fail "missing cell models"
for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing $netlist"
    copy=$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$copy" || fail "cannot copy $netlist"
    echo "$copy" >> "$list"
done
expect=$out/pit_bist_expect.sv
printf "package pit_bist_expect;\n    localparam logic [31:0] IDCODE = 32'h%s;\nendpackage\n" "$idcode" > "$expect" \
    || fail "cannot write $expect"
echo "$expect" >> "$list"
echo "$bench" >> "$list"

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
command=${SIMULATE//@FILES@/$list}
command=${command//@TOP@/pit_top_bist_tb}
start=$(date +%s)
$command > "$out/sim.log" 2>&1
status=$?
echo "bist: simulation took $(( $(date +%s) - start )) s"
grep "^bist:" "$out/sim.log"

if grep -q "^BIST FAIL" "$out/sim.log"; then
    grep "^BIST FAIL" "$out/sim.log"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^BIST PASS" "$out/sim.log"; then
    tail -20 "$out/sim.log"
    fail "simulation ended with status $status and no verdict, log in $out/sim.log"
fi
echo "$(grep "^BIST PASS" "$out/sim.log") in ${netlists[*]}"
