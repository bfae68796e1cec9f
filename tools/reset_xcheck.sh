#!/bin/sh
# four-state reset check in the simulator: no control output is unknown after reset, and a reset while
# every clock gate is closed leaves each gated register with a reset at its reset value
# usage: tools/reset_xcheck.sh [NETLIST | design files...]   (default: the RTL)
#        tools/reset_xcheck.sh --self-test [NETLIST]
# the self-test runs the deliberately faulty stand-in, and with NETLIST a copy with one gated register's
# reset tied off and a copy with one gate held open, and must see the check fail on each
set -u

cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# usage: simulate LOG DESIGN_FILES...
simulate() {
    log=$1
    shift
    poppy sim -DFUNCTIONAL "$@" \
        "$models"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        "$models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        "$models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $cells tests/xcheck/frdemod_reset_tb.sv --top frdemod_reset_tb --seed 1 >"$log" 2>&1
}

# registers with a reset behind the gates of a netlist, and the bench's checks of them
gated_resets() {
    python3 scripts/scan_chains.py "$1" --gated-resets --bench "$out/gated_registers.sv" > "$out/gated_resets.log" 2>&1 ||
        { cat "$out/gated_resets.log" >&2; echo "XCHECK FAIL: no gated registers read from $1" >&2; return 1; }
    sed -n 's/^gated registers with a reset: //p' "$out/gated_resets.log"
}

# usage: expect_failure NAME LOG MESSAGE DESIGN_FILES...
expect_failure() {
    name=$1
    log=$2
    message=$3
    shift 3
    if simulate "$log" "$@"; then
        echo "XCHECK SELF-TEST FAIL: the $name passed"
        exit 1
    fi
    grep -E "^idle|XCHECK FAIL" "$log" | grep -v "^idle .* reset: 0 gated edges"
    grep -q "$message" "$log" || { echo "XCHECK SELF-TEST FAIL: no verdict on the $name"; exit 1; }
    echo "XCHECK SELF-TEST PASS: the $name was caught"
}

if [ "${1:-}" = "--self-test" ]; then
    if poppy sim tests/xcheck/frdemod_reset_tb.sv tests/cases/xcheck_bad/frdemod.sv \
        --top frdemod_reset_tb --seed 1 >"$out/self_test.log" 2>&1; then
        echo "XCHECK SELF-TEST FAIL: the faulty stand-in passed"
        exit 1
    fi
    grep -q "XCHECK FAIL" "$out/self_test.log" || { echo "XCHECK SELF-TEST FAIL: no verdict"; exit 1; }
    echo "XCHECK SELF-TEST PASS: the faulty stand-in was caught"
    [ $# -ge 2 ] || exit 0

    # against the intact netlist's count of gated registers with a reset
    netlist=$2
    expected=$(gated_resets "$netlist") || exit 1
    python3 scripts/scan_chains.py "$netlist" --gated-resets --cut-reset -o "$out/frdemod_cut_reset.v" | tail -1
    expect_failure "gated register without its reset" "$out/self_test_cut_reset.log" \
        "gated registers reset with their clock stopped, $expected expected" \
        "$out/frdemod_cut_reset.v" "$out/gated_registers.sv"
    python3 scripts/scan_chains.py "$netlist" --gated-resets --open-gate -o "$out/frdemod_open_gate.v" | tail -1
    expect_failure "gate held open" "$out/self_test_open_gate.log" \
        "a clock gate was still enabled" "$out/frdemod_open_gate.v" "$out/gated_registers.sv"
    exit 0
fi

if [ $# -eq 0 ]; then
    set -- rtl/frd_pkg.sv $(ls rtl/*.sv | grep -v frd_pkg.sv)
elif [ $# -eq 1 ]; then
    gated_resets "$1" > /dev/null || exit 1
    set -- "$1" "$out/gated_registers.sv"
fi
simulate "$out/xcheck.log" "$@"
status=$?
grep -E "^idle" "$out/xcheck.log"
tail -n 3 "$out/xcheck.log" | grep -v "^idle"
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
    echo "XCHECK FAIL (see $out/xcheck.log)"
    exit 1
fi
