# Stream a routed block's DEF to GDS, run as: klayout -zz -r flow/gds.py -rd block=NAME -rd platform=DIR [-rd blocks=A,B]
import glob
import os

import pya


# KLayout ends a script that calls sys.exit with status 0 and drops the
# message, so a failed check raises instead.
def fail(message):
    raise RuntimeError(message)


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

# hardened blocks placed in this one, by their own views and layouts
hardened = [name for name in globals().get("blocks", "").split(",") if name]
config.lef_files = config.lef_files + [os.path.abspath(f"build/{name}/views/{name}.lef") for name in hardened]

# Standard cells take their drawn layout from the kit's GDS. The kit has no
# layout of the memories, so they stay empty cells that name their macro.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(block_def, options)

# A hardened block's stream holds the kit's cells too. Its cell is emptied
# and made a ghost, so that reading the stream fills it, while the kit's
# cells that the tile already holds are kept and not read twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in hardened:
    cell = layout.cell(name)
    if cell is None:
        fail(f"gds: {name} is not placed in {block}")
    cell.clear()
    cell.ghost_cell = True
    layout.read(os.path.abspath(f"build/{name}/final/{name}.gds"), merge)

top = layout.top_cells()
if len(top) != 1 or top[0].name != block:
    fail(f"gds: expected one top cell {block}, found {[cell.name for cell in top]}")

# Every cell below the top needs a layout of its own, except the memories.
# A hardened block counts as laid out only if it holds its own shapes.
used = {layout.cell(index).name for index in top[0].called_cells()}
empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).is_empty())
allowed = ("fakeram", "fakeregfile")
unexpected = [name for name in empty if not name.startswith(allowed)]
if unexpected:
    fail(f"gds: cells without layout: {unexpected}")
for name in hardened:
    cell = layout.cell(layout.cell_by_name(name))
    if cell is None or cell.bbox().empty() or not any(not cell.shapes(index).is_empty() for index in layout.layer_indexes()):
        fail(f"gds: hardened block {name} has no layout of its own")
renamed = sorted(name for name in used if "$" in name)
if renamed:
    fail(f"gds: cells defined twice and renamed: {renamed[:5]}")

layout.write(block_gds)
print(f"gds: {block_gds}, {len(used)} kinds of cell, left empty: {', '.join(empty) or 'none'}")
