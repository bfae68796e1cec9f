#!/bin/sh
# scan shift of the stitched netlist in the simulator: every chain flushes a known pattern, once as built
# and once with the functional enable of every clock gate tied low
# usage: tools/scan_shift.sh [--self-test] [NETLIST]
#        tools/scan_shift.sh --sram-held [--self-test] NETLIST
#        tools/scan_shift.sh --sram-open NETLIST
# without NETLIST it takes the flow's final netlist, or writes one from its latest stitched database
# --sram-held: every SRAM enable pin stays low through a random flush and follows its enable at each capture
# --sram-open: the same run must fail on every pin in shift and on nothing else, as on a netlist before B1
set -u

cd "$(dirname "$0")/.."
out=${SCAN_OUT:-build/checks/scan}
flow=${FLOW_RESULTS:-build/flow}
pnr=${PNR_EXE:-laypnr}
simulator=${SIM:-poppy sim}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

self_test=0
sram=
while [ $# -gt 0 ]; do
    case $1 in
        --self-test) self_test=1 ;;
        --sram-held) sram=held ;;
        --sram-open) sram=open ;;
        -*) fail "unknown option $1" ;;
        *) break ;;
    esac
    shift
done
[ -z "$sram" ] || [ $# -eq 1 ] || fail "--sram-$sram needs a netlist"
[ "$sram" != open ] || [ $self_test -eq 0 ] || fail "--sram-open has no self-test"
captures=16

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

# usage: simulate NETLIST LOG [ARGUMENTS...]
simulate() {
    design=$1
    log=$2
    shift 2
    $simulator -nospecify --threads 4 "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "$models"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        "$models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        "$models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$design" tests/scan/scan_shift_tb.sv --top scan_shift_tb -f "$out/lengths.f" "$@" > "$log" 2>&1
}

# usage: simulate_sram NETLIST LOG, with the watchers written from the intact netlist
simulate_sram() {
    simulate "$1" "$2" +random_pattern +captures=$captures "$out/sram_enables.sv"
    status=$?
    grep -E "^chain [0-9]+: |^sram enable|^SCAN (PASS|FAIL)|^SRAM (PASS|FAIL)" "$2"
    return $status
}

# usage: expect_sram_failure NETLIST LOG PIN REASON: the chains flush and only PIN fails, for REASON
expect_sram_failure() {
    if simulate_sram "$1" "$2" > /dev/null; then
        echo "SCAN SELF-TEST FAIL: $1 passed the SRAM enable check"
        exit 1
    fi
    grep "^SRAM FAIL [^:]*: " "$2"
    grep -q "^SCAN PASS" "$2" || { echo "SCAN SELF-TEST FAIL: the chains of $1 did not flush"; exit 1; }
    [ "$(grep -c "^SRAM FAIL [^:]*: " "$2")" -eq 1 ] && grep -q "^SRAM FAIL $3: .*$4" "$2" ||
        { echo "SCAN SELF-TEST FAIL: $3 alone should have failed: $4"; exit 1; }
}

# chain lengths from the SCD connections
start=$(date +%s)
python3 scripts/scan_chains.py "$netlist" --plusargs "$out/lengths.f" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "the chains do not trace from scan_out to scan_in"

if [ -n "$sram" ]; then
    python3 scripts/scan_chains.py "$netlist" --sram-enables --bench "$out/sram_enables.sv" > "$out/sram_enables.log" 2>&1
    status=$?
    cat "$out/sram_enables.log"
    [ $status -eq 0 ] || fail "no SRAM enable pins read from $netlist"
    pins=$(sed -n 's/^sram enable pins: \([0-9]*\),.*/\1/p' "$out/sram_enables.log")
fi

if [ "$sram" = held ] && [ $self_test -eq 1 ]; then
    # the first pin tied low at its macro must fail its captures, and the last gated pin wired to its enable
    # ahead of the gate must fail in shift
    python3 scripts/scan_chains.py "$netlist" --sram-enables --tie-low -o "$out/frdemod_sram_low.v" > "$out/sram_low.log" 2>&1 ||
        { cat "$out/sram_low.log"; fail "no netlist with an SRAM enable tied low"; }
    pin=$(sed -n 's/^sram enable \(.*\): tied low in .*/\1/p' "$out/sram_low.log")
    echo "self-test: $pin tied low"
    expect_sram_failure "$out/frdemod_sram_low.v" "$out/self_test_sram_low.log" "$pin" "captures do not follow the enable"
    echo "SCAN SELF-TEST PASS: $pin tied low failed its captures"

    python3 scripts/scan_chains.py "$netlist" --sram-enables --ungate -o "$out/frdemod_sram_ungated.v" > "$out/sram_ungated.log" 2>&1 ||
        { cat "$out/sram_ungated.log"; fail "no netlist with an SRAM enable taken ahead of its gate"; }
    pin=$(sed -n 's/^sram enable \(.*\): taken from .*/\1/p' "$out/sram_ungated.log")
    echo "self-test: $pin taken ahead of its gate"
    expect_sram_failure "$out/frdemod_sram_ungated.v" "$out/self_test_sram_ungated.log" "$pin" "not low in"
    echo "SCAN SELF-TEST PASS: $pin without its gate was caught high in shift"
    echo "scan SRAM self-test: $(( $(date +%s) - start )) s"
    exit 0
fi

if [ "$sram" = held ]; then
    simulate_sram "$netlist" "$out/sram.log"
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$out/sram.log" || ! grep -q "^SRAM PASS" "$out/sram.log"; then
        fail "the SRAM enables are not held low in shift or do not follow at capture, see $out/sram.log"
    fi
    echo "scan SRAM enables: $(( $(date +%s) - start )) s"
    exit 0
fi

if [ "$sram" = open ]; then
    # every pin must fail in shift, while the chains flush and every capture follows its enable
    if simulate_sram "$netlist" "$out/sram_open.log" > "$out/sram_open_summary.log"; then
        cat "$out/sram_open_summary.log"
        echo "SRAM OPEN FAIL: $netlist passed the SRAM enable check"
        exit 1
    fi
    cat "$out/sram_open_summary.log"
    high=$(grep -c "^SRAM FAIL [^:]*: not low in" "$out/sram_open.log")
    other=$(grep "^SRAM FAIL" "$out/sram_open.log" | grep -v "^SRAM FAIL [^:]*: not low in")
    grep -q "^SCAN PASS" "$out/sram_open.log" || { echo "SRAM OPEN FAIL: the chains did not flush"; exit 1; }
    [ -z "$other" ] || { echo "SRAM OPEN FAIL: failed for another reason too"; exit 1; }
    [ "$high" -eq "$pins" ] || { echo "SRAM OPEN FAIL: $high of $pins enable pins were caught high in shift"; exit 1; }
    echo "SRAM OPEN PASS: every one of the $pins enable pins was caught high in shift, and nothing else failed"
    echo "scan SRAM enables, open: $(( $(date +%s) - start )) s"
    exit 0
fi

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
