#!/usr/bin/env python3
"""Digests of a layout's DEF and of its GDS layer by layer, and comparisons between them."""
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
DIGEST_LINE = re.compile(r"^(def|dbu|layer) (\S+)(?: (\S+))?$")


class Broken(Exception):
    pass


def layer_names():
    if not os.path.exists(LAYER_PROPERTIES):
        raise Broken(f"no layer properties at {LAYER_PROPERTIES}")
    names = {}
    for properties in ElementTree.parse(LAYER_PROPERTIES).iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"^(\d+/\d+)", properties.findtext("source") or "")
        if name and source:
            names.setdefault(source.group(1), name)
    if not names:
        raise Broken(f"{LAYER_PROPERTIES} names no layer")
    return names


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shape_entry(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    raise Broken(f"a shape of a kind that GDS does not hold: {shape}")


# per layer a hash over each cell's own shapes and its placed children that hold the layer, bottom up;
# names, properties and the order of records are left out, so the file's dates and cell order do not count
def gds_digests(path):
    if not os.path.exists(path):
        raise Broken(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()}
    below = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = {}
        for index in layers:
            own = [shape_entry(shape) for shape in cell.shapes(index).each()]
            if own:
                entries[index] = own
        for inst in cell.each_inst():
            placement = f"{inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
            for index, digest in below[inst.cell_index].items():
                entries.setdefault(index, []).append(f"cell {digest} {placement}")
        below[cell_index] = {index: hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()
                             for index, items in entries.items()}
    digests = {}
    for index, layer in layers.items():
        tops = sorted(below[top.cell_index()][index] for top in layout.top_cells() if index in below[top.cell_index()])
        if tops:
            digests[layer] = hashlib.sha256("\n".join(tops).encode()).hexdigest()
    return f"{layout.dbu:.6g}", digests


def layer_order(layer):
    return tuple(int(part) for part in layer.split("/"))


def write(args):
    start = time.time()
    dbu, digests = gds_digests(args.gds)
    names = layer_names()
    lines = [f"# written by scripts/layout_digest.py {args.how}",
             f"def {file_digest(args.def_file)} {os.path.getsize(args.def_file)}",
             f"dbu {dbu}"]
    lines += [f"layer {layer} {digests[layer]}" for layer in sorted(digests, key=layer_order)]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    for layer in sorted(digests, key=layer_order):
        print(f"{layer:8s} {names.get(layer, 'unnamed'):22s} {digests[layer]}")
    print(f"{args.out}: DEF and {len(digests)} GDS layers, {time.time() - start:.0f} s")


def read_digest(path):
    found = {"layer": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = DIGEST_LINE.match(line)
            if not match:
                raise Broken(f"{path}:{number}: unparsed line: {line}")
            kind, first, second = match.groups()
            if kind == "layer":
                found["layer"][first] = second
            else:
                found[kind] = (first, second)
    if "def" not in found or "dbu" not in found or not found["layer"]:
        raise Broken(f"{path} lacks the DEF, the unit or the layers")
    return found


def layer_label(layer, names):
    return f"{layer} {names.get(layer, 'unnamed')}"


def check(args):
    start = time.time()
    names = layer_names()
    expected = read_digest(args.digest)
    failures = []
    def_digest = file_digest(args.def_file)
    if def_digest == expected["def"][0]:
        print(f"equal   def {args.def_file} sha256 {def_digest[:16]}, {os.path.getsize(args.def_file)} bytes")
    else:
        failures.append(f"def {args.def_file} sha256 {def_digest[:16]}, {os.path.getsize(args.def_file)} bytes, "
                        f"the digest has {expected['def'][0][:16]}, {expected['def'][1]} bytes")
    dbu, digests = gds_digests(args.gds)
    if dbu != expected["dbu"][0]:
        failures.append(f"gds {args.gds} has a unit of {dbu} um, the digest {expected['dbu'][0]} um")
    for layer in sorted(set(digests) | set(expected["layer"]), key=layer_order):
        if layer not in digests:
            failures.append(f"layer {layer_label(layer, names)} is missing from {args.gds}")
        elif layer not in expected["layer"]:
            failures.append(f"layer {layer_label(layer, names)} is not in the digest")
        elif digests[layer] != expected["layer"][layer]:
            failures.append(f"layer {layer_label(layer, names)} differs")
    equal = sum(1 for layer in digests if expected["layer"].get(layer) == digests[layer])
    print(f"equal   gds {args.gds}: {equal} of {len(expected['layer'])} layers")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(failures)} differences in {time.time() - start:.0f} s")
    return 1 if failures else 0


def compare(args):
    start = time.time()
    names = layer_names()
    _, before = gds_digests(args.before)
    _, after = gds_digests(args.after)
    allowed = set(args.may_differ)
    differ, equal, outside = [], [], []
    for layer in sorted(set(before) | set(after), key=layer_order):
        label = layer_label(layer, names)
        if before.get(layer) == after.get(layer):
            equal.append(label)
            continue
        differ.append(label)
        if allowed and names.get(layer, "unnamed").split(".")[0] not in allowed:
            outside.append(label)
    print(f"{args.before} against {args.after}, {len(before)} and {len(after)} layers")
    print(f"differ  {len(differ):3d}  " + (", ".join(differ) or "none"))
    print(f"equal   {len(equal):3d}  " + (", ".join(equal) or "none"))
    for label in outside:
        print(f"FAIL  layer {label} differs, and only {' '.join(args.may_differ)} may change")
    print(f"compared in {time.time() - start:.0f} s")
    return 1 if outside else 0


# test copies: one square of 1 um added in the top cell's lower left corner, or every cell's shapes
# written in reverse order, which must not change a digest
def mutate(args):
    layout = db.Layout()
    layout.read(args.gds)
    if args.reverse:
        for cell in layout.each_cell():
            for index in layout.layer_indexes():
                shapes = cell.shapes(index)
                copy = db.Shapes()
                for shape in reversed(list(shapes.each())):
                    copy.insert(shape)
                shapes.clear()
                for shape in copy.each():
                    shapes.insert(shape)
        change = "the shapes of every cell in reverse order"
    else:
        layer, datatype = (int(part) for part in args.layer.split("/"))
        top = layout.top_cell()
        corner = top.bbox().p1
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(corner.x, corner.y, corner.x + 1000, corner.y + 1000))
        change = f"a square added on {args.layer}"
    layout.write(args.out)
    print(f"{args.out}: {args.gds} with {change}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="write the digests of a DEF and its GDS")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--how", required=True, help="the command and the layout, for the first line")
    command = commands.add_parser("check", help="compare a DEF and its GDS with a digest file")
    command.add_argument("digest")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--gds", required=True)
    command = commands.add_parser("compare", help="list the layers in which two GDS files differ")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--may-differ", nargs="*", default=[], help="layer names, such as Metal2, that may differ")
    command = commands.add_parser("mutate", help="copy a GDS with a square added on a layer, or its shapes reordered")
    command.add_argument("gds")
    command.add_argument("out")
    change = command.add_mutually_exclusive_group(required=True)
    change.add_argument("--layer", help="layer/datatype")
    change.add_argument("--reverse", action="store_true")
    args = parser.parse_args()
    try:
        status = {"write": write, "check": check, "compare": compare, "mutate": mutate}[args.command](args)
    except (Broken, OSError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
