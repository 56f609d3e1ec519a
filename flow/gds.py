# Stream a routed block's DEF to GDS, run as: klayout -zz -r flow/gds.py -rd block=NAME -rd platform=DIR
import glob
import os
import sys

import pya

block_def = f"build/{block}/final/{block}.def"
block_gds = f"build/{block}/final/{block}.gds"

# The kit's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so every LEF is named here by its full path instead, or the
# vias of the routing would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", f"{memory}.lef") for memory in ("fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x128")]
config.read_lef_with_def = False

# Standard cells take their drawn layout from the kit's GDS. The kit has no
# layout of the memories, so they stay empty cells that name their macro.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(block_def, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != block:
    sys.exit(f"gds: expected one top cell {block}, found {[cell.name for cell in top]}")

used = {layout.cell(instance.cell_index).name for instance in top[0].each_inst()}
empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).is_empty())
allowed = ("fakeram", "fakeregfile")
unexpected = [name for name in empty if not name.startswith(allowed)]
if unexpected:
    sys.exit(f"gds: cells without layout: {unexpected}")

layout.write(block_gds)
print(f"gds: {block_gds}, {len(used)} kinds of cell, left empty: {', '.join(empty) or 'none'}")
