#!/usr/bin/env python3
"""Cells and area of each unit, from the synthesized and the routed netlist, as a reStructuredText table."""
import argparse
import fnmatch
import os
import re
import sys
import textwrap

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LEFS = [os.path.join(KIT_REF, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")] + \
       [os.path.join(KIT_REF, f"sg13g2_sram/lef/{macro}.lef") for macro in MACROS]
BEGIN = ".. size table begin"
END = ".. size table end"

# units in table order; a cell belongs to the deepest instance that a pattern names
UNITS = [
    ("accumulate slices (4)", "``u_accum_*``", ["u_accum_*"]),
    ("sample-seen bits", "``u_seen``", ["u_seen"]),
    ("input and ramp timer", "``u_input``", ["u_input"]),
    ("reference generator", "``u_refgen``", ["u_refgen"]),
    ("its sine tables (2)", "``u_refgen.u_sincos_*``", ["u_refgen.u_sincos_*"]),
    ("lane scheduler", "``u_sched``", ["u_sched"]),
    ("lane, Newton datapath and control", "``gen_lane[0].u_lane``", ["gen_lane[*].u_lane"]),
    ("lane, CORDIC", "``u_lane.u_cordic``", ["gen_lane[*].u_lane.u_cordic"]),
    ("lane, sine table", "``u_lane.u_sincos``", ["gen_lane[*].u_lane.u_sincos"]),
    ("unwrap", "``u_unwrap``", ["u_unwrap"]),
    ("frame output", "``u_frame``", ["u_frame"]),
    ("read-ahead queue", "in ``u_frame``", []),
    ("register file", "``u_regs``", ["u_regs"]),
    ("ring node", "``u_ring``", ["u_ring"]),
    ("SRAM wrappers (8)", "around ``u_macro``", ["sums_*", "cal_*", "unwrap_state", "frame_buffer"]),
    # the enable logic that synthesis places inside a gate's wrapper counts with the gate
    ("clock gates (75)", "``u_cg``, ``u_*gate``", ["*.u_cg", "*.*_gate", "*.*.*_gate", "*.*.*.*_gate"]),
    ("synchronizers (5)", "``u_rst_*``, ``u_*_sync``", ["u_rst_core", "u_rst_ring", "u_regs.u_req_sync",
                                                         "u_ring.u_ack_sync", "u_ring.u_core_sync"]),
    ("top level", "``frdemod``", [""]),
]
QUEUE = "read-ahead queue"
QUEUE_REGISTER = re.compile(r"^u_frame\.queue\[\d+\]")
QUEUE_SOURCE = re.compile(r"^u_frame\.(read_q|stage_gen)\[\d+\]")

# cells that only the layout adds, by instance name or master, in table order
ADDED = [
    ("hold repair at SRAM inputs", None),
    ("hold repair elsewhere", None),
    ("clock tree buffers", re.compile(r"^clkbuf_|_CLK_delay\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|split|wire|max_length)\d+$")),
    ("setup repair, remapped gates", re.compile(r"^remap\d+$")),
    ("tie cells", None),
    ("antenna diodes", None),
    ("spare cells with their ties", None),
]
# hold repair as the hold-buffer share check counts it
HOLD_NAME = "hold*"
HOLD_CELL = "sg13g2_dlygate4sd*"
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dl[hl]|s?lgcp|sighold)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    sys.exit(f"SIZE BY UNIT FAIL: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins = {}
            for pin, direction in re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.M | re.S):
                pins[pin] = pins[pin.split("[")[0]] = direction
            masters[name] = (float(size[1]) * float(size[2]), pins)
    return masters


def net_names(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:value.rindex("}")]
    names = []
    for token in re.findall(r"\\\S+|[^\s,]+", value):
        if not re.match(r"^\d+'[bhd]", token):
            names.append(token.lstrip("\\"))
    return names


def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in masters:
            fail(f"{path}: master {master} of {name} is in no LEF")
        pins = {}
        starts = [(match.group(1), match.end()) for match in CONNECTION.finditer(body)]
        for pin, start in starts:
            depth = 1
            position = start
            while depth:
                if position >= len(body):
                    fail(f"{path}: unbalanced connection of {name}.{pin}")
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[pin] = net_names(body[start:position - 1])
        cells[name.lstrip("\\").rstrip()] = (master, pins)
    declared = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s", text, re.M))
    if declared != len(cells):
        fail(f"{path}: {declared} instance lines, {len(cells)} instances read")
    return cells


def connectivity(cells, masters):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        directions = masters[master][1]
        for pin, nets in pins.items():
            for net in nets:
                if directions.get(pin) == "OUTPUT":
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append(name)
    return drivers, loads


def inputs_of(cell, cells, masters):
    master, pins = cells[cell]
    return [net for pin, nets in pins.items() if masters[master][1].get(pin) != "OUTPUT" for net in nets]


def outputs_of(cell, cells, masters):
    master, pins = cells[cell]
    return [net for pin, nets in pins.items() if masters[master][1].get(pin) == "OUTPUT" for net in nets]


def instance_pattern(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")


UNIT_PATTERNS = [(label, [instance_pattern(pattern) for pattern in patterns]) for label, _, patterns in UNITS]


def unit_of(name):
    parts = name.split(".")
    for depth in range(len(parts) - 1, -1, -1):
        path = ".".join(parts[:depth])
        for label, patterns in UNIT_PATTERNS:
            if any(pattern.match(path) for pattern in patterns):
                return label
    fail(f"{name} belongs to no unit")


def queue_cells(cells, masters):
    """registers of the queue, its read multiplexer up to the head entry and the cells that feed only these"""
    drivers, loads = connectivity(cells, masters)
    combinational = {name for name, (master, _) in cells.items()
                     if not SEQUENTIAL.match(master) and not master.startswith("RM_")}
    registers = sorted(name for name in cells if QUEUE_REGISTER.match(name))
    if not registers:
        fail("no queue registers (u_frame.queue) in the synthesized netlist")

    # column of each register, by the read register that feeds it
    columns = {}
    for register in registers:
        sources = set()
        stack = list(inputs_of(register, cells, masters))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            driver = drivers[net]
            if driver in combinational:
                stack.extend(inputs_of(driver, cells, masters))
            elif QUEUE_SOURCE.match(driver):
                sources.add(driver)
        if len(sources) != 1:
            fail(f"{register} is written from {len(sources)} read registers, not one")
        columns.setdefault(sources.pop(), []).append(register)
    bit = {register: 1 << index for index, register in enumerate(registers)}
    masks = [sum(bit[register] for register in members) for members in columns.values()]

    # queue entries behind every net of the registers' fan-out cone, in topological order
    cone = set()
    stack = [net for register in registers for net in outputs_of(register, cells, masters)]
    while stack:
        for load in loads.get(stack.pop(), []):
            if load in combinational and load not in cone:
                cone.add(load)
                stack.extend(outputs_of(load, cells, masters))
    waiting = {cell: sum(drivers.get(net) in cone for net in inputs_of(cell, cells, masters)) for cell in cone}
    ready = [cell for cell, count in waiting.items() if count == 0]
    cover = {net: bit[register] for register in registers for net in outputs_of(register, cells, masters)}
    settled = 0
    while ready:
        cell = ready.pop()
        settled += 1
        value = 0
        for net in inputs_of(cell, cells, masters):
            value |= cover.get(net, 0)
        for net in outputs_of(cell, cells, masters):
            cover[net] = value
            for load in loads.get(net, []):
                if load in waiting:
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
    if settled != len(cone):
        fail(f"the fan-out cone of the queue has a combinational loop ({len(cone) - settled} cells unsettled)")

    # head nets: the first nets that see a whole column
    heads = []
    headed = set()
    for net, value in cover.items():
        driver = drivers[net]
        if driver not in combinational:
            continue
        for index, mask in enumerate(masks):
            if value & mask == mask and not any(cover.get(source, 0) & mask == mask
                                                for source in inputs_of(driver, cells, masters)):
                heads.append(net)
                headed.add(index)
    if len(headed) != len(masks):
        fail(f"{len(masks) - len(headed)} of {len(masks)} queue columns have no head net")

    multiplexer = set()
    stack = list(heads)
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver in combinational and cover.get(net, 0) and driver not in multiplexer:
            multiplexer.add(driver)
            stack.extend(inputs_of(driver, cells, masters))

    queue = set(registers) | multiplexer
    changed = True
    while changed:
        changed = False
        for name in combinational - queue:
            if not name.startswith("u_frame."):
                continue
            fanout = [load for net in outputs_of(name, cells, masters) for load in loads.get(net, [])]
            if fanout and all(load in queue for load in fanout):
                queue.add(name)
                changed = True
    parts = {"registers": len(registers), "columns": len(masks), "heads": len(heads),
             "multiplexer": len(multiplexer), "feeding": len(queue) - len(registers) - len(multiplexer)}
    return queue, parts


def sram_hold_cells(cells, masters, is_hold):
    drivers, _ = connectivity(cells, masters)
    found = set()
    stack = [net for name, (master, _) in cells.items() if master.startswith("RM_")
             for net in inputs_of(name, cells, masters)]
    while stack:
        driver = drivers.get(stack.pop())
        if driver and driver not in found and is_hold(driver):
            found.add(driver)
            stack.extend(inputs_of(driver, cells, masters))
    return found


def measure(synth_path, routed_path, masters):
    synth = read_netlist(synth_path, masters)
    queue, parts = queue_cells(synth, masters)
    rows = {label: [0, 0.0, 0, 0.0] for label, _, _ in UNITS}
    rows.update({label: [0, 0.0, 0, 0.0] for label, _ in ADDED})
    macro_count = 0
    macro_area = 0.0
    unit = {}
    for name, (master, _) in synth.items():
        area = masters[master][0]
        if master.startswith("RM_"):
            macro_count += 1
            macro_area += area
            continue
        unit[name] = QUEUE if name in queue else unit_of(name)
        rows[unit[name]][0] += 1
        rows[unit[name]][1] += area

    routed = read_netlist(routed_path, masters)

    def is_hold(name):
        return name not in unit and (fnmatch.fnmatchcase(name, HOLD_NAME) or
                                     fnmatch.fnmatchcase(routed[name][0], HOLD_CELL))

    at_sram = sram_hold_cells(routed, masters, is_hold)
    scan_area = 0.0
    unknown = []
    for name, (master, _) in routed.items():
        area = masters[master][0]
        if master.startswith("RM_"):
            continue
        if name in unit:
            label = unit[name]
            if master.startswith("sg13g2_sdf"):
                scan_area += area - masters[synth[name][0]][0]
        elif name.startswith("spare_"):
            label = "spare cells with their ties"
        elif is_hold(name):
            label = "hold repair at SRAM inputs" if name in at_sram else "hold repair elsewhere"
        elif master in ("sg13g2_tiehi", "sg13g2_tielo"):
            label = "tie cells"
        elif master.startswith("sg13g2_antenna"):
            label = "antenna diodes"
        else:
            label = next((label for label, pattern in ADDED if pattern and pattern.search(name)), None)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        rows[label][2] += 1
        rows[label][3] += area
    if unknown:
        fail(f"{len(unknown)} cells of the routed netlist fit no row, such as {', '.join(unknown[:5])}")
    removed = [name for name in unit if name not in routed]
    removed_area = sum(masters[synth[name][0]][0] for name in removed)
    buffers = sum(bool(re.match(r"sg13g2_(buf|inv)_", synth[name][0])) for name in removed)
    notes = {"scan_area": scan_area, "removed": len(removed), "removed_area": removed_area,
             "removed_buffers": buffers, "queue": parts}
    return rows, (macro_count, macro_area), notes


def number(value, decimals=0):
    return f"{value:,.{decimals}f}" if value else "0"


def table(rows, macros, notes):
    header = ["unit", "instance", "cells", "um2", "placed cells", "placed um2"]
    lines = []
    for label, instance, _ in UNITS:
        count, area, placed, placed_area = rows[label]
        lines.append([label, instance, number(count), number(area), number(placed), number(placed_area)])
    for label, _ in ADDED:
        _, _, placed, placed_area = rows[label]
        lines.append([label, "", "", "", number(placed), number(placed_area)])
    totals = [sum(row[index] for row in rows.values()) for index in range(4)]
    lines.append(["standard cells", "", number(totals[0]), number(totals[1]), number(totals[2]),
                  number(totals[3])])
    count, area = macros
    lines.append(["SRAM macros (LEF size)", "``u_macro``", number(count), number(area), number(count),
                  number(area)])
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        if line[0] == "standard cells":
            text.append("  ".join("-" * width for width in widths))
        text.append("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                              for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    text.append(rule)
    queue = notes["queue"]
    paragraph = (f"The queue row holds {number(queue['registers'])} registers, {number(queue['multiplexer'])} "
                 f"cells of the read multiplexer and {number(queue['feeding'])} cells whose outputs go only "
                 f"into these. Scan flip-flops replace every register in place, which adds "
                 f"{number(notes['scan_area'])} um2 to the placed area of the units and no cell. The layout "
                 f"removes {number(notes['removed'])} synthesized cells ({number(notes['removed_area'])} um2), "
                 f"{number(notes['removed_buffers'])} of them buffers and inverters, and places its own repair "
                 "buffers.")
    text += ["", textwrap.fill(paragraph, width=100)]
    return totals, "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized", help="flat synthesized netlist")
    parser.add_argument("routed", help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="*", default=LEFS)
    parser.add_argument("--update", help="document whose size table is replaced")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    rows, macros, notes = measure(args.synthesized, args.routed, masters)
    totals, text = table(rows, macros, notes)
    print("queue: {registers} registers in {columns} columns, {heads} head nets, {multiplexer} read multiplexer "
          "cells, {feeding} cells that feed only the queue".format(**notes["queue"]), file=sys.stderr)
    print(f"synthesized {totals[0]} cells {totals[1]:.1f} um2, placed {totals[2]} cells {totals[3]:.1f} um2",
          file=sys.stderr)
    if not args.update:
        print(text)
        return
    document = open(args.update).read()
    pattern = re.compile(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}$", re.M | re.S)
    if len(pattern.findall(document)) != 1:
        fail(f"{args.update} needs exactly one block from '{BEGIN}' to '{END}'")
    block = f"{BEGIN}\n.. written by scripts/size_by_unit.py, do not edit by hand\n\n{text}\n\n{END}"
    with open(args.update, "w") as file:
        file.write(pattern.sub(lambda _: block, document))
    print(f"size table written in {args.update}", file=sys.stderr)


if __name__ == "__main__":
    main()
