#!/bin/sh
# scan shift of the stitched netlist in the simulator: every chain flushes a known pattern, once as built
# and once with the functional enable of every clock gate tied low
# usage: tools/scan_shift.sh [--self-test] [NETLIST]
# without NETLIST it takes the flow's final netlist, or writes one from its latest stitched database
set -u

cd "$(dirname "$0")/.."
out=${SCAN_OUT:-build/checks/scan}
flow=${FLOW_RESULTS:-build/flow}
pnr=${PNR_EXE:-laypnr}
simulator=${SIM:-poppy sim}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

# netlist
netlist=${1:-}
if [ -z "$netlist" ] && [ -f "$flow/final/frdemod.v" ]; then
    netlist=$flow/final/frdemod.v
elif [ -z "$netlist" ]; then
    database=$(ls -t "$flow"/[5-9]_*.odb 2>/dev/null | head -1)
    [ -n "$database" ] || fail "no stitched database in $flow"
    netlist=$out/frdemod_$(basename "$database" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_netlist.tcl"
    $pnr -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
        { tail -5 "$out/write_netlist.log"; fail "no netlist written from $database"; }
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
echo "netlist: $netlist"

simulate() {
    $simulator -nospecify --threads 4 "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "$models"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        "$models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        "$models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$1" tests/scan/scan_shift_tb.sv --top scan_shift_tb -f "$out/lengths.f" ${3:-} > "$2" 2>&1
}

# chain lengths from the SCD connections
start=$(date +%s)
python3 scripts/scan_chains.py "$netlist" --plusargs "$out/lengths.f" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "the chains do not trace from scan_out to scan_in"

if [ $self_test -eq 1 ]; then
    # one flop of chain 3 bypassed, simulated against the intact lengths
    python3 scripts/scan_chains.py "$netlist" --rewire 3 -o "$out/frdemod_bad.v" || fail "no bad netlist"
    if python3 scripts/scan_chains.py "$out/frdemod_bad.v" > "$out/chains_bad.log" 2>&1; then
        echo "SCAN SELF-TEST FAIL: the tracer passed the bad netlist"
        exit 1
    fi
    grep "no chain" "$out/chains_bad.log"
    if simulate "$out/frdemod_bad.v" "$out/self_test.log"; then
        echo "SCAN SELF-TEST FAIL: the bad netlist flushed"
        exit 1
    fi
    grep -E "^chain 3:|SCAN FAIL" "$out/self_test.log"
    grep -q "^chain 3: .* expected" "$out/self_test.log" || { echo "SCAN SELF-TEST FAIL: no verdict on chain 3"; exit 1; }
    echo "SCAN SELF-TEST PASS: the bypassed flop was caught"

    # one clock gate's test enable tied low: every chain through it, and only those, must fail to flush
    python3 scripts/scan_chains.py "$netlist" --hold-enables --cut-test-enable -o "$out/frdemod_cut.v" > "$out/cut.log" 2>&1 ||
        { cat "$out/cut.log"; fail "no netlist with a cut test enable"; }
    cat "$out/cut.log"
    gate=$(sed -n 's/^gate \(.*\): test enable tied low, chains .*/\1/p' "$out/cut.log")
    through=$(sed -n 's/^gate .*: test enable tied low, chains //p' "$out/cut.log")
    if python3 scripts/scan_chains.py "$out/frdemod_cut.v" > "$out/chains_cut.log" 2>&1; then
        echo "SCAN SELF-TEST FAIL: the tracer passed the cut test enable"
        exit 1
    fi
    grep -F "gate $gate: test enable from" "$out/chains_cut.log" ||
        { echo "SCAN SELF-TEST FAIL: the tracer did not name $gate"; exit 1; }
    if simulate "$out/frdemod_cut.v" "$out/self_test_cut.log" +enables_low; then
        echo "SCAN SELF-TEST FAIL: the chains flushed through a gate without its test enable"
        exit 1
    fi
    grep -E "^chain [0-9]+: .* expected|SCAN FAIL" "$out/self_test_cut.log"
    failed=$(sed -n 's/^chain \([0-9]*\): .* expected.*/\1/p' "$out/self_test_cut.log" | tr '\n' ' ' | sed 's/ $//')
    [ "$failed" = "$through" ] ||
        { echo "SCAN SELF-TEST FAIL: chains $through go through $gate, chains ${failed:-none} failed"; exit 1; }
    echo "SCAN SELF-TEST PASS: the cut test enable of $gate stopped chains $through"
    echo "scan self-test: $(( $(date +%s) - start )) s"
    exit 0
fi

simulate "$netlist" "$out/shift.log"
status=$?
grep -E "^chain |SCAN (PASS|FAIL)" "$out/shift.log"
if [ $status -ne 0 ] || ! grep -q "SCAN PASS" "$out/shift.log"; then
    fail "see $out/shift.log"
fi

# again with every clock gate's GATE tied low, so that only scan_en opens the gates
python3 scripts/scan_chains.py "$netlist" --hold-enables -o "$out/frdemod_enables_low.v" > "$out/enables_low.log" 2>&1 ||
    { cat "$out/enables_low.log"; fail "no netlist with the gate enables low"; }
cat "$out/enables_low.log"
simulate "$out/frdemod_enables_low.v" "$out/shift_enables_low.log" +enables_low
status=$?
grep -E "^chain |^clock gates|SCAN (PASS|FAIL)" "$out/shift_enables_low.log"
if [ $status -ne 0 ] || ! grep -q "SCAN PASS" "$out/shift_enables_low.log"; then
    fail "the chains do not flush with the gate enables low, see $out/shift_enables_low.log"
fi
echo "scan shift: $(( $(date +%s) - start )) s"
