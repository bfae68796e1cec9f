#!/bin/sh
# switching activity of the routed netlist over the bench's workload, for the power tool
set -u

cd "$(dirname "$0")/.."
usage="usage: tools/workload_activity.sh NETLIST OUT samples|run [CORE_PERIOD_NS [CASE]]"
netlist=${1:?$usage}
out=${2:?$usage}
window=${3:?$usage}
period=${4:-6.944}
case=${5:-workload}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "WORKLOAD ACTIVITY FAIL: $1" && exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out/$window.vcd" "$out/${window}_accesses.txt"
start=$(date +%s)

models=""
for model in 2P_256x32_c2_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_256x64_c2_bm_bist 1P_256x48_c2_bm_bist \
        1P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist; do
    models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_$model.v"
done
# registers and SRAM arrays start at zero, as in the shift activity, so that reads of unwritten words carry no X
${SIM:-poppy sim} -nospecify --x-initial 0 --threads 4 "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $models \
    "$netlist" tb/frdemod_tb.sv tests/power/power_window.sv --top frdemod_tb --top power_window --seed 1 \
    +test=$case +period_ns=$period +activity="$out/$window.vcd" +window="$window" > "$out/$window.log" 2>&1
status=$?
grep -E "^activity:|^BENCH|^POWER WINDOW|^error" "$out/$window.log"
[ $status -eq 0 ] || fail "the simulator ended with exit $status, see $out/$window.log"
grep -q "POWER WINDOW FAIL" "$out/$window.log" && fail "the dump window was not set"
case $window in
    run) grep -q "^BENCH PASS" "$out/$window.log" || fail "the workload did not pass on the netlist" ;;
    *) grep -q "^POWER WINDOW DONE" "$out/$window.log" || fail "the window did not close" ;;
esac
[ -s "$out/$window.vcd" ] || fail "no activity written"

sed -n 's/^sram port frdemod_tb\.dut\.\(.*\)\.port_\([ab]\): \([0-9]*\) reads \([0-9]*\) writes \([0-9]*\) write-through in \([0-9]*\) cycles$/\1 \U\2\E \3 \4 \5 \6/p' \
    "$out/$window.log" > "$out/${window}_accesses.txt"
[ "$(wc -l < "$out/${window}_accesses.txt")" -eq 12 ] || fail "not 12 SRAM ports counted in $out/$window.log"
echo "workload activity ($window): $(( $(date +%s) - start )) s, $(du -m "$out/$window.vcd" | cut -f1) MB"
