#!/usr/bin/env bash
# =====================================================================
# check_bad_cases.sh
# Each project check run on its failing case
# =====================================================================
#
# Every check must end with a miss (exit 1) on its case in
# tests/cases/bad, and name the fault that the case holds. A pass, or a
# check that cannot run (exit 2), fails this script. CELL_LEFS names the kit's cell LEFs and SIMULATE the
# simulator's command line, as for check_xprop.sh.
set -u
cd "$(dirname "$0")/.." || exit 2
bad=tests/cases/bad
[ -n "${CELL_LEFS:-}" ] || { echo "bad cases: CELL_LEFS is not set"; exit 2; }

failed=0
expect_miss() {
    local name=$1
    local reason=$2
    shift 2
    "$@" > build/checks/bad_$name.log 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$reason" build/checks/bad_$name.log; then
        echo "seen to fail  $name: $(tail -1 build/checks/bad_$name.log)"
    else
        echo "NOT SEEN      $name ended with $status"
        sed 's/^/    /' build/checks/bad_$name.log | tail -5
        failed=$((failed + 1))
    fi
}

mkdir -p build/checks
expect_miss xprop       "hst_tready.* is x" scripts/check_xprop.sh --out build/checks/xcheck_bad --patch $bad/xprop_slice_without_reset.patch
expect_miss slvt        "33.33%" python3 scripts/check_slvt.py $bad/slvt_over.def $CELL_LEFS
expect_miss hold        "1 buffers" python3 scripts/check_hold_area.py $bad/hold_over.def $CELL_LEFS
expect_miss utilisation "6.00%" python3 scripts/check_utilisation.py $bad/utilisation_low.def $CELL_LEFS
expect_miss channels    "u_lane3 15.000 um" python3 scripts/check_channels.py $bad/channels_wide.def $bad/partition.lef
expect_miss scan        "chain 1 ends on second_1" python3 scripts/check_scan_chains.py --chains 2 $bad/scan_unbalanced.v
expect_miss scan_gate   "chain 0 breaks at net l0" python3 scripts/check_scan_chains.py --chains 1 $bad/scan_gate_ungated.v
[ -n "${SRAM_LEF:-}" ] || { echo "bad cases: SRAM_LEF is not set"; exit 2; }
expect_miss macro_pins  "(12.000, 11.200)-(12.000, 11.296) is on no SRAM" python3 scripts/check_sram_pins.py \
    M4.W.3 $bad/macro_pin_markers.txt $bad/macro_pin_top.def $bad/macro_pin_lane.def $SRAM_LEF

echo "bad cases: $failed not seen to fail"
[ $failed -eq 0 ]
