#!/usr/bin/env python3
"""A stand-in for the B1 netlist: B's routed netlist with each SRAM enable held low by scan_en through its macro's spare cells."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import BUFFER, INVERTER, NAME, Netlist, reference  # noqa: E402


def scan_enable_nets(netlist):
    """nets of the scan_en buffer tree that carry scan_en in its own polarity, ordered by name"""
    found = []
    for name, cell in netlist.cells.items():
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            continue
        output = netlist.pins[name].get("X", netlist.pins[name].get("Y"))
        if output is None:
            continue
        net, source, inverted = netlist.trace(output)
        if source is None and net == "scan_en" and not inverted:
            found.append(netlist.resolve(output))
    return sorted(found)


def connect(block, pins):
    """an instance's text with the given pins connected, replaced or added"""
    for pin, net in pins.items():
        block, count = re.subn(r"\." + pin + r"\(\s*" + NAME + r"?\s*\)", f".{pin}({net})", block)
        if count == 0:
            block = re.sub(r"\)\s*;\s*$", f",\n    .{pin}({net}));", block)
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="B's routed netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        netlist = Netlist(file.read())
    tree = scan_enable_nets(netlist)
    enables = [(name, pin, enable, gate) for name, pin, _, enable, gate in netlist.sram_enables()]
    if not tree or not enables:
        sys.exit("B1-LIKE FAIL: no scan_en tree or no SRAM enable pin")
    if any(gate for *_, gate in enables):
        sys.exit("B1-LIKE FAIL: the netlist already holds SRAM enables by scan_en")

    edits, wires = {}, []
    macros = sorted({name for name, *_ in enables})
    for index, macro in enumerate(macros):
        key = macro.split(".")[0]
        inverter, and_gate = f"spare_{key}_inverter_0", f"spare_{key}_and2_0"
        nand_gate, output_inverter = f"spare_{key}_nand2_0", f"spare_{key}_inverter_1"
        for cell in (inverter, and_gate, nand_gate, output_inverter):
            if cell not in netlist.cells:
                sys.exit(f"B1-LIKE FAIL: no spare cell {cell}")
        scan_off = f"{key}_scan_off"
        scan_net = tree[index * len(tree) // len(macros)]
        edits[inverter] = {"A": reference(scan_net), "Y": scan_off}
        wires.append(scan_off)
        for name, pin, enable, _ in enables:
            if name != macro:
                continue
            gated = f"{key}_{pin.lower()}_held"
            wires.append(gated)
            if pin == "A_MEN":
                edits[and_gate] = {"A": reference(enable), "B": scan_off, "X": gated}
            else:
                edits[nand_gate] = {"A": reference(enable), "B": scan_off, "Y": f"{key}_{pin.lower()}_off"}
                edits[output_inverter] = {"A": f"{key}_{pin.lower()}_off", "Y": gated}
                wires.append(f"{key}_{pin.lower()}_off")
            edits.setdefault(macro, {})[pin] = gated
            print(f"{macro} {pin}: {enable} through {and_gate if pin == 'A_MEN' else nand_gate + ' and ' + output_inverter}"
                  f", scan_en from {scan_net}")

    text, last, pieces = netlist.text, 0, []
    for name in sorted(edits, key=lambda name: netlist.span[name][0]):
        start, end = netlist.span[name]
        pieces += [text[last:start], connect(text[start:end], edits[name])]
        last = end
    text = "".join(pieces) + text[last:]
    header = text.index(");") + 2
    declarations = "".join(f"\n wire {wire};" for wire in wires)
    with open(args.output, "w") as file:
        file.write("// written by tests/scan/b1_like_netlist.py from " + args.netlist + "\n")
        file.write(text[:header] + declarations + text[header:])
    print(f"{len(enables)} SRAM enable pins held by scan_en in {args.output}")


if __name__ == "__main__":
    main()
