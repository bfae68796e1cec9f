#!/usr/bin/env python3
"""Register loads over a workload dump, and the unit tables of the workload power estimate."""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"REGISTER LOADS FAIL: {message}")
    sys.exit(1)


SCALAR = frozenset(b"01xzXZ")
VECTOR = frozenset(b"bB")


def plain(name):
    return name.replace("\\", "").strip()


def register_group(name, unit):
    """The RTL register of a flop: its name inside the unit, without bit and entry indices."""
    rest = name[len(unit) + 1:] if name.startswith(unit + ".") else name
    rest = rest.split("$")[0]
    rest = re.sub(r"_reg\b.*", "", rest)
    return re.sub(r"\[\d+\]", "", rest) or rest


def read_registers(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no registers in {path}")
    return rows


def read_dump(path, scope, wanted):
    """Changes of the wanted nets: per net the count and the clk_core cycles in which it changed."""
    ids = {}
    vectors = {}
    clock_id = None
    depth = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$scope"):
                depth.append(line.split()[2])
            elif line.startswith("$upscope"):
                depth.pop()
            elif line.startswith("$var") and ".".join(depth) == scope:
                words = line.split()
                width, code, name = int(words[2]), words[3], plain(words[4])
                if name == "clk_core" and width == 1:
                    clock_id = code
                if width == 1:
                    if name in wanted:
                        ids.setdefault(code, []).append(name)
                else:
                    low = int(re.match(r"\[(\d+):(\d+)\]", words[5]).group(2)) if len(words) > 6 else 0
                    bits = [f"{name}[{low + width - 1 - k}]" for k in range(width)]
                    if any(bit in wanted for bit in bits):
                        vectors.setdefault(code, []).append(bits)
            elif line.startswith("$enddefinitions"):
                break
        if clock_id is None:
            fail(f"no clk_core under {scope} in {path}")
        missing = wanted - {name for names in ids.values() for name in names} - \
            {bit for groups in vectors.values() for bits in groups for bit in bits}
        if missing:
            fail(f"{len(missing)} register outputs not in the dump, for example {sorted(missing)[0]}")

        ids = {code.encode(): names for code, names in ids.items()}
        vectors = {code.encode(): groups for code, groups in vectors.items()}
        clock_code = clock_id.encode()
        value = {}
        changes = defaultdict(int)
        cycles_of = defaultdict(set)
        pending = []
        cycle = -1
        clock = None
        first_time = None
        time = 0
        in_dumpvars = False

        def settle():
            for name, new in pending:
                old = value.get(name)
                value[name] = new
                if old is not None and old != new and cycle >= 0:
                    changes[name] += 1
                    cycles_of[name].add(cycle)
            pending.clear()

        # most lines change nets that are no register output, so they are dropped on the first look
        for raw in handle:
            head = raw[0]
            if head in SCALAR:
                code = raw[1:-1]
                if code == clock_code:
                    if clock == 48 and head == 49:
                        cycle += 1
                    clock = head
                names = ids.get(code)
                if names is None:
                    continue
                bit = chr(head).lower()
                for name in names:
                    if in_dumpvars:
                        value[name] = bit
                    else:
                        pending.append((name, bit))
            elif head == 35:
                settle()
                time = int(raw[1:])
                if first_time is None:
                    first_time = time
            elif head == 36:
                word = raw.split()[0]
                if word in (b"$dumpvars", b"$dumpall"):
                    in_dumpvars = True
                elif word == b"$end":
                    in_dumpvars = False
            elif head in VECTOR:
                text, code = raw[1:].split()
                if code not in vectors:
                    continue
                text = text.decode().lower()
                for bits in vectors[code]:
                    text_bits = text.rjust(len(bits), "0" if text[0] in "01" else text[0])
                    for name, bit in zip(bits, text_bits):
                        if name in wanted:
                            if in_dumpvars:
                                value[name] = bit
                            else:
                                pending.append((name, bit))
        settle()
    if cycle < 0:
        fail(f"no clk_core edge in {path}")
    return changes, cycles_of, cycle + 1, first_time, time


def loads(arguments):
    registers = read_registers(f"{arguments.out}/registers.tsv")
    wanted = {plain(row["net"]) for row in registers if row["net"] != "-"}
    changes, cycles_of, cycles, start, end = read_dump(arguments.vcd, arguments.scope, wanted)
    print(f"dump {arguments.vcd}: {cycles} clk_core cycles from {start} ps to {end} ps")

    groups = defaultdict(list)
    for row in registers:
        unit = row["unit"]
        groups[(unit, "")].append(row)
        groups[(unit, register_group(row["register"], unit))].append(row)
    with open(f"{arguments.out}/loads.tsv", "w") as handle:
        handle.write("unit\tgroup\tregisters\tgated\tload_cycles\tcycles\tchanges\tpower_w\n")
        for (unit, group), rows in sorted(groups.items()):
            seen = set()
            total = 0
            for row in rows:
                net = plain(row["net"])
                seen |= cycles_of.get(net, set())
                total += changes.get(net, 0)
            gated = sum(1 for row in rows if row["clock"].startswith("gate "))
            power = sum(float(row["power_w"]) for row in rows)
            handle.write(f"{unit}\t{group or '-'}\t{len(rows)}\t{gated}\t{len(seen)}\t{cycles}\t{total}\t{power}\n")
    print(f"{len(registers)} registers in {len(groups)} groups, {arguments.out}/loads.tsv")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(title, heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def report(arguments):
    main, whole = arguments.windows[0], arguments.windows[-1]
    units = {row["unit"]: row for row in read_table(f"{arguments.report}/{main}/units.tsv")}
    whole_units = {row["unit"]: row for row in read_table(f"{arguments.report}/{whole}/units.tsv")}
    loads_by = {(row["unit"], row["group"]): row for row in read_table(f"{arguments.report}/{main}/loads.tsv")}

    def mw(value):
        return f"{1e3 * float(value):.3f}"

    rows = []
    for unit, row in units.items():
        load = loads_by.get((unit, "-"))
        flops = int(row["registers"])
        gated = int(load["gated"]) if load else 0
        share = f"{100.0 * int(load['load_cycles']) / int(load['cycles']):.1f}" if load else "-"
        rate = f"{100.0 * int(load['changes']) / (flops * int(load['cycles'])):.2f}" if load and flops else "-"
        cells = float(row["registers_w"]) + float(row["clock_w"]) + float(row["combinational_w"])
        whole_row = whole_units.get(unit)
        whole_cells = sum(float(whole_row[key]) for key in ("registers_w", "clock_w", "combinational_w")) if whole_row else 0.0
        rows.append((unit, flops, gated, share, rate, mw(row["registers_w"]), mw(row["clock_w"]), mw(row["tree_w"]),
                     mw(row["combinational_w"]), mw(cells), mw(whole_cells)))
    rows.sort(key=lambda row: -float(row[9]))
    table(f"unit table, run {arguments.run}: loads and mW in the {main} window, last column the {whole} window",
          ("unit", "flops", "gated", "% cycles", "% per flop", "registers", "clock cells", "tree fed", "logic",
           "cells", f"cells, {whole}"), rows)

    rows = []
    for (unit, group), load in sorted(loads_by.items()):
        if group == "-":
            continue
        flops = int(load["registers"])
        rows.append((unit, group, flops, load["gated"], f"{100.0 * int(load['load_cycles']) / int(load['cycles']):.1f}",
                     f"{100.0 * int(load['changes']) / (flops * int(load['cycles'])):.2f}", mw(load["power_w"])))
    table(f"register table, run {arguments.run}, {main} window", ("unit", "register", "flops", "gated", "% cycles",
          "% per flop", "mW"), rows)
    if arguments.signoff:
        compare(arguments, arguments.signoff_window or whole)


def compare(arguments, window):
    """A window's power beside sign-off's own figure for each instance, summed by group and unit.

    Internal power is shown apart, because the power tool that sign-off runs adds each clock pin's
    default Liberty table to the table whose condition holds, where this estimate takes one of them.
    """
    ours = read_table(f"{arguments.report}/{window}/instances.tsv")
    theirs = {plain(row["instance"]): row for row in read_table(arguments.signoff)}
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_group = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    missing = 0
    for row in ours:
        name = plain(row["instance"])
        if name not in theirs:
            missing += 1
            continue
        signoff = theirs.pop(name)
        figures = (float(row["power_w"]), float(signoff["total_w"]), float(row["internal_w"]), float(signoff["internal_w"]))
        for key, sums in ((row["unit"], by_unit), (row["group"], by_group)):
            for index, value in enumerate(figures):
                sums[key][index] += value
    left = sum(float(row["total_w"]) for row in theirs.values())

    def line(key, values):
        ours_w, signoff_w, ours_internal, signoff_internal = (f"{1e3 * value:.3f}" for value in values)
        return (key, ours_w, signoff_w, f"{1e3 * (values[0] - values[1]):+.3f}", ours_internal, signoff_internal)

    rows = [line(key, values) for key, values in sorted(by_group.items(), key=lambda item: -item[1][1])]
    rows += [line(key, values) for key, values in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    table(f"{window} window against sign-off's power by instance ({missing} of our instances not in sign-off's list, "
          f"{1e3 * left:.3f} mW of sign-off's on instances not in ours)",
          ("group or unit", "mW, this estimate", "mW, sign-off", "difference", "internal, this estimate",
           "internal, sign-off"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd")
    parser.add_argument("--scope", default="frdemod_tb.dut")
    parser.add_argument("--out")
    parser.add_argument("--report")
    parser.add_argument("--windows", nargs="+")
    parser.add_argument("--run", default="")
    parser.add_argument("--signoff", help="sign-off's power by instance")
    parser.add_argument("--signoff-window", help="the window that sign-off's power covers; default: the last")
    arguments = parser.parse_args()
    if arguments.vcd and arguments.out:
        loads(arguments)
    elif arguments.report and arguments.windows:
        report(arguments)
    else:
        parser.error("give --vcd and --out, or --report and --windows")


if __name__ == "__main__":
    main()
