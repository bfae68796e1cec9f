#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan_out back to its scan_in through SCD."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])"
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(" + NAME + r")?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.text = text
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

    if plusargs:
        with open(plusargs, "w") as file:
            for index, (length, inverted) in enumerate(lengths):
                file.write(f"+length{index}={length} +invert{index}={int(inverted)}\n")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--plusargs", help="file for the bench's +lengthN and +invertN")
    parser.add_argument("--rewire", type=int, metavar="CHAIN")
    parser.add_argument("-o", "--output", help="bad copy written by --rewire")
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = Netlist(file.read())
    if not netlist.cells:
        sys.exit(f"SCAN CHAINS FAIL: no instances read from {args.netlist}")
    if args.rewire is not None:
        rewire(netlist, args.rewire, args.output)
    else:
        check(netlist, args.chains, args.plusargs)


if __name__ == "__main__":
    main()
