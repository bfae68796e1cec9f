#!/usr/bin/env python3
"""Spare cells of a routed layout, judged from its DEF and the netlist written beside it."""
import argparse
import collections
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import SCAN_FLOP, Netlist  # noqa: E402

KINDS = {
    "inverter": "sg13g2_inv_2",
    "buffer": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "aoi21": "sg13g2_a21oi_1",
    "mux2": "sg13g2_mux2_1",
    "flop": "sg13g2_dfrbp_1",
}
TIES = {"hi": ("sg13g2_tiehi", "L_HI"), "lo": ("sg13g2_tielo", "L_LO")}
CLOCK_PORTS = ("clk_core", "clk_ring")
CLOCK_TREE = re.compile(r"clkbuf_")
SCAN_PINS = ("SCD", "SCE")
SCAN_PORT = re.compile(r"scan_")

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
SPARE_NAME = re.compile(r"^(.*?[/.])?spare_(.+)_(" + "|".join(KINDS) + r")_(\d+)$")
# the spare stage numbers its ties, because a cluster needs several low ties for their fanout limit
TIE_NAME = re.compile(r"^(.*?[/.])?spare_(.+)_tie_(hi|lo)(?:_\d+)?$")
SPARE_LIKE = re.compile(r"(^|[/.])spare_")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;(]*)(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?[^;]*;", re.M)
NET = re.compile(r"^\s*-\s+(\S+)([^;+]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SHOWN = 12

Master = collections.namedtuple("Master", "width height kind pins")
Component = collections.namedtuple("Component", "raw master x y orient")


class Broken(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path):
    masters = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s(.*?)^END\s+\1\s", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s(.*?)^\s*END\s+\1\s", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin_body)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            if use and use[1] in ("POWER", "GROUND"):
                continue
            if not direction:
                raise Broken(f"{path}: pin {pin} of {name} has no direction")
            pins[pin] = direction[1]
        masters[name] = Master(float(size[1]), float(size[2]), kind[1].split() if kind else [], pins)
    if not masters:
        raise Broken(f"no MACRO read from {path}")
    return masters


def section(text, keyword, path):
    begin = text.find(f"\n{keyword} ")
    found = re.compile(rf"{keyword}\s+(\d+)\s*;").match(text, begin + 1) if begin >= 0 else None
    end = text.find(f"\nEND {keyword}", found.end()) if found else -1
    if end < 0:
        raise Broken(f"no {keyword} section in {path}")
    return int(found[1]), text[found.end():end + 1], found.end()


class Layout:
    def __init__(self, path, with_nets=True):
        self.path = path
        text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise Broken(f"no UNITS in {path}")
        self.dbu = int(units[1])

        # components
        count, body, _ = section(text, "COMPONENTS", path)
        self.components = {}
        self.unplaced = []
        for raw, master, rest, x, y, orient in COMPONENT.findall(body):
            name = plain(raw)
            if x and rest.split()[-1] in ("PLACED", "FIXED", "COVER"):
                self.components[name] = Component(raw, master, int(x), int(y), orient)
            else:
                self.components[name] = Component(raw, master, None, None, None)
                self.unplaced.append(name)
        if len(self.components) != count:
            raise Broken(f"{path} declares {count} components, {len(self.components)} read")
        if not with_nets:
            return

        # ports
        _, body, _ = section(text, "PINS", path)
        self.ports = {}
        for port, rest in re.findall(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", rest)
            self.ports[plain(port)] = direction[1] if direction else None

        # nets
        count, body, self.nets_start = section(text, "NETS", path)
        self.nets, self.pins, self.net_raw = {}, collections.defaultdict(dict), {}
        for raw, rest in NET.findall(body):
            net = plain(raw)
            connections = [(plain(instance), pin) for instance, pin in CONNECTION.findall(rest)]
            if CONNECTION.sub("", rest).strip():
                raise Broken(f"{path}: net {raw} has a connection that was not read: {rest.strip()[:80]}")
            self.nets[net] = connections
            self.net_raw[net] = raw
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins[instance][pin] = net
        if len(self.nets) != count:
            raise Broken(f"{path} declares {count} nets, {len(self.nets)} read")
        strangers = set(self.pins) - set(self.components)
        if strangers:
            raise Broken(f"{path}: nets name {len(strangers)} instances that are no component, "
                         f"such as {sorted(strangers)[0]}")
        self.text = text

    def direction(self, instance, pin, lef):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        master = lef.get(self.components[instance].master)
        return master.pins.get(pin, "INOUT") if master else "INOUT"

    def drivers(self, net, lef):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin, lef) != "INPUT"]

    def centre(self, name, lef):
        component = self.components[name]
        master = lef[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x / self.dbu + width / 2, component.y / self.dbu + height / 2


class Report:
    def __init__(self, echo=True):
        self.echo = echo
        self.failed = collections.Counter()
        self.lines = []

    def line(self, ok, topic, message):
        text = f"{'PASS' if ok else 'FAIL'}  {topic:<12} {message}"
        self.lines.append(text)
        if self.echo:
            print(text, flush=True)

    def passed(self, topic, message):
        self.line(True, topic, message)

    def fail(self, topic, message):
        self.failed[topic] += 1
        if self.failed[topic] <= SHOWN:
            self.line(False, topic, message)

    def close(self):
        for topic, count in self.failed.items():
            if count > SHOWN:
                self.line(False, topic, f"{count - SHOWN} more like the above")


def classify(layout, report):
    spares, ties = {}, {}
    for name, component in layout.components.items():
        if "spare_" not in name:
            continue
        tie = TIE_NAME.match(name)
        spare = SPARE_NAME.match(name)
        if tie:
            ties[name] = ((tie[1] or "") + tie[2], tie[3])
        elif spare:
            spares[name] = ((spare[1] or "") + spare[2], spare[3], int(spare[4]))
        elif SPARE_LIKE.search(name):
            report.fail("names", f"{name} ({component.master}) starts with spare_ but has no known kind")
    return spares, ties


def judge_cells(layout, lef, spares, ties, report):
    for name, (cluster, kind, _) in sorted(spares.items()):
        master = layout.components[name].master
        if master != KINDS[kind]:
            report.fail("masters", f"{name} is {master}, a {kind} must be {KINDS[kind]}")
        if SCAN_FLOP.match(master):
            report.fail("scan", f"{name} is a scan flop ({master})")
    for name, (cluster, side) in sorted(ties.items()):
        if layout.components[name].master != TIES[side][0]:
            report.fail("masters", f"{name} is {layout.components[name].master}, not {TIES[side][0]}")
    if not report.failed["masters"]:
        report.passed("masters", "every spare and spare tie has the master of its kind")

    numbers = collections.defaultdict(list)
    for cluster, kind, number in spares.values():
        numbers[cluster, kind].append(number)
    for (cluster, kind), found in sorted(numbers.items()):
        if sorted(found) != list(range(len(found))):
            report.fail("names", f"cluster {cluster} numbers its {kind} spares {sorted(found)}, not from 0 on")
    if not report.failed["names"]:
        report.passed("names", f"{len(numbers)} cluster and kind groups numbered from 0")

    unplaced = sorted(set(layout.unplaced) & (set(spares) | set(ties)))
    for name in unplaced:
        report.fail("placement", f"{name} is not placed")
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in lef and not component.master.startswith("RM_IHPSG13_")})
    if unknown:
        report.fail("read", f"masters not in the LEF: {' '.join(unknown)}")


def figures(layout, lef, spares, ties, report):
    by_kind = collections.defaultdict(list)
    for name, (_, kind, _) in spares.items():
        by_kind[kind].append(name)
    total_cells, total_area = 0, 0.0
    for component in layout.components.values():
        master = lef.get(component.master)
        if master and "SPACER" not in master.kind and master.kind[:1] != ["BLOCK"]:
            total_cells += 1
            total_area += master.width * master.height

    def area(names):
        return sum(lef[layout.components[name].master].width * lef[layout.components[name].master].height
                   for name in names if layout.components[name].master in lef)

    for kind in KINDS:
        if by_kind[kind]:
            report.passed("kinds", f"{kind:<9} {len(by_kind[kind]):>5} cells {area(by_kind[kind]):>10.1f} um2")
        else:
            report.fail("kinds", f"no spare {kind} ({KINDS[kind]})")
    spare_area = area(spares)
    tie_area = area(ties)
    clusters = {cluster for cluster, _, _ in spares.values()}
    report.passed("spares", f"{len(spares)} spares in {len(clusters)} clusters, {spare_area:.1f} um2, "
                            f"{100 * spare_area / total_area:.2f} % of the standard-cell area")
    report.passed("spares", f"{len(ties)} spare tie cells apart, {tie_area:.1f} um2, "
                            f"{100 * tie_area / total_area:.2f} %")
    report.passed("area", f"standard cells {total_cells}, {total_area:.1f} um2, counted without fill, decap "
                          f"and macros (spares, ties, clock tree and antenna diodes included)")
    return by_kind


def spread(layout, lef, spares, ties, by_kind, report):
    logic = [name for name, component in layout.components.items()
             if name not in spares and name not in ties and component.x is not None
             and component.master in lef and lef[component.master].kind == ["CORE"]]
    centres = np.array([layout.centre(name, lef) for name in logic])
    report.passed("spread", f"{len(logic)} logic cells (placed, of CLASS CORE, neither spare nor spare tie)")
    for kind in KINDS:
        placed = [name for name in by_kind[kind] if layout.components[name].x is not None]
        if not placed or not logic:
            continue
        points = np.array([layout.centre(name, lef) for name in placed])
        nearest = np.empty(len(centres))
        for start in range(0, len(centres), 2048):
            block = centres[start:start + 2048]
            distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
            nearest[start:start + 2048] = distance.min(axis=1)
        worst = int(nearest.argmax())
        x, y = centres[worst]
        report.passed("spread", f"{kind:<9} farthest {nearest[worst]:7.1f} um at {logic[worst]} "
                                f"({x:.1f}, {y:.1f}), median {np.median(nearest):6.1f} um")


def clock_of(layout, lef, net):
    """the clock port a spare flop's clock net comes from, and the cells on the way"""
    path = []
    for _ in range(64):
        drivers = layout.drivers(net, lef)
        if len(drivers) != 1:
            return None, f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin in CLOCK_PORTS:
                return pin, path
            return None, f"{net} comes from the port {pin}"
        if not path and not CLOCK_TREE.match(instance):
            return None, f"{net} is driven by {instance} {pin}, no clock-tree cell"
        path.append(instance)
        inputs = [name for name, direction in lef[layout.components[instance].master].pins.items()
                  if direction == "INPUT"]
        source = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        net = layout.pins[instance].get(source)
        if net is None:
            return None, f"{instance} has no clock input on a net"
    return None, f"no clock port within 64 cells of {net}"


def scan_nets_of(layout):
    return {net for net, connections in layout.nets.items()
            if any((instance == "PIN" and SCAN_PORT.match(pin)) or
                   (instance != "PIN" and pin in SCAN_PINS and SCAN_FLOP.match(layout.components[instance].master))
                   for instance, pin in connections)}


def judge_used(layout, lef, spares, ties, used, report):
    """Spares that a metal change put to work drive a load from inputs off the spare ties."""
    tie_nets = {layout.pins.get(name, {}).get(TIES[side][1]) for name, (_, side) in ties.items()}
    for name in sorted(used):
        if name not in spares:
            report.fail("used", f"{name} is listed as used but is no spare of the layout")
            continue
        master = lef.get(layout.components[name].master)
        connected = layout.pins.get(name, {})
        for pin, direction in sorted(master.pins.items()):
            net = connected.get(pin)
            if net is None:
                report.fail("used", f"{name} {pin} is on no net")
            elif direction == "OUTPUT" and len(layout.nets.get(net, [])) < 2:
                report.fail("used", f"{name} {pin} drives nothing")
            elif direction == "INPUT" and net in tie_nets:
                report.fail("used", f"{name} {pin} is still on the spare tie net {net}")
    if not report.failed["used"]:
        report.passed("used", f"{len(used)} spares in use, each driving a load from live inputs")


def judge_connections(layout, lef, spares, ties, report):
    tie_outputs = {(name, TIES[side][1]) for name, (_, side) in ties.items()}
    scan_nets = scan_nets_of(layout)
    clocks = collections.Counter()
    for name in sorted(spares):
        kind = spares[name][1]
        master = lef.get(layout.components[name].master)
        if not master:
            continue
        connected = layout.pins.get(name, {})
        for pin in sorted(set(connected) - set(master.pins)):
            report.fail("read", f"{name} pin {pin} is on {connected[pin]} but {master} has no such pin")
        for pin, direction in sorted(master.pins.items()):
            net = connected.get(pin)
            if net in scan_nets:
                report.fail("scan", f"{name} {pin} is on the scan net {net}")
            if direction == "OUTPUT":
                others = [f"{instance} {other}" for instance, other in layout.nets.get(net, [])
                          if (instance, other) != (name, pin)]
                if others:
                    report.fail("outputs", f"{name} {pin} is loaded: {net} goes to {', '.join(others[:4])}")
            elif net is None:
                report.fail("ties", f"{name} {pin} is on no net")
            elif kind == "flop" and pin == "CLK":
                port, path = clock_of(layout, lef, net)
                if port is None:
                    report.fail("clock", f"{name} CLK on {net}: {path}")
                else:
                    gates = [cell for cell in path if not CLOCK_TREE.match(cell)]
                    clocks[port + (f" gated by {', '.join(gates)}" if gates else "")] += 1
            elif not set(layout.nets[net]) & tie_outputs:
                drivers = ", ".join(f"{instance} {other}" for instance, other in layout.drivers(net, lef))
                report.fail("ties", f"{name} {pin} is on {net}, driven by {drivers or 'nothing'}, no spare tie")
    if not report.failed["outputs"]:
        report.passed("outputs", "every spare output is on no net or a net of its own")
    if clocks:
        report.passed("clock", "spare flops on " + ", ".join(f"{clock} ({count})" for clock, count in clocks.items()))

    # tie nets
    loads = 0
    for name, (_, side) in sorted(ties.items()):
        net = layout.pins.get(name, {}).get(TIES[side][1])
        for instance, pin in layout.nets.get(net, []):
            if (instance, pin) == (name, TIES[side][1]):
                continue
            spare = spares.get(instance)
            if spare and pin != "CLK" and layout.direction(instance, pin, lef) == "INPUT":
                loads += 1
            else:
                report.fail("tie nets", f"{name} ({net}) feeds {instance} {pin}, no spare input")
    if not report.failed["ties"]:
        report.passed("ties", "every spare input but the flop clock is on a spare tie net")
    if not report.failed["tie nets"]:
        report.passed("tie nets", f"{len(ties)} spare ties feed {loads} spare inputs and nothing else")
    if not report.failed["scan"]:
        report.passed("scan", f"no spare is a scan flop or on one of {len(scan_nets)} scan nets")


def judge_netlist(layout, netlist, spares, ties, report):
    listed = {name for name in netlist.cells if SPARE_NAME.match(name) or TIE_NAME.match(name)}
    for name in sorted(listed - set(spares) - set(ties)):
        report.fail("netlist", f"{name} is in the netlist but not in the DEF")
    for name in sorted(set(spares) | set(ties)):
        if name not in netlist.cells:
            report.fail("netlist", f"{name} is in the DEF but not in the netlist")
            continue
        if netlist.cells[name] != layout.components[name].master:
            report.fail("netlist", f"{name} is {netlist.cells[name]} in the netlist, "
                                   f"{layout.components[name].master} in the DEF")
        block = netlist.text[slice(*netlist.span[name])]
        written = len(re.findall(r"\.\w+\s*\(", block)) - len(re.findall(r"\.\w+\s*\(\s*\)", block))
        if written != len(netlist.pins[name]):
            report.fail("netlist", f"{name}: {written} connections written, {len(netlist.pins[name])} read")
        in_def = layout.pins.get(name, {})
        in_netlist = netlist.pins[name]
        for pin in sorted(set(in_def) | set(in_netlist)):
            ours, theirs = in_def.get(pin), in_netlist.get(pin)
            if ours != theirs and (ours is None or theirs is None or netlist.resolve(ours) != netlist.resolve(theirs)):
                report.fail("netlist", f"{name} {pin} is on {ours or 'no net'} in the DEF, "
                                       f"{theirs or 'no net'} in the netlist")
    if not report.failed["netlist"]:
        report.passed("netlist", f"the netlist has the same {len(spares) + len(ties)} spare and spare tie cells "
                                 f"on the same nets")


def judge_reference(layout, reference, report):
    def kept(components):
        return {name: component[1:] for name, component in components.items()
                if SPARE_NAME.match(name) or TIE_NAME.match(name)}

    ours, theirs = kept(layout.components), kept(reference.components)
    for name in sorted(set(theirs) - set(ours)):
        report.fail("reference", f"{name} of {reference.path} was removed")
    for name in sorted(set(ours) - set(theirs)):
        report.fail("reference", f"{name} was added, it is not in {reference.path}")
    for name in sorted(set(ours) & set(theirs)):
        if ours[name] != theirs[name]:
            master, x, y, orient = theirs[name]
            now = ours[name]
            report.fail("reference", f"{name} is {now[0]} at ({now[1]}, {now[2]}) {now[3]}, "
                                     f"was {master} at ({x}, {y}) {orient}")
    if not report.failed["reference"] and theirs:
        report.passed("reference", f"{len(theirs)} spare and spare tie cells as in {reference.path}")
    elif not theirs:
        report.fail("reference", f"no spare cells in the reference {reference.path}")


def read(def_path, netlist_path):
    layout = Layout(def_path)
    with open(netlist_path) as file:
        netlist = Netlist(file.read())
    if not netlist.cells:
        raise Broken(f"no instances read from {netlist_path}")
    return layout, netlist


def judge(def_path, netlist_path, lef, reference, echo=True, design=None, used=()):
    report = Report(echo)
    try:
        layout, netlist = design or read(def_path, netlist_path)
    except (Broken, OSError) as error:
        report.fail("read", str(error))
        report.close()
        return report
    report.passed("read", f"{len(layout.components)} components, {len(layout.nets)} nets, "
                          f"{len(netlist.cells)} netlist instances")

    spares, ties = classify(layout, report)
    if not spares:
        report.fail("spares", f"no spare cells in {def_path}")
        report.close()
        return report
    judge_cells(layout, lef, spares, ties, report)
    by_kind = figures(layout, lef, spares, ties, report)
    spread(layout, lef, spares, ties, by_kind, report)
    if used:
        judge_used(layout, lef, spares, ties, used, report)
    judge_connections(layout, lef, {name: value for name, value in spares.items() if name not in used},
                      ties, report)
    judge_netlist(layout, netlist, spares, ties, report)
    if reference:
        judge_reference(layout, reference, report)
    report.close()
    return report


def header(text, start, raw):
    """span of a DEF net's name and connections"""
    found = re.compile(rf"^\s*-\s+{re.escape(raw)}(?=\s)([^;+]*)", re.M).search(text, start)
    if not found:
        raise Broken(f"net {raw} not found for the self-test")
    return found.start(1), found.end(1)


def rewire_def(text, start, instance, pin, old, new):
    if old:
        begin, end = header(text, start, old)
        piece = re.sub(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)", "", text[begin:end], count=1)
        text = text[:begin] + piece + text[end:]
    begin, _ = header(text, start, new)
    return text[:begin] + f" ( {instance} {pin} )" + text[begin:]


def rewire_netlist(netlist, name, pin, net):
    begin, end = netlist.span[name]
    block = netlist.text[begin:end]
    block, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", block)
    if not count:
        block = block.replace("(", f"(.{pin}({net}),\n    ", 1)
    return netlist.text[:begin] + block + netlist.text[end:]


def remove_kind(layout, netlist, names):
    text = layout.text
    raws = [layout.components[name].raw for name in names]
    pattern = "|".join(re.escape(raw) for raw in raws)
    text, count = re.subn(rf"^[ \t]*-\s+(?:{pattern})\s[^;]*;[ \t]*\n", "", text, flags=re.M)
    text = re.sub(r"^COMPONENTS\s+(\d+)", lambda match: f"COMPONENTS {int(match[1]) - count}", text,
                  count=1, flags=re.M)
    start = text.index("\nNETS ")
    text = text[:start] + re.sub(rf"\(\s*(?:{pattern})\s+\w+\s*\)", "", text[start:])
    verilog = netlist.text
    for begin, end in sorted((netlist.span[name] for name in names if name in netlist.span), reverse=True):
        verilog = verilog[:begin] + verilog[end:]
    return text, verilog


def self_test(args, lef, reference):
    print(f"good input: {args.def_file}")
    layout, netlist = read(args.def_file, args.netlist)
    good = judge(args.def_file, args.netlist, lef, reference, design=(layout, netlist), used=args.used)
    if good.failed:
        return ["the good input failed"]
    spares, ties = classify(layout, Report(False))
    by_kind = collections.defaultdict(list)
    for name, (_, kind, _) in sorted(spares.items()):
        if name not in args.used:
            by_kind[kind].append(name)

    def output_of(name):
        return next(pin for pin, direction in lef[layout.components[name].master].pins.items() if direction == "OUTPUT")

    def input_of(name):
        return next(pin for pin, direction in lef[layout.components[name].master].pins.items()
                    if direction == "INPUT" and pin != "CLK")

    # a functional net with a plain name, one driver and inputs of logic cells only
    functional = None
    scan_nets = scan_nets_of(layout)
    for net, connections in layout.nets.items():
        members = {instance for instance, _ in connections}
        if (re.fullmatch(r"[A-Za-z_]\w*", net) and not net.startswith("clknet") and len(connections) >= 3
                and net not in scan_nets and "PIN" not in members and not members & (set(spares) | set(ties))
                and len(layout.drivers(net, lef)) == 1):
            functional = net
            break
    if functional is None:
        return ["no functional net found to wire spares to"]

    def onto_functional(case, name, pin, expected):
        old = layout.pins[name].get(pin)
        return (case, f"{name} {pin} moved from {old or 'no net'} to {functional}", expected,
                rewire_def(layout.text, layout.nets_start, layout.components[name].raw, pin,
                           old and layout.net_raw[old], layout.net_raw[functional]),
                rewire_netlist(netlist, name, pin, functional))

    loaded = by_kind["inverter"][0]
    untied = by_kind["nand2"][0]
    cases = [onto_functional("loaded", loaded, output_of(loaded), {"outputs"}),
             onto_functional("untied", untied, input_of(untied), {"ties"})]
    removed = by_kind["mux2"]
    cases.append(("removed", f"{len(removed)} mux2 spares removed", {"kinds", "reference"} if reference else {"kinds"},
                  *remove_kind(layout, netlist, removed)))
    stray = by_kind["buffer"][0]
    cases.append(("netlist", f"{stray} {output_of(stray)} on a new net in the netlist only", {"netlist"},
                  None, rewire_netlist(netlist, stray, output_of(stray), "spare_self_test")))
    if reference:
        moved = sorted(spares)[0]
        component = layout.components[moved]
        line = re.compile(rf"^([ \t]*-\s+{re.escape(component.raw)}\s[^;]*?\(\s*){component.x}(\s)", re.M)
        text, count = line.subn(lambda match: f"{match[1]}{component.x + 10 * layout.dbu}{match[2]}", layout.text)
        if count != 1:
            return [f"{moved} not found to move"]
        cases.append(("moved", f"{moved} moved 10 um to the right", {"reference"}, text, None))
    if args.used:
        idle = sorted(args.used)[0]
        pin = input_of(idle)
        tie = next(name for name, (cluster, side) in ties.items()
                   if side == "lo" and cluster == spares[idle][0])
        tie_net = layout.pins[tie][TIES["lo"][1]]
        cases.append(("used", f"{idle} {pin} put back on {tie_net}", {"used", "tie nets"},
                      rewire_def(layout.text, layout.nets_start, layout.components[idle].raw, pin,
                                 layout.net_raw[layout.pins[idle][pin]], layout.net_raw[tie_net]),
                      rewire_netlist(netlist, idle, pin, tie_net)))

    problems = []
    for case, change, expected, text, verilog in cases:
        def_path, netlist_path = args.def_file, args.netlist
        if text is not None:
            def_path = os.path.join(args.out, f"spares_{case}.def")
            with open(def_path, "w") as file:
                file.write(text)
        if verilog is not None:
            netlist_path = os.path.join(args.out, f"spares_{case}.v")
            with open(netlist_path, "w") as file:
                file.write(verilog)
        report = judge(def_path, netlist_path, lef, reference, echo=False, used=args.used)
        failed = set(report.failed)
        verdict = "failed as expected" if failed == expected else "not as expected"
        print(f"self-test {case}: {change}: {verdict}, failed {' '.join(sorted(failed)) or 'nothing'}")
        for line in report.lines:
            if line.startswith("FAIL"):
                print(f"  {line}")
        if failed != expected:
            problems.append(f"{case} failed {sorted(failed)}, expected {sorted(expected)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="the routed netlist written beside the DEF")
    parser.add_argument("--lef", nargs="+", default=[KIT_LEF],
                        help="standard-cell LEF, and the macros' LEFs for their pin directions")
    parser.add_argument("--reference", help="the routed DEF whose spare placement must stand")
    parser.add_argument("--out", default="build/checks/spares", help="folder for the self-test's bad copies")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--used", dest="used_plan", help="a change's plan, whose 'use NAME' lines name the spares it put to work")
    args = parser.parse_args()
    args.used = set()

    start = time.time()
    try:
        lef = {}
        for path in args.lef:
            lef.update(read_lef(path))
        reference = Layout(args.reference, with_nets=False) if args.reference else None
        if args.used_plan:
            with open(args.used_plan) as file:
                args.used = {line.split()[1] for line in file if line.startswith("use ")}
            if not args.used:
                raise Broken("the plan names no spare in use")
    except (Broken, OSError) as error:
        print(f"FAIL  {'read':<12} {error}")
        print("SPARES SELF-TEST FAIL" if args.self_test else "SPARES FAIL")
        sys.exit(1)

    if args.self_test:
        os.makedirs(args.out, exist_ok=True)
        try:
            problems = self_test(args, lef, reference)
        except Exception as error:
            problems = [f"the self-test broke off: {error!r}"]
        for problem in problems:
            print(f"self-test: {problem}")
        print(f"{time.time() - start:.1f} s")
        if problems:
            print("SPARES SELF-TEST FAIL")
            sys.exit(1)
        print("SPARES SELF-TEST PASS")
        return

    # a crash must still end in the verdict line the sign-off summary reads
    try:
        report = judge(args.def_file, args.netlist, lef, reference, used=args.used)
    except Exception as error:
        print(f"FAIL  {'crash':<12} {error!r}")
        print("SPARES FAIL")
        sys.exit(1)
    print(f"{time.time() - start:.1f} s")
    if report.failed:
        print("SPARES FAIL")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
