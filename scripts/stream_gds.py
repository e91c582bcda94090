# Stream the final layout to GDS
#
# Run as: klayout -zz -rd def=DEF -rd out=GDS -r scripts/stream_gds.py
# The DEF is read with the kit's LEFs and the flow platform's layer map, the
# abstracts are replaced by the kit's cell and SRAM layouts, and only the
# design's tree is written.

import os
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TOP = "parsley_uba"
SRAMS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

# read the DEF
# The LEFs are named by absolute path, because paths in a technology file
# count from the DEF's folder and a missing LEF drops the vias silently.
tech = pya.Technology()
tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(PLATFORM, "sg13g2.map")
config.lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
config.read_lef_with_def = False
layout = pya.Layout()
print("stream_gds: reading", def_path := globals()["def"])
layout.read(def_path, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"stream_gds: no cell {TOP} in {def_path}")

# replace the abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layouts = [os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
          [os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]
for path in layouts:
    print("stream_gds: merging", path)
    layout.read(path)

# keep the design's tree alone
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(TOP).copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        # The SRAMs' bit-cell kit has empty helper cells by design.
        if cell.name.startswith("RM_IHPSG13_") and "BITKIT" in cell.name:
            continue
        print("stream_gds: empty cell", cell.name)
        errors += 1
    elif cell.name != TOP and cell.parent_cells() == 0:
        print("stream_gds: orphan cell", cell.name)
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} faults, no GDS written")

final.write(globals()["out"])
print("stream_gds: wrote", globals()["out"], "with", final.cells(), "cells")
