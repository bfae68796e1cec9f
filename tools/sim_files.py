#!/usr/bin/env python3
"""File list for the four-state simulator: a design's files, the bench's and the kit's models."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", help="a folder that stands in for rtl/")
parser.add_argument("--bench", action="store_true", help="add the design's bench files")
parser.add_argument("--check", action="store_true", help="fail where a design or bench file is missing")
parser.add_argument("files", nargs="*", help="further files after the design's")
args = parser.parse_args()

design = json.load(open(args.design))
files = list(design["files"])
if args.rtl:
    files = [os.path.join(args.rtl, path[len("rtl/"):]) if path.startswith("rtl/") else path for path in files]
if args.bench:
    files += design["bench"]["files"]
if args.check:
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("missing: " + " ".join(missing))

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
models = os.path.join(kit, "sg13g2_sram", "verilog")
cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
print("-DFUNCTIONAL")
print("\n".join(files + args.files))
for macro in ("2P_256x32", "1P_256x64", "1P_256x48", "1P_256x32"):
    print(os.path.join(models, "RM_IHPSG13_%s_c2_bm_bist.v" % macro))
print(os.path.join(models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
print(os.path.join(models, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
print(os.path.join(cells, "sg13g2_udp.v"))
print(os.path.join(cells, "sg13g2_stdcell.v"))
