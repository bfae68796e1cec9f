#!/bin/sh
# bench runs in the four-state simulator; fails unless each ends with BENCH PASS. By default every
# run of design.json at the core period of 6.944 ns on the RTL of design.json. BENCH_SIM_RUNS and
# BENCH_SIM_PERIODS take other runs and core periods (every run at every period), BENCH_SIM_RTL a
# folder that stands in for rtl/, and each run's placement of the held-request reset probe is shown.
set -u

cd "$(dirname "$0")/.."
out=${BENCH_SIM_OUT:-build/bench_sim}
rtl=${BENCH_SIM_RTL:-rtl}
periods=${BENCH_SIM_PERIODS:-6.944}
mkdir -p "$out"
rm -f "$out"/*.log

[ -d "$rtl" ] || { echo "bench_sim: no RTL folder $rtl"; exit 1; }
python3 tools/sim_files.py --rtl "$rtl" --bench > "$out/files.f"
runs=${BENCH_SIM_RUNS:-$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}

failed=0
count=0
for period in $periods; do
    for run in $runs; do
        if [ "$periods" = "6.944" ]; then log="$out/$run.log"; else log="$out/${run}_$period.log"; fi
        poppy sim -f "$out/files.f" --top frdemod_tb --seed 1 "+test=$run" "+period_ns=$period" >"$log" 2>&1
        status=$?
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
        if [ "$periods" = "6.944" ]; then echo "$run: ${verdict:-no verdict} (exit $status)"
        else echo "$run at $period ns: ${verdict:-no verdict} (exit $status)"; fi
        grep -E "^(reset probe '[^']*held[^']*': core period|error: reset probe)" "$log" | sed 's/^/    /'
        count=$((count + 1))
        if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
            failed=$((failed + 1))
        fi
    done
done
echo "bench_sim: $count runs, $((count - failed)) passed, $failed failed"
[ $count -gt 0 ] && [ $failed -eq 0 ]
