#!/usr/bin/env bash
# =====================================================================
# check_xprop.sh
# Four-state check of control outputs after reset
# =====================================================================
#
# scripts/check_xprop.sh [--patch FILE] [--out DIR] [NETLIST...]
#
# SIMULATE is the simulator's command line with @FILES@ in place of the
# file list (the Makefile takes it from tools/). Without netlists the
# RTL runs; with them, the netlists run on the kit's cell models. A
# patch is applied to a copy of the RTL, for the failing case.
# Exit 0 pass, 1 unknown outputs, 2 the check could not run.
set -u

fail() { echo "xcheck: cannot run: $*"; exit 2; }

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root"
out=build/checks/xcheck
patch_file=""
netlists=()
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch_file=$2; shift 2 ;;
        --out)   out=$2; shift 2 ;;
        -*)      fail "unknown option $1" ;;
        *)       netlists+=("$1"); shift ;;
    esac
done
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
case "$SIMULATE" in *@FILES@*) ;; *) fail "SIMULATE has no @FILES@" ;; esac

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
list=$out/files.f
bench=tests/xcheck/pit_top_xcheck_tb.sv
[ -f "$bench" ] || fail "missing $bench"

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
if [ ${#netlists[@]} -eq 0 ]; then
    rtl=rtl
    if [ -n "$patch_file" ]; then
        [ -f "$patch_file" ] || fail "missing $patch_file"
        cp -r rtl "$out/rtl" || fail "cannot copy rtl"
        patch -s -p1 -d "$out" < "$patch_file" || fail "$patch_file does not apply"
        rtl=$out/rtl
    fi
    ls "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv tb/models/*.sv > "$list" \
        || fail "missing RTL"
else
    # The kit's models are the RVT set only. Every threshold has the same
    # function, so L and SL cells are renamed to their R twins in a copy.
    models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v \
        "$models"/empty.v tb/models/fakeram_256x64.sv > "$list" || fail "missing cell models"
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || fail "missing $netlist"
        copy=$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
        sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$copy" || fail "cannot copy $netlist"
        echo "$copy" >> "$list"
    done
fi
echo "$bench" >> "$list"

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
command=${SIMULATE//@FILES@/$list}
$command > "$out/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out/sim.log"

if grep -q "^XCHECK FAIL" "$out/sim.log"; then
    grep "^XCHECK FAIL" "$out/sim.log"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
    tail -20 "$out/sim.log"
    fail "simulation ended with status $status and no verdict, log in $out/sim.log"
fi
grep "^XCHECK PASS" "$out/sim.log"
