#!/bin/sh
# SRAM enables of the RTL in the simulator while scan_en is raised in the middle of the workload
# usage: tools/sram_scan_rtl.sh [DESIGN_JSON]          (default: the B1 copy, eco/frdemod_b1.json)
#        tools/sram_scan_rtl.sh --test [DESIGN_JSON]   (default: the frozen RTL, design.json)
# --test passes only if every enable pin is caught high with scan_en high and nothing else fails
set -u

cd "$(dirname "$0")/.."
out=${SRAM_SCAN_OUT:-build/checks/sram_rtl}
simulator=${SIM:-poppy sim}
mkdir -p "$out"

fail() {
    echo "SRAM FAIL: $1"
    exit 1
}

test=0
design=eco/frdemod_b1.json
if [ "${1:-}" = "--test" ]; then
    test=1
    design=design.json
    shift
fi
design=${1:-$design}
name=$(basename "$design" .json)
start=$(date +%s)

python3 tools/sim_files.py --design "$design" --bench --check > "$out/$name.f" ||
    fail "the design files of $design are not all there"

$simulator --threads 4 -f "$out/$name.f" tests/scan/sram_scan_tb.sv --top frdemod_tb --seed 1 \
    +test=workload +period_ns=6.944 > "$out/$name.log" 2>&1
status=$?
grep -E "^sram enable|^SRAM (PASS|FAIL)" "$out/$name.log"
pins=$(grep -c "^sram enable " "$out/$name.log")
[ "$pins" -eq 12 ] || fail "$pins of 12 enable pins reported, see $out/$name.log"

if [ $test -eq 0 ]; then
    [ $status -eq 0 ] && grep -q "^SRAM PASS" "$out/$name.log" ||
        fail "the enables of $design are not held low with scan_en high, see $out/$name.log"
    echo "sram scan, RTL: $(( $(date +%s) - start )) s"
    exit 0
fi

if [ $status -eq 0 ]; then
    echo "SRAM TEST FAIL: $design passed"
    exit 1
fi
high=$(grep -c "^SRAM FAIL [^:]*: not low at" "$out/$name.log")
other=$(grep "^SRAM FAIL [^:]*: " "$out/$name.log" | grep -vc "^SRAM FAIL [^:]*: not low at")
[ "$high" -eq "$pins" ] && [ "$other" -eq 0 ] ||
    { echo "SRAM TEST FAIL: $high of $pins pins caught high, $other other failures"; exit 1; }
echo "SRAM TEST PASS: every one of the $pins enable pins of $design was caught high with scan_en high"
echo "sram scan test, RTL: $(( $(date +%s) - start )) s"
