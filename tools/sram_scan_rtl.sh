#!/bin/sh
# SRAM enables of the RTL in the simulator while scan_en is raised in the middle of the workload
# usage: tools/sram_scan_rtl.sh [DESIGN_JSON]          (default: the B1 copy, eco/frdemod_b1.json)
#        tools/sram_scan_rtl.sh --test [DESIGN_JSON]   (default: the frozen RTL, design.json)
# --test passes only if every enable pin is caught high with scan_en high and nothing else fails
set -u

cd "$(dirname "$0")/.."
out=${SRAM_SCAN_OUT:-build/checks/sram_rtl}
simulator=${SIM:-poppy sim}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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

python3 - "$design" > "$out/$name.f" <<PYTHON || fail "the design files of $design are not all there"
import json, os, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))
print("-DFUNCTIONAL")
print("\n".join(files))
for macro in ("2P_256x32", "1P_256x64", "1P_256x48", "1P_256x32"):
    print("$models/RM_IHPSG13_%s_c2_bm_bist.v" % macro)
print("$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
print("$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
print("$cells/sg13g2_udp.v")
print("$cells/sg13g2_stdcell.v")
PYTHON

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
