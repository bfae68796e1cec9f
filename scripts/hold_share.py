#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair added, and the placed cell count, from a DEF."""
import argparse
import fnmatch
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)


def read_lef(path):
    masters = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        masters[name] = (float(size[1]) * float(size[2]), kind[1].split() if kind else [])
    return masters


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"HOLD SHARE FAIL: no COMPONENTS section in {path}")
    components = COMPONENT.findall(section[2])
    if len(components) != int(section[1]):
        sys.exit(f"HOLD SHARE FAIL: {path} declares {section[1]} components, {len(components)} read")
    return components


def measure(components, masters, name_patterns, cell_patterns):
    totals = {"cells": 0, "placed": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "macros": 0}
    unknown = set()
    for name, master, rest in components:
        if master not in masters:
            if master.startswith("RM_IHPSG13_"):
                totals["macros"] += 1
            else:
                unknown.add(master)
            continue
        area, kind = masters[master]
        if kind[:1] == ["BLOCK"]:
            totals["macros"] += 1
            continue
        if "SPACER" in kind or "WELLTAP" in kind:
            continue
        totals["cells"] += 1
        totals["placed"] += bool(re.search(r"\+\s*(PLACED|FIXED)", rest))
        totals["area"] += area
        name = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in name_patterns) or \
                any(fnmatch.fnmatchcase(master, pattern) for pattern in cell_patterns):
            totals["hold_cells"] += 1
            totals["hold_area"] += area
    if unknown:
        sys.exit(f"HOLD SHARE FAIL: masters not in the LEF: {' '.join(sorted(unknown))}")
    if totals["cells"] == 0:
        sys.exit("HOLD SHARE FAIL: no standard cells read")
    return totals


def report(path, totals, limit, planned):
    share = 100.0 * totals["hold_area"] / totals["area"]
    print(f"{path}")
    print(f"  standard cells        {totals['cells']:>10}   area {totals['area']:>12.1f} um2")
    print(f"  hold repair cells     {totals['hold_cells']:>10}   area {totals['hold_area']:>12.1f} um2")
    print(f"  hold share            {share:>10.2f} %  (limit {limit} %)")
    print(f"  placed cells          {totals['placed']:>10}   planned {planned}, "
          f"{100.0 * totals['placed'] / planned:.0f} % of plan")
    print(f"  macros                {totals['macros']:>10}")
    if totals["placed"] != totals["cells"]:
        print(f"  note: {totals['cells'] - totals['placed']} cells are not placed")
    return share < limit


def self_test(path, masters, args):
    """a copy of the DEF with enough extra delay cells to cross the limit must fail"""
    components = read_components(path)
    totals = measure(components, masters, args.names, args.cells)
    delay = "sg13g2_dlygate4sd3_1"
    need = (args.limit / 100.0 * totals["area"] - totals["hold_area"]) / (1 - args.limit / 100.0)
    extra = max(1, int(need / masters[delay][0]) + 50)
    text = open(path).read()
    head, tail = re.split(r"^END COMPONENTS", text, maxsplit=1, flags=re.M)
    head = re.sub(r"^COMPONENTS\s+(\d+)", lambda m: f"COMPONENTS {int(m[1]) + extra}", head, count=1, flags=re.M)
    added = "".join(f"    - hold_extra_{index} {delay} + PLACED ( 0 0 ) N ;\n" for index in range(extra))
    bad = os.path.join(args.work, "hold_share_bad.def")
    with open(bad, "w") as file:
        file.write(head + added + "END COMPONENTS" + tail)
    print(f"self-test: {extra} delay cells added in {bad}")
    if report(bad, measure(read_components(bad), masters, args.names, args.cells), args.limit, args.planned):
        sys.exit("HOLD SHARE SELF-TEST FAIL: the padded DEF passed")
    truncated = os.path.join(args.work, "hold_share_truncated.def")
    with open(truncated, "w") as file:
        file.write(text[:text.index("END COMPONENTS") // 2])
    status = os.system(f"{sys.executable} {os.path.abspath(__file__)} {truncated} --lef {args.lef} >/dev/null 2>&1")
    if status == 0:
        sys.exit("HOLD SHARE SELF-TEST FAIL: a truncated DEF passed")
    print("HOLD SHARE SELF-TEST PASS: the padded and the truncated DEF both failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--names", nargs="*", default=["hold*"], help="instance names of hold repair")
    parser.add_argument("--cells", nargs="*", default=["sg13g2_dlygate4sd*"], help="cells only hold repair uses")
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the standard-cell area")
    parser.add_argument("--planned", type=int, default=31000)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/hold")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    if args.self_test:
        os.makedirs(args.work, exist_ok=True)
        self_test(args.def_file, masters, args)
        return
    if not report(args.def_file, measure(read_components(args.def_file), masters, args.names, args.cells),
                  args.limit, args.planned):
        sys.exit("HOLD SHARE FAIL")
    print("HOLD SHARE PASS")


if __name__ == "__main__":
    main()
