import os
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")


def fail(message):
    print(f"GDS-ERROR: {message}", file=sys.stderr)
    os._exit(1)


def view(master, kind):
    for folder in (f"{platform}/{kind}", f"{kit}/sg13g2_sram/{kind}"):
        path = f"{folder}/{master}.{kind}"
        if os.path.exists(path):
            return path
    fail(f"no {kind} view of {master}")


masters = macros.split()
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [view(m, "lef") for m in masters]
gds_files = [f"{platform}/gds/sg13g2_stdcell.gds"] + [view(m, "gds") for m in masters]

# LEF paths are given in full, since the .lyt would look for them beside the DEF
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lefs
config.read_lef_with_def = False

# cells come from their GDS, never from LEF abstracts
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design:
    fail(f"top cell is {top.name}, not {design}")

# the SRAM views hold a few empty leaf cells of their own, so only the placed cells are judged
empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
if empty:
    fail(f"{len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")

layout.write(gds_out)
print(f"{gds_out}: {layout.cells()} cells, top {top.name}")
