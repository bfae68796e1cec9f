#!/usr/bin/env python3
"""Self-test of the finder of SRAM enable gates in scripts/scan_chains.py: a small netlist with one macro per case,
whose gates compute enable & ~scan_en in the ways synthesis may map it, or something close to it that must not pass."""
import argparse
import contextlib
import os
import re
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
from scan_chains import DEPTH, E, KIT_LIBERTY, ONES, Netlist, report_sram_enables  # noqa: E402

# scan_en buffered (se) and inverted (se_n), the enable e, its inverse e_b from an inverter, e_n an input that
# carries the inverse alone, f another enable, and ties
COMMON = """  sg13g2_buf_2 se_buffer (.A(scan_en), .X(se));
  sg13g2_inv_2 se_inverter (.A(se), .Y(se_n));
  sg13g2_inv_1 e_inverter (.A(e), .Y(e_b));
  sg13g2_tiehi tie_hi (.L_HI(one));
  sg13g2_tielo tie_lo (.L_LO(zero));
"""

# case: (expected gate or None, expected enable, cells with the macro's enable pin on net {case})
CASES = {
    "held_and2": ("g_held_and2", "e", "sg13g2_and2_1 g_{case} (.A(e), .B(se_n), .X({case}));"),
    "held_nand2_inverter": ("g_held_nand2_inverter", "e",
                            "sg13g2_nand2_1 g_{case} (.A(se_n), .B(e), .Y(n_{case}));\n"
                            "  sg13g2_inv_1 i_{case} (.A(n_{case}), .Y({case}));"),
    "held_nor2b": ("g_held_nor2b", "e", "sg13g2_nor2b_1 g_{case} (.A(se), .B_N(e), .Y({case}));"),
    # the gate reads the enable inverted: the ungated pin must take e ahead of the inverter, not e_b
    "held_nor2b_inverted": ("g_held_nor2b_inverted", "e", "sg13g2_nor2b_1 g_{case} (.A(e_b), .B_N(se_n), .Y({case}));"),
    "held_a21oi": ("g_held_a21oi", "e", "sg13g2_a21oi_1 g_{case} (.A1(e_b), .A2(e_b), .B1(se), .Y({case}));"),
    "held_mux2": ("g_held_mux2", "e", "sg13g2_mux2_1 g_{case} (.A0(e), .A1(zero), .S(se), .X({case}));"),
    # only ~e_n exists as the enable: the ungated pin takes it through a new inverter
    "held_nor2_inverse_only": ("g_held_nor2_inverse_only", "~e_n", "sg13g2_nor2_1 g_{case} (.A(se), .B(e_n), .Y({case}));"),
    # two levels, the enable read inverted through a nand2 with a tie
    "held_two_levels": ("g_held_two_levels", "e", "sg13g2_nand2_1 t_{case} (.A(e), .B(one), .Y(t_{case}));\n"
                        "  sg13g2_nor2_1 g_{case} (.A(t_{case}), .B(se), .Y({case}));"),
    # three levels: the middle nets each depend on e, but only together do they compute e & ~scan_en
    "held_three_levels": ("g_held_three_levels", "e",
                          "sg13g2_and2_1 a_{case} (.A(e), .B(e), .X(a_{case}));\n"
                          "  sg13g2_nor2_1 b_{case} (.A(e), .B(e), .Y(b_{case}));\n"
                          "  sg13g2_or2_1 x_{case} (.A(a_{case}), .B(se), .X(x_{case}));\n"
                          "  sg13g2_nor2_1 y_{case} (.A(b_{case}), .B(se), .Y(y_{case}));\n"
                          "  sg13g2_and2_1 g_{case} (.A(x_{case}), .B(y_{case}), .X({case}));"),
    "open_or": (None, "", "sg13g2_or2_1 g_{case} (.A(e), .B(se_n), .X({case}));"),
    "open_and_scan_en": (None, "", "sg13g2_and2_1 g_{case} (.A(e), .B(se), .X({case}));"),
    "open_nor2b_swapped": (None, "", "sg13g2_nor2b_1 g_{case} (.A(e), .B_N(se), .Y({case}));"),
    "open_nand2": (None, "", "sg13g2_nand2_1 g_{case} (.A(e), .B(se_n), .Y({case}));"),
    "open_xor2": (None, "", "sg13g2_xor2_1 g_{case} (.A(e), .B(se), .X({case}));"),
    "open_two_enables": (None, "", "sg13g2_and3_1 g_{case} (.A(e), .B(f), .C(se_n), .X({case}));"),
    "open_a21oi": (None, "", "sg13g2_a21oi_1 g_{case} (.A1(e_b), .A2(f), .B1(se), .Y({case}));"),
    "open_scan_mode": (None, "", "sg13g2_inv_1 m_{case} (.A(scan_mode), .Y(m_{case}));\n"
                       "  sg13g2_and2_1 g_{case} (.A(e), .B(m_{case}), .X({case}));"),
    "open_tied_low": (None, "", "sg13g2_and2_1 g_{case} (.A(zero), .B(se_n), .X({case}));"),
    "open_no_enable": (None, "", "sg13g2_and2_1 g_{case} (.A(one), .B(se_n), .X({case}));"),
    "open_port": (None, "", "sg13g2_buf_1 g_{case} (.A(e), .X({case}));"),
    # ~scan_en made four levels away, beyond the cone
    "open_too_deep": (None, "", "sg13g2_nor2_1 k2_{case} (.A(se), .B(zero), .Y(k2_{case}));\n"
                      "  sg13g2_and2_1 k1_{case} (.A(k2_{case}), .B(k2_{case}), .X(k1_{case}));\n"
                      "  sg13g2_and2_1 k_{case} (.A(k1_{case}), .B(k1_{case}), .X(k_{case}));\n"
                      "  sg13g2_and2_1 g_{case} (.A(e), .B(k_{case}), .X({case}));"),
}
LINE = re.compile(r"^sram enable (\w+)\.u_macro A_MEN: enable (\S+) from .*, "
                  r"(?:held low in shift by \w+ (\w+)|not gated by scan_en)$", re.M)


def netlist_text(cases):
    lines = ["module frdemod (clk, scan_en, scan_mode, e, e_n, f);",
             "  input clk, scan_en, scan_mode, e, e_n, f;",
             "  wire se, se_n, e_b, one, zero;"]
    lines += [f"  wire {case};" for case in cases]
    lines.append(COMMON.rstrip())
    for case in cases:
        lines += ["  " + CASES[case][2].format(case=case),
                  f"  RM_IHPSG13_1P_256x32_c2_bm_bist \\{case}.u_macro  (.A_CLK(clk), .A_MEN({case}));"]
    return "\n".join(lines + ["endmodule", ""])


def pin_follows(path, case, enable, liberty):
    """whether the pin of a case's macro computes its enable alone in the copy at path"""
    with open(path) as file:
        netlist = Netlist(file.read(), liberty)
    net = netlist.input_of(f"{case}.u_macro", "A_MEN")
    root, _, inverted = netlist.trace(enable.lstrip("~"))
    want = E ^ ONES if inverted ^ enable.startswith("~") else E
    return netlist.held_by_scan_en(net)[1] is None and netlist.cone(net, root, DEPTH) == want


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--out", required=True, help="folder for the netlists and logs")
    parser.add_argument("--liberty", default=KIT_LIBERTY)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    problems = []

    # every case in one netlist, through the command line as tools/scan_shift.sh runs it
    path = os.path.join(args.out, "men_cases.v")
    with open(path, "w") as file:
        file.write(netlist_text(sorted(CASES)))
    bench = os.path.join(args.out, "men_cases_bench.sv")
    run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "scan_chains.py"), path, "--sram-enables",
                          "--liberty", args.liberty, "--bench", bench], capture_output=True, text=True)
    with open(os.path.join(args.out, "men_cases.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    found = {case: (gate or None, enable) for case, enable, gate in LINE.findall(run.stdout)}
    if run.returncode or set(found) != set(CASES):
        sys.exit(f"MEN FUNCTION TEST FAIL: scan_chains.py --sram-enables read {len(found)} of {len(CASES)} cases, "
                 f"exit {run.returncode}, see {args.out}/men_cases.log")
    for case, (gate, enable, _) in sorted(CASES.items()):
        got_gate, got_enable = found[case]
        verdict = f"held by {got_gate} with enable {got_enable}" if got_gate else "not gated"
        if got_gate != gate or gate and got_enable != enable:
            problems.append(f"{case}: {verdict}, expected {f'held by {gate} with enable {enable}' if gate else 'not gated'}")
        print(f"case {case}: {verdict}")
    with open(bench) as file:
        if "  .enable(~scan_shift_tb.dut.e_n));" not in file.read():
            problems.append("the bench does not watch held_nor2_inverse_only against ~e_n")

    # each held case alone, ungated: its pin must then compute the enable itself, in its polarity
    for case in sorted(case for case in CASES if CASES[case][0]):
        alone, ungated = (os.path.join(args.out, f"{case}{suffix}.v") for suffix in ("", "_ungated"))
        with open(alone, "w") as file:
            file.write(netlist_text([case]))
        with open(alone) as file, open(os.path.join(args.out, f"{case}_ungated.log"), "w") as log:
            with contextlib.redirect_stdout(log):
                report_sram_enables(Netlist(file.read(), args.liberty), None, False, True, ungated)
        if not pin_follows(ungated, case, CASES[case][1], args.liberty):
            problems.append(f"{case}: the ungated pin does not compute {CASES[case][1]}")
    print(f"ungated: {sum(bool(gate) for gate, *_ in CASES.values())} held cases, each pin then computes its enable")

    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"MEN FUNCTION TEST FAIL: {len(problems)} problems in {len(CASES)} cases")
    print(f"MEN FUNCTION TEST PASS: {sum(bool(gate) for gate, *_ in CASES.values())} gates of enable & ~scan_en found, "
          f"{sum(not gate for gate, *_ in CASES.values())} other functions refused")


if __name__ == "__main__":
    main()
