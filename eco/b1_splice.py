#!/usr/bin/env python3
"""Text steps of the B1 change on the DEF.

prepare: the router's scratch input, where each cut enable keeps its wires less the run into its
macro pin, and the spare cells' tie nets and the new nets carry no wires.
splice: B1's DEF, with the router's new wires added to the changed nets and every other line of
the design left as B has it.
"""
import argparse
import re
import sys

WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200}
EDIT_LAYERS = {"Metal1", "Metal2", "Metal3"}
EDIT_VIAS = re.compile(r"^Via[12]_")
CLEARANCE = 2000


def fail(message):
    print(f"B1 SPLICE FAIL: {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    nets = {}
    order = []
    for entry in re.findall(r"    - .*?;\n(?=    - |$)", body, re.S):
        name = entry.split()[1]
        nets[name] = entry
        order.append(name)
    if "".join(nets[name] for name in order) != body:
        fail(f"{path}: the NETS section did not parse into whole entries")
    return text[:start.start()], order, nets, text[end + 1:]


def write_def(path, head, order, nets, tail):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        handle.write("".join(nets[name] for name in order))
        handle.write(tail)


def split_entry(entry):
    """Header text and routing elements of one net."""
    body = entry.rstrip()[:-1].rstrip()
    if "+ ROUTED" not in body:
        return body, []
    header, routing = body.split("+ ROUTED", 1)
    elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing)]
    return header.rstrip(), elements


def join_entry(header, elements):
    if not elements:
        return header + " ;\n"
    lines = [header, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " ;\n"


def geometry(element):
    """Layer and kind of an element, with its rectangle (segments, patches) or point (vias)."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \)(.*)", element)
    if not match:
        fail(f"unparsed routing element: {element}")
    layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip()
    segment = re.fullmatch(r"\( (\*|-?\d+) (\*|-?\d+) \)", rest)
    if segment:
        x2 = x if segment.group(1) == "*" else int(segment.group(1))
        y2 = y if segment.group(2) == "*" else int(segment.group(2))
        half = WIDTH.get(layer, 0) // 2
        return layer, "segment", (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
    patch = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
    if patch:
        dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
        return layer, "patch", (x + dx1, y + dy1, x + dx2, y + dy2)
    if re.fullmatch(r"\S+", rest):
        return layer, "via " + rest, (x, y, x, y)
    fail(f"unparsed routing element: {element}")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def covered(shape, others):
    """A kept shape is still drawn, maybe split where the router joined a branch to it."""
    layer, kind, box = shape
    if kind.startswith("via"):
        return shape in others
    along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    across = 1 - along
    spans = sorted((other[2][along], other[2][along + 2]) for other in others
                   if other[0] == layer and not other[1].startswith("via")
                   and other[2][across] <= box[across] and other[2][across + 2] >= box[across + 2])
    reach = box[along]
    for low, high in spans:
        if low <= reach:
            reach = max(reach, high)
    return reach >= box[along + 2]


def cut_at_pin(net, elements, pin_box):
    """The run of Metal2 from the pin back to its first via, and that via's place."""
    shapes = [geometry(element) for element in elements]
    vias = [(index, shape) for index, shape in enumerate(shapes) if shape[1].startswith("via")]
    metal2 = [index for index, shape in enumerate(shapes) if shape[0] == "Metal2" and not shape[1].startswith("via")]

    def at_via(box):
        return [index for index, shape in vias if touches(box, shape[2])]

    front = [index for index in metal2 if touches(shapes[index][2], pin_box)]
    if not front:
        fail(f"{net}: no Metal2 wire reaches its macro pin")
    removed = set(front)
    ends = set()
    while front:
        index = front.pop()
        box = shapes[index][2]
        for via in at_via(box):
            ends.add(via)
        for other in metal2:
            if other in removed or not touches(shapes[other][2], box):
                continue
            overlap = (max(box[0], shapes[other][2][0]), max(box[1], shapes[other][2][1]),
                       min(box[2], shapes[other][2][2]), min(box[3], shapes[other][2][3]))
            if at_via(overlap):
                continue
            removed.add(other)
            front.append(other)
    ends = [index for index in ends if shapes[index][1].startswith("via Via2")]
    if len(ends) != 1:
        fail(f"{net}: the run into the pin ends at {len(ends)} Via2 cuts, where one was expected")
    x, y = shapes[ends[0]][2][:2]
    gap = max(pin_box[0] - x, x - pin_box[2], pin_box[1] - y, y - pin_box[3])
    if gap < CLEARANCE:
        # a via this close hems the pin in, so the cut takes it with its Metal2 and ends on Metal3
        removed.add(ends[0])
        removed.update(index for index in metal2 if touches(shapes[index][2], (x, y, x, y)))
        end = ("Metal3", x, y)
    else:
        removed = {index for index in removed if not (shapes[index][1] == "patch" and at_via(shapes[index][2]))}
        end = ("Metal2", x, y)
    kept = [element for index, element in enumerate(elements) if index not in removed]
    return kept, [elements[index] for index in sorted(removed)], end


def read_plan(path):
    cuts, taps, kinds = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            # a name with brackets comes braced, as the Tcl list that wrote it
            fields = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if fields[0] == "cut":
                cuts[fields[1]] = tuple(int(value) for value in fields[4:8])
            elif fields[0] == "tap":
                taps[fields[1]] = (fields[4], int(fields[5]), int(fields[6]))
            elif fields[0] == "net":
                kinds[fields[1]] = fields[2]
    return cuts, taps, kinds


def editable(layer, shape, any_layer):
    if any_layer:
        return True
    return layer in EDIT_LAYERS and (not shape.startswith("via") or EDIT_VIAS.match(shape[4:]))


def prepare(args):
    cuts, taps, kinds = read_plan(args.plan)
    head, order, nets, tail = read_def(args.connect)
    anchors = []
    report = []
    for name, kind in kinds.items():
        if name not in nets:
            fail(f"changed net {name} is not in {args.connect}")
        header, elements = split_entry(nets[name])
        if kind in ("new", "tie"):
            for element in elements:
                layer, shape, _ = geometry(element)
                if not editable(layer, shape, args.any_layer):
                    fail(f"{name} is routed again but holds {element}")
            nets[name] = join_entry(header, [])
        elif kind == "cut":
            kept, removed, end = cut_at_pin(name, elements, cuts[name])
            nets[name] = join_entry(header, kept)
            anchors.append((name, *end))
            report.append(f"{name}: cut {len(removed)} elements at the pin, rejoined at {end[0]} ({end[1]} {end[2]})")
            report += [f"    removed {element}" for element in removed]
        elif kind == "tap":
            anchors.append((name, *taps[name]))
        else:
            fail(f"unknown kind {kind} of {name}")
    write_def(args.out, head, order, nets, tail)
    with open(args.anchors, "w") as handle:
        for anchor in anchors:
            handle.write(" ".join(str(value) for value in anchor) + "\n")
    print("\n".join(report))
    print(f"B1 PREPARE DONE: {len(kinds)} changed nets, {len(anchors)} joined to their kept wires")


def splice(args):
    cuts, taps, kinds = read_plan(args.plan)
    head, order, nets, tail = read_def(args.connect)
    scratch = read_def(args.routed)[2]
    prepared = read_def(args.prepared)[2]
    start_head, start_order, start_nets, start_tail = read_def(args.start)
    if head.split("\nNETS")[0] != start_head.split("\nNETS")[0] or tail != start_tail:
        fail("outside the NETS section the connected design differs from the start")
    added = 0
    for name, kind in kinds.items():
        header = split_entry(nets[name])[0]
        kept = split_entry(prepared[name])[1]
        if name not in scratch:
            fail(f"the router's design has no net {name}")
        routed = split_entry(scratch[name])[1]
        if kind == "tap":
            for element in kept:
                shape = geometry(element)
                # the router may drop a minimum-area patch where its branch now gives the area
                if shape[1] != "patch" and not covered(shape, [geometry(other) for other in routed]):
                    fail(f"{name}: the router moved a wire that the tap keeps, {element}")
            kept = []
        new = [element for element in routed if element not in kept]
        for element in new:
            layer, shape, _ = geometry(element)
            if not editable(layer, shape, args.any_layer):
                fail(f"{name}: the router drew {element}, outside Metal1 to Metal3")
        if not new and kind != "tie":
            fail(f"{name}: the router added no wire")
        nets[name] = join_entry(header, kept + new)
        added += len(new)
    for name in start_order:
        if name not in kinds and nets.get(name) != start_nets[name]:
            fail(f"net {name} changed, though it is not on the plan")
    frozen = re.compile(r"^(Metal[45]|TopMetal|Via[34]|TopVia)")
    for name in start_order if not args.any_layer else ():
        before = [element for element in split_entry(start_nets[name])[1] if frozen.match(element)]
        after = [element for element in split_entry(nets[name])[1] if frozen.match(element)]
        if before != after:
            fail(f"net {name}: its wires from Via3 up changed")
    write_def(args.out, head, order, nets, tail)
    print(f"B1 SPLICE DONE: {len(kinds)} nets changed, {added} routing elements added, "
          f"{len(order) - len(start_order)} nets new")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--connect", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--anchors", required=True)
    first.add_argument("--any-layer", action="store_true", help="a changed net may hold wires on any layer")
    second = steps.add_parser("splice")
    second.add_argument("--start", required=True)
    second.add_argument("--connect", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--prepared", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--any-layer", action="store_true", help="a changed net may be routed on any layer")
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else splice(args)


if __name__ == "__main__":
    main()
