#!/bin/sh
# four-state reset check in the simulator: no control output is unknown after reset
# usage: tools/reset_xcheck.sh [design files...]   (default: the RTL)
# with --self-test it runs the deliberately faulty stand-in and must see the check fail
set -u

cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

if [ "${1:-}" = "--self-test" ]; then
    if poppy sim tests/xcheck/frdemod_reset_tb.sv tests/cases/xcheck_bad/frdemod.sv \
        --top frdemod_reset_tb --seed 1 >"$out/self_test.log" 2>&1; then
        echo "XCHECK SELF-TEST FAIL: the faulty stand-in passed"
        exit 1
    fi
    grep -q "XCHECK FAIL" "$out/self_test.log" || { echo "XCHECK SELF-TEST FAIL: no verdict"; exit 1; }
    echo "XCHECK SELF-TEST PASS: the faulty stand-in was caught"
    exit 0
fi

if [ $# -eq 0 ]; then
    set -- rtl/frd_pkg.sv $(ls rtl/*.sv | grep -v frd_pkg.sv)
fi
poppy sim -DFUNCTIONAL "$@" \
    "$models"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cells tests/xcheck/frdemod_reset_tb.sv --top frdemod_reset_tb --seed 1 >"$out/xcheck.log" 2>&1
status=$?
tail -n 3 "$out/xcheck.log"
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
    echo "XCHECK FAIL (see $out/xcheck.log)"
    exit 1
fi
