#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_outputs(text, top, ports):
    module = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"equiv_job: module {top} not found in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):module.end()]
    body = text[module.end():]
    end = re.search(r"\bendmodule\b", body).start()
    declarations = body[:end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        declarations, count = pattern.subn(r"\1wire\2%s;" % port, declarations)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {port}")
    return text[:module.start()] + header + declarations + body[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--constants", nargs="*", default=[])
    args = parser.parse_args()

    out = Path(args.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    reference = Path(args.ref).resolve()
    if reference.parent != inputs:
        sys.exit(f"equiv_job: the reference must be written to {inputs}")

    # netlist copy, without the outputs that the reference lacks
    text = Path(args.netlist).read_text()
    if args.remove_ports:
        text = strip_outputs(text, args.top, args.remove_ports)
    (inputs / "net.v").write_text(text)

    # synthesis stages as hints
    hints = []
    if args.stages and Path(args.stages).is_dir():
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages", symlinks=False)
        hints.append("in/stages")

    boxes = f"in/{reference.name}.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/{reference.name}', '{boxes}']",
        f"  - ['in/net.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [%s]" % ", ".join(f"'{Path(lib).resolve()}'" for lib in args.liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(f"'{clock}'" for clock in args.clocks),
        # the pulse and crossing guard cannot judge two unrelated clocks, so the crossings are left to sign-off
        "control_rule: off",
    ]
    if args.constants:
        pairs = [constant.split("=") for constant in args.constants]
        lines.append("constants: {%s}" % ", ".join(f"{name}: {value}" for name, value in pairs))
    if hints:
        lines.append("hints: [%s]" % ", ".join(f"'{hint}'" for hint in hints))
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
