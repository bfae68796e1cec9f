#!/usr/bin/env python3
"""Clock-pin power of an idle flop against the Liberty table whose condition holds."""

import argparse
import re
import sys

STATES = {
    "scan_flop": ("sg13g2_sdfrbpq_1", {"D": 0, "RESET_B": 1, "SCD": 0, "SCE": 0, "Q": 0}),
    "plain_flop": ("sg13g2_dfrbp_1", {"D": 0, "RESET_B": 1, "Q": 0, "Q_N": 1}),
}
TOLERANCE = 0.005


def fail(message):
    print(f"CLOCK PIN CHECK FAIL: {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just after the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("unbalanced braces in the Liberty")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def find_group(text, kind, name):
    match = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not match:
        fail(f"no {kind} {name} in the Liberty")
    return match.end(), group_end(text, match.end())


def clock_pin(text, cell):
    """Start and end of the clock pin's group of a cell."""
    cell_start, cell_end = find_group(text, "cell", cell)
    start, end = find_group(text[cell_start:cell_end], "pin", "CLK")
    return cell_start + start, cell_start + end


def internal_power_groups(pin_text):
    """Each internal_power group of a pin: its when text or None, and its rise and fall tables."""
    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin_text):
        body = pin_text[match.end():group_end(pin_text, match.end()) - 1]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
        tables = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{", body)
            if not table:
                fail(f"internal_power group without {edge}")
            table_body = body[table.end():group_end(body, table.end())]
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table_body)
            values = re.search(r'values\s*\(([^;]*)\)\s*;', table_body)
            if not values:
                fail(f"{edge} table without values")
            numbers = [float(word) for word in re.findall(r"[-+0-9.eE]+", values.group(1).replace("\\", " "))]
            axis = [float(word) for word in index.group(1).split(",")] if index else None
            tables[edge] = (axis, numbers)
        groups.append((when.group(1) if when else None, tables, match.start()))
    if not groups:
        fail("no internal_power group on the clock pin")
    return groups


def holds(expression, state):
    """Value of a Liberty function in a state of its pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!'()*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced parentheses in {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in state:
            value = bool(state[token])
        else:
            fail(f"pin {token} of {expression} has no state")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != both()
            else:
                value = both() or value
        return value

    result = either()
    if position != len(tokens):
        fail(f"cannot read {expression}")
    return result


def energy(table, slew):
    """Energy of one table at a slew, linear between and beyond the index points."""
    axis, values = table
    if axis is None:
        return values[0]
    if len(axis) != len(values):
        fail("a one-dimensional table has as many values as index points")
    upper = next((index for index, point in enumerate(axis) if point >= slew), len(axis) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (slew - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def expected(text, period, slew):
    for unit, wanted in (("voltage_unit", '"1V"'), ("capacitive_load_unit", "(1,pf)")):
        found = re.search(rf"\b{unit}\s*:?\s*([^;]*);", text)
        if not found or found.group(1).replace(" ", "") != wanted:
            fail(f"the check takes {unit} {wanted}, so that table energies are in pJ")
    density = 2.0 / (period * 1e-9)
    figures = {}
    for instance, (cell, state) in STATES.items():
        start, end = clock_pin(text, cell)
        pin_text = text[start:end]
        matched = 0.0
        default = None
        count = 0
        for when, tables, _ in internal_power_groups(pin_text):
            pj = (energy(tables["rise_power"], slew) + energy(tables["fall_power"], slew)) / 2
            if when is None:
                default = pj
            elif holds(when, state):
                matched += pj
                count += 1
        if count == 0 and default is None:
            fail(f"{cell}: no table holds in the idle state and there is no default")
        one = matched if count else default
        figures[instance] = (cell, 1e-12 * one * density, 1e-12 * (one + (default or 0.0)) * density, density)
    return figures


def check(arguments):
    with open(arguments.lib) as handle:
        text = handle.read()
    figures = expected(text, arguments.period, arguments.slew)
    with open(arguments.log) as handle:
        log = handle.read()
    if "CLOCK PIN POWER DONE" not in log:
        fail(f"the power run did not finish, see {arguments.log}")
    status = 0
    for instance, (cell, one, doubled, density) in figures.items():
        found = re.search(rf"^clock pin {instance} (\S+) (\S+) W at (\S+) toggles a second$", log, re.M)
        if not found:
            fail(f"no figure for {instance} in {arguments.log}")
        tool_cell, tool_w, tool_density = found.group(1), float(found.group(2)), float(found.group(3))
        if tool_cell != cell:
            fail(f"{instance} is a {tool_cell}, not a {cell}")
        if abs(tool_density / density - 1) > 1e-4:
            fail(f"{instance}: clock toggles {tool_density:.6e} times a second, not {density:.6e}")
        line = f"{instance} ({cell}): {1e6 * tool_w:.4f} uW, one table {1e6 * one:.4f} uW, with the default table {1e6 * doubled:.4f} uW"
        if abs(tool_w / one - 1) <= TOLERANCE:
            print(f"clock pin {line}")
        else:
            print(f"CLOCK PIN CHECK FAIL: {line}")
            status = 1
    if status:
        sys.exit(1)
    print("CLOCK PIN CHECK PASS")


def doubled(arguments):
    """A Liberty whose default clock-pin table of each tested cell also holds in the idle state."""
    with open(arguments.lib) as handle:
        text = handle.read()
    inserts = []
    for cell, state in STATES.values():
        start, end = clock_pin(text, cell)
        pin_text = text[start:end]
        defaults = [offset for when, _, offset in internal_power_groups(pin_text) if when is None]
        if len(defaults) != 1:
            fail(f"{cell}: {len(defaults)} default clock-pin tables, not one")
        opening = pin_text.index("{", defaults[0]) + 1
        inserts.append(start + opening)
    for position in sorted(inserts, reverse=True):
        text = text[:position] + '\n        when : "RESET_B";' + text[position:]
    with open(arguments.bad_lib, "w") as handle:
        handle.write(text)
    print(f"{arguments.bad_lib}: the default clock-pin table holds whenever RESET_B is high")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--log")
    parser.add_argument("--period", type=float, default=6.944)
    parser.add_argument("--slew", type=float, default=0.0966)
    parser.add_argument("--bad-lib")
    arguments = parser.parse_args()
    if arguments.bad_lib:
        doubled(arguments)
    elif arguments.log:
        check(arguments)
    else:
        parser.error("give --log or --bad-lib")


if __name__ == "__main__":
    main()
