#!/bin/sh
# switching activity of the routed netlist in shift, for the power tool
# usage: tools/shift_activity.sh NETLIST OUT [SEED]
set -u

cd "$(dirname "$0")/.."
netlist=${1:?usage: tools/shift_activity.sh NETLIST OUT [SEED]}
out=${2:?usage: tools/shift_activity.sh NETLIST OUT [SEED]}
seed=${3:-1}
simulator=${SIM:-poppy sim}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "SHIFT ACTIVITY FAIL: $1"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out/shift.vcd" "$out/accesses.txt"
start=$(date +%s)

python3 scripts/scan_chains.py "$netlist" --plusargs "$out/lengths.f" > "$out/chains.log" 2>&1 ||
    { cat "$out/chains.log"; fail "the chains do not trace from scan_out to scan_in"; }

# the SRAM arrays start at zero, so that reads of words not yet written carry data and not X
$simulator -nospecify --x-initial 0 --threads 4 "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$models"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$netlist" tests/scan/scan_shift_tb.sv --top scan_shift_tb -f "$out/lengths.f" \
    +random_pattern +seed="$seed" +activity="$out/shift.vcd" > "$out/shift.log" 2>&1
status=$?
grep -E "^activity:|SCAN (PASS|FAIL)" "$out/shift.log"
[ $status -eq 0 ] && grep -q "SCAN PASS" "$out/shift.log" || fail "the random pattern did not flush, see $out/shift.log"
[ -s "$out/shift.vcd" ] || fail "no activity written"

# instance, port, accesses and cycles of each SRAM port
sed -n 's/^sram port scan_shift_tb\.dut\.\(.*\)\.port_\([ab]\): \([0-9]*\) accesses in \([0-9]*\) cycles$/\1 \U\2\E \3 \4/p' \
    "$out/shift.log" > "$out/accesses.txt"
[ -s "$out/accesses.txt" ] || fail "no SRAM port accesses counted"
awk '{ accesses += $3; cycles = $4 } END { printf "SRAM ports: %d, accesses per cycle %.2f over %d cycles\n", NR, accesses / cycles, cycles }' \
    "$out/accesses.txt"
echo "shift activity: $(( $(date +%s) - start )) s, $(du -m "$out/shift.vcd" | cut -f1) MB"
