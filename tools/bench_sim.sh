#!/bin/sh
# every bench run of design.json in the four-state simulator; fails unless each ends with BENCH PASS
set -u

cd "$(dirname "$0")/.."
out=${BENCH_SIM_OUT:-build/bench_sim}
mkdir -p "$out"
models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

python3 - > "$out/files.f" <<PYTHON
import json
design = json.load(open("design.json"))
print("-DFUNCTIONAL")
for path in design["files"] + design["bench"]["files"]:
    print(path)
for macro in ("2P_256x32", "1P_256x64", "1P_256x48", "1P_256x32"):
    print("$models/RM_IHPSG13_%s_c2_bm_bist.v" % macro)
print("$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
print("$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
print("$cells/sg13g2_udp.v")
print("$cells/sg13g2_stdcell.v")
PYTHON
runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

failed=0
for run in $runs; do
    poppy sim -f "$out/files.f" --top frdemod_tb --seed 1 "+test=$run" +period_ns=6.944 >"$out/$run.log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -n 1)
    echo "$run: ${verdict:-no verdict} (exit $status)"
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=1
    fi
done
exit $failed
