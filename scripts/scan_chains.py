#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in through SCD."""
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")
RESET_FLOP = re.compile(r"sg13g2_s?dfrbpq?_\w+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])"
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(" + NAME + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)

# the kit's cell functions, for the gates in front of the SRAM enables
KIT_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
LIBERTY_ITEM = re.compile(r"\b(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)|\b(function|three_state)\s*:\s*\"([^\"]*)\"")
# truth tables over scan_en (S) and the enable (E) as bit masks: E & ~S is 0b0010, ~E & ~S 0b0001
ONES, S, E = 0b1111, 0b1100, 0b1010
HELD = {E & ~S & ONES: False, ~E & ~S & ONES: True}
DEPTH = 3


def clean(name):
    return name.strip().lstrip("\\")


def expression(text):
    """a Liberty function as a tree of ("!", a), ("&", a, b), ("|", a, b), ("^", a, b), pin names and 0 or 1"""
    tokens = re.findall(r"\w+|\S", text)[::-1]

    def either():
        tree = both()
        while tokens and tokens[-1] in "+|":
            tokens.pop()
            tree = ("|", tree, both())
        return tree

    def both():
        tree = differ()
        while tokens and tokens[-1] not in "+|)":
            if tokens[-1] in "*&":
                tokens.pop()
            tree = ("&", tree, differ())
        return tree

    def differ():
        tree = factor()
        while tokens and tokens[-1] == "^":
            tokens.pop()
            tree = ("^", tree, factor())
        return tree

    def factor():
        token = tokens.pop()
        if token == "!":
            tree = ("!", factor())
        elif token == "(":
            tree = either()
            if tokens.pop() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            tree = token
        while tokens and tokens[-1] == "'":
            tokens.pop()
            tree = ("!", tree)
        return tree

    tree = either()
    if tokens:
        raise ValueError(f"unread {''.join(reversed(tokens))} in function {text}")
    return tree


def variables(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*map(variables, tree[1:]))


def evaluate(tree, values):
    """a tree's truth table from those of its pins"""
    if isinstance(tree, str):
        return {"0": 0, "1": ONES}.get(tree, values.get(tree))
    if tree[0] == "!":
        return ONES ^ evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"&": left & right, "|": left | right, "^": left ^ right}[tree[0]]


def read_liberty(path):
    """the combinational function of each cell's outputs, from the pin groups of a Liberty file"""
    with open(path) as file:
        text = file.read()
    functions, pins, tristate, cell, pin = {}, {}, set(), None, None
    for group, name, attribute, value in LIBERTY_ITEM.findall(text):
        if group == "cell":
            cell, pin = name, None
            functions[cell], pins[cell] = {}, set()
        elif group == "pin" and cell:
            pin = name
            pins[cell].add(pin)
        elif attribute == "three_state" and cell:
            tristate.add(cell)
        elif attribute == "function" and pin:
            functions[cell][pin] = expression(value)
    # flops and latches read internal states (IQ, int_GATE) and tristate buffers float: neither is combinational
    return {cell: {pin: tree for pin, tree in outputs.items() if variables(tree) <= pins[cell]}
            for cell, outputs in functions.items() if cell not in tristate}


class Netlist:
    def __init__(self, text, liberty=KIT_LIBERTY):
        self.text = text
        self.liberty, self.functions = liberty, None
        body_start = text.index(");") + 2
        self.cells, self.pins, self.raw_scd, self.span = {}, {}, {}, {}
        for match in INSTANCE.finditer(text, body_start):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            self.cells[name] = cell
            self.pins[name] = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
            self.span[name] = match.span()
        self.alias = {clean(left): clean(right) for left, right in ASSIGN.findall(text, body_start)}
        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[self.resolve(net)] = (name, pin)

    def resolve(self, net):
        for _ in range(64):
            if net not in self.alias:
                return net
            net = self.alias[net]
        sys.exit(f"SCAN CHAINS FAIL: assign loop at {net}")

    def input_of(self, name, pin):
        return self.resolve(self.pins[name].get(pin, "unconnected"))

    def trace(self, net):
        """the port or cell that drives a net through buffers and inverters, and the polarity"""
        inverted = False
        for _ in range(256):
            net = self.resolve(net)
            if net not in self.driver:
                return net, None, inverted
            name, pin = self.driver[net]
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.input_of(name, "A")
            else:
                return net, name, inverted
        return net, None, inverted

    def gates(self):
        return sorted(name for name, cell in self.cells.items() if CLOCK_GATE.match(cell))

    def gates_above(self, name):
        """clock gates between a register's clock pin and the clock port, nearest first"""
        found = []
        net = self.input_of(name, "CLK")
        while True:
            net, source, _ = self.trace(net)
            if source is None or not CLOCK_GATE.match(self.cells[source]) or source in found:
                return found
            found.append(source)
            net = self.input_of(source, "CLK")

    def gated_resets(self):
        """registers behind a clock gate whose reset pin is driven, by gate"""
        found = {}
        for name, cell in self.cells.items():
            if not RESET_FLOP.match(cell) or "RESET_B" not in self.pins[name]:
                continue
            above = self.gates_above(name)
            net, source, _ = self.trace(self.pins[name]["RESET_B"])
            if above and not (net.startswith("1'b") or source and TIE.match(self.cells[source])):
                found.setdefault(above[0], []).append(name)
        return found

    def test_enable_problem(self, gate):
        if "SCE" not in self.pins[gate]:
            return f"gate {gate}: no test enable pin"
        net, source, inverted = self.trace(self.pins[gate]["SCE"])
        if source is not None or net != "scan_en" or inverted:
            origin = f"{self.cells[source]} {source}" if source else net
            return f"gate {gate}: test enable {'inverted ' if inverted else ''}from {origin}, not scan_en"
        return None

    def function(self, net):
        """the cell driving a net, the Liberty function of its output and the pins that it reads, if combinational"""
        if self.functions is None:
            self.functions = read_liberty(self.liberty)
        name, pin = self.driver.get(net, (None, None))
        tree = self.functions.get(self.cells.get(name), {}).get(pin)
        return (name, tree, sorted(variables(tree))) if tree is not None else (None, None, [])

    def cone(self, net, enable, depth):
        """a net's truth table over scan_en and the root net of the enable, through at most depth cells,
        or None if any other net reaches it"""
        root, source, inverted = self.trace(net)
        name, tree, pins = self.function(root)
        if source is None and root == "scan_en":
            table = S
        elif root == enable:
            table = E
        elif root in ("1'b0", "1'b1"):
            table = ONES if root == "1'b1" else 0
        elif name and (depth > 0 or not pins):
            values = {pin: self.cone(self.input_of(name, pin), enable, depth - 1) for pin in pins}
            if None in values.values():
                return None
            table = evaluate(tree, values)
        else:
            return None
        return table ^ ONES if inverted else table

    def cone_nets(self, net, depth):
        """the nets read by the cells within depth of a net, and those behind them through buffers and inverters,
        nearest first"""
        found, level = [], [net]
        for _ in range(depth):
            inputs = []
            for net in level:
                name, _, pins = self.function(self.trace(net)[0])
                inputs += [self.input_of(name, pin) for pin in pins]
            for net in inputs:
                while net not in found:
                    found.append(net)
                    name, _ = self.driver.get(net, (None, None))
                    if name is None or not (BUFFER.match(self.cells[name]) or INVERTER.match(self.cells[name])):
                        break
                    net = self.input_of(name, "A")
            level = inputs
        return found

    def held_by_scan_en(self, net):
        """the enable and the gate if a net computes enable & ~scan_en in the smallest cone of up to DEPTH cells,
        the enable as the net nearest the gate that carries it, else as ~net of one that carries it inverted"""
        _, gate, _ = self.trace(net)
        inverted_only = None
        for depth in range(1, DEPTH + 1 if gate else 1):
            nets = self.cone_nets(net, depth)
            for enable in dict.fromkeys(self.trace(each)[0] for each in nets):
                constant = enable in ("scan_en", "1'b0", "1'b1") or self.function(enable)[1] in ("0", "1")
                inverted = None if constant else HELD.get(self.cone(net, enable, depth))
                if inverted is None:
                    continue
                carriers = [each for each in nets if self.trace(each)[0] == enable]
                same = [each for each in carriers if self.trace(each)[2] == inverted]
                if same:
                    return same[0], gate
                # a deeper cone may read a net that carries the enable itself
                inverted_only = inverted_only or "~" + carriers[0]
        return (inverted_only, gate) if inverted_only else (net, None)

    def sram_enables(self):
        """every SRAM enable pin with its clock pin, the enable in front of it and the gate that holds it low in shift"""
        found = []
        for name in sorted(name for name, cell in self.cells.items() if SRAM.match(cell)):
            for pin in sorted(pin for pin in self.pins[name] if pin in ("A_MEN", "B_MEN")):
                enable, gate = self.held_by_scan_en(self.input_of(name, pin))
                found.append((name, pin, pin[0] + "_CLK", enable, gate))
        return found

    def chain(self, index):
        """flops from scan_out back to scan_in, the polarity, and a problem if the walk broke off"""
        net = self.resolve(f"scan_out[{index}]")
        members, inverted = [], False
        while net != f"scan_in[{index}]":
            if net not in self.driver:
                return members, inverted, f"net {net} has no driver"
            name, pin = self.driver[net]
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "Q":
                members.append(name)
                net = self.input_of(name, "SCD")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.input_of(name, "A")
            else:
                return members, inverted, f"net {net} is driven by {cell} {name}"
            if len(members) > len(self.cells):
                return members, inverted, "loop"
        return members, inverted, None


def check(netlist, chains, plusargs):
    owner, problems, lengths = {}, [], []
    for index in range(chains):
        members, inverted, problem = netlist.chain(index)
        if problem:
            problems.append(f"chain {index}: {problem} after {len(members)} flops")
        for name in members:
            if name in owner:
                problems.append(f"chain {index}: {name} is on chain {owner[name]} too")
            owner.setdefault(name, index)
        lengths.append((len(members), inverted))
        print(f"chain {index}: {len(members)} flops{', inverted' if inverted else ''}")
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    problems += [f"scan flop on no chain: {name}" for name in sorted(scan_flops - set(owner))]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}")

    # flops behind clock gates, by chain and by gate
    gates = netlist.gates()
    behind = [0] * chains
    gated = [{} for _ in range(chains)]
    for name, index in owner.items():
        above = netlist.gates_above(name)
        behind[index] += bool(above)
        for gate in above:
            gated[index][gate] = gated[index].get(gate, 0) + 1
    for index in range(chains):
        listing = ", ".join(f"{gate} {count}" for gate, count in sorted(gated[index].items()))
        print(f"chain {index}: {behind[index]} of {lengths[index][0]} flops behind clock gates"
              f"{': ' + listing if listing else ''}")
    for gate in gates:
        through = [index for index in range(chains) if gate in gated[index]]
        problem = netlist.test_enable_problem(gate)
        if problem:
            problems.append(problem)
        print(f"gate {gate}: {'test enable cut' if problem else 'test enable scan_en'}, "
              f"{sum(gated[index][gate] for index in through)} scan flops on chains {' '.join(map(str, through)) or 'none'}")
    print(f"clock gates: {len(gates)}, scan flops behind them: {sum(behind)}")

    if plusargs:
        with open(plusargs, "w") as file:
            for index, (length, inverted) in enumerate(lengths):
                file.write(f"+length{index}={length} +invert{index}={int(inverted)} +gated{index}={behind[index]}\n")
            file.write(f"+gates={len(gates)}\n")
    for problem in problems[:20]:
        print(problem)
    if problems or not scan_flops:
        sys.exit(f"SCAN CHAINS FAIL: {len(problems)} problems, {len(scan_flops)} scan flops")
    print("SCAN CHAINS PASS")


def rewire(netlist, index, output):
    members, _, problem = netlist.chain(index)
    if problem or len(members) < 3:
        sys.exit(f"chain {index} cannot be rewired: {problem}")
    later, skipped = members[len(members) // 2 - 1], members[len(members) // 2]
    start, end = netlist.span[later]
    block = netlist.text[start:end]
    bypass = re.search(r"\.SCD\(\s*(" + NAME + r")\s*\)", netlist.text[slice(*netlist.span[skipped])]).group(1)
    block, count = re.subn(r"\.SCD\(\s*" + NAME + r"\s*\)", lambda m: f".SCD({bypass})", block)
    if count != 1:
        sys.exit(f"no SCD pin on {later}")
    with open(output, "w") as file:
        file.write(netlist.text[:start] + block + netlist.text[end:])
    print(f"chain {index}: {skipped} bypassed, {later} now shifts from {clean(bypass)}")


def tie(netlist, pins, output, value="1'b0", before=""):
    """a copy with the given pins of the given instances tied to a constant or a net, and lines put before them"""
    text, last, pieces = netlist.text, 0, []
    for name in sorted(pins, key=lambda name: netlist.span[name][0]):
        start, end = netlist.span[name]
        block = before + text[start:end]
        for pin in pins[name]:
            block, count = re.subn(r"\." + pin + r"\(\s*" + NAME + r"?\s*\)", f".{pin}({value})", block)
            if count != 1:
                sys.exit(f"no {pin} pin on {name}")
        pieces += [text[last:start], block]
        last = end
    with open(output, "w") as file:
        file.write("".join(pieces) + text[last:])


def hold_enables(netlist, chains, cut, output):
    """every clock gate's GATE tied low, and with cut the SCE of the first gate that clocks scan flops too"""
    gates = netlist.gates()
    if not gates:
        sys.exit("no clock gate in the netlist")
    pins = {gate: ["GATE"] for gate in gates}
    if cut:
        through = {}
        for index in range(chains):
            for name in netlist.chain(index)[0]:
                for gate in netlist.gates_above(name):
                    through.setdefault(gate, set()).add(index)
        if not through:
            sys.exit("no clock gate clocks a scan flop")
        gate = min(through)
        pins[gate].append("SCE")
        print(f"gate {gate}: test enable tied low, chains {' '.join(map(str, sorted(through[gate])))}")
    tie(netlist, pins, output)
    print(f"clock gates: {len(gates)} with GATE tied low in {output}")


def write_reset_bench(found, path):
    """the reset bench's view of these registers: each must see its reset and then hold zero"""
    registers = [(gate, name) for gate in sorted(found) for name in sorted(found[gate])]
    lines = [f"// written by scripts/scan_chains.py --gated-resets: {len(registers)} registers with a reset behind clock gates",
             "module gated_registers;", "",
             f"  bit held [{len(registers)}];", f"  bit seen [{len(registers)}];", "",
             f"  initial frdemod_reset_tb.gated_resets = {len(registers)};", "",
             "  always @(frdemod_reset_tb.window_open) held = '{default: 1'b0};", "",
             "  always @(frdemod_reset_tb.window_hold) begin"]
    lines += [f"    if (frdemod_reset_tb.dut.\\{name} .RESET_B === 1'b0) held[{index}] = 1'b1;"
              for index, (_, name) in enumerate(registers)]
    lines += ["  end", "", "  always @(frdemod_reset_tb.window_check) begin"]
    for index, (gate, name) in enumerate(registers):
        lines += [f"    if (held[{index}]) begin",
                  f"      seen[{index}] = 1'b1;",
                  f"      if (frdemod_reset_tb.dut.\\{name} .Q !== 1'b0)",
                  f"        frdemod_reset_tb.wrong_register(\"{name}\", \"{gate}\", frdemod_reset_tb.dut.\\{name} .Q);",
                  "    end"]
    lines += ["    frdemod_reset_tb.registers_reset = 0;",
              "    foreach (seen[index]) frdemod_reset_tb.registers_reset += seen[index];",
              "  end", "", "  always @(frdemod_reset_tb.windows_closed) begin"]
    for index, (gate, name) in enumerate(registers):
        lines += [f"    if (!seen[{index}]) frdemod_reset_tb.unreset_register(\"{name}\", \"{gate}\");"]
    lines += ["  end", "", "endmodule", "", "bind frdemod_reset_tb gated_registers gated_registers ();"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def reference(name):
    """a net of the flat netlist as the bench names it"""
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def probe(enable):
    """the bench's view of an enable, a net or ~net"""
    return ("~" if enable[0] == "~" else "") + "scan_shift_tb.dut." + reference(enable.lstrip("~"))


def write_sram_bench(found, path):
    """the shift bench's watcher of each SRAM enable pin, with the enable that the pin must follow at a capture"""
    gated = sum(gate is not None for *_, gate in found)
    lines = [f"// written by scripts/scan_chains.py --sram-enables: {len(found)} SRAM enable pins, {gated} held by scan_en",
             "module sram_enables;", "",
             f"  initial scan_shift_tb.sram_pins_listed = {len(found)};", ""]
    for index, (name, pin, clock, enable, _) in enumerate(found):
        lines += [f"  sram_enable_watch #(\"{name} {pin}\") watch_{index} (",
                  f"    .clock(scan_shift_tb.dut.\\{name} .{clock}),",
                  f"    .pin(scan_shift_tb.dut.\\{name} .{pin}),",
                  f"    .enable({probe(enable)}));", ""]
    lines += ["endmodule", "", "bind scan_shift_tb sram_enables sram_enables ();"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def report_sram_enables(netlist, bench, tie_low, ungate, output):
    """SRAM enable pins and their gates, the bench's watchers, and copies with one pin tied low or ungated"""
    found = netlist.sram_enables()
    if not found:
        sys.exit("SRAM ENABLES FAIL: no SRAM enable pin in the netlist")
    for name, pin, _, enable, gate in found:
        _, source, _ = netlist.trace(enable.lstrip("~"))
        print(f"sram enable {name} {pin}: enable {enable} from {source or 'no cell'}, "
              f"{f'held low in shift by {netlist.cells[gate]} {gate}' if gate else 'not gated by scan_en'}")
    gated = [item for item in found if item[4]]
    print(f"sram enable pins: {len(found)}, held by scan_en: {len(gated)}")
    if bench:
        write_sram_bench(found, bench)
    if tie_low:
        name, pin = found[0][:2]
        tie(netlist, {name: [pin]}, output)
        print(f"sram enable {name} {pin}: tied low in {output}")
    if ungate:
        if not gated:
            sys.exit("SRAM ENABLES FAIL: no pin is held by scan_en, so none can be ungated")
        name, pin, _, enable, gate = gated[-1]
        value, before = reference(enable), ""
        if enable[0] == "~":
            # no net carries the enable itself: an inverter of the net that carries it inverted
            value = "ungated_" + re.sub(r"\W", "_", f"{name}_{pin}")
            before = (f"  wire {value};\n  sg13g2_inv_1 {value}_inverter (\n    .A({reference(enable[1:])}),\n"
                      f"    .Y({value})\n  );\n")
        tie(netlist, {name: [pin]}, output, value, before)
        print(f"sram enable {name} {pin}: taken from {enable} before {gate} in {output}")


def report_resets(netlist, cut, stuck_open, output, bench=None):
    """registers with a reset behind each gate, and a copy where one has lost its reset or one gate is open"""
    found = netlist.gated_resets()
    for gate in netlist.gates():
        print(f"gate {gate}: {len(found.get(gate, []))} registers with a reset")
    total = sum(map(len, found.values()))
    print(f"gated registers with a reset: {total}")
    if bench:
        write_reset_bench(found, bench)
    if cut:
        if not total:
            sys.exit("no gated register with a reset")
        register = sorted(found[min(found)])[0]
        tie(netlist, {register: ["RESET_B"]}, output, "1'b1")
        print(f"register {register} behind {min(found)}: reset tied off in {output}")
    if stuck_open:
        if not netlist.gates():
            sys.exit("no clock gate in the netlist")
        gate = netlist.gates()[0]
        tie(netlist, {gate: ["GATE"]}, output, "1'b1")
        print(f"gate {gate}: enable tied high in {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--plusargs", help="file for the bench's +lengthN and +invertN")
    parser.add_argument("--rewire", type=int, metavar="CHAIN")
    parser.add_argument("--hold-enables", action="store_true", help="tie every clock gate's GATE low")
    parser.add_argument("--cut-test-enable", action="store_true", help="with --hold-enables, tie one gate's SCE low")
    parser.add_argument("--gated-resets", action="store_true", help="count the registers with a reset behind gates")
    parser.add_argument("--cut-reset", action="store_true", help="with --gated-resets, tie one of them out of reset")
    parser.add_argument("--open-gate", action="store_true", help="with --gated-resets, tie one gate's GATE high")
    parser.add_argument("--bench", help="with --gated-resets or --sram-enables, the bench's checks")
    parser.add_argument("--sram-enables", action="store_true", help="list the SRAM enable pins and their gates")
    parser.add_argument("--tie-low", action="store_true", help="with --sram-enables, tie the first pin low")
    parser.add_argument("--ungate", action="store_true", help="with --sram-enables, wire the last gated pin to its enable")
    parser.add_argument("--liberty", default=KIT_LIBERTY, help="with --sram-enables, the cell functions")
    parser.add_argument("-o", "--output", help="copy written by --rewire, --hold-enables, --cut-reset, --tie-low or --ungate")
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = Netlist(file.read(), args.liberty)
    if not netlist.cells:
        sys.exit(f"SCAN CHAINS FAIL: no instances read from {args.netlist}")
    if args.rewire is not None:
        rewire(netlist, args.rewire, args.output)
    elif args.sram_enables:
        report_sram_enables(netlist, args.bench, args.tie_low, args.ungate, args.output)
    elif args.gated_resets:
        report_resets(netlist, args.cut_reset, args.open_gate, args.output, args.bench)
    elif args.hold_enables:
        hold_enables(netlist, args.chains, args.cut_test_enable, args.output)
    else:
        check(netlist, args.chains, args.plusargs)


if __name__ == "__main__":
    main()
