# Routed DEF to GDS, with the cells kept as instances of their own layouts

import glob
import os
import sys

import klayout.db as db

platform = os.path.abspath(platform)
block_files = blocks.split()
block_gds = [os.path.abspath(path) for path in block_files if path.endswith(".gds")]
block_lef = [os.path.abspath(path) for path in block_files if path.endswith(".lef")]

# Reader settings
# The layer map is the platform's. Every LEF is named by its full path, because
# the technology file names them relative to the DEF's folder, and a LEF that
# is not found loses the DEF's vias with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeram_256x64")] + \
    block_lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cells.split()] + block_gds

layout = db.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF")

# Cells without a layout
# Only the SRAM macros may be empty: the kit ships their abstracts alone.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0)
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"gds: {len(unexpected)} cells have no layout, first {unexpected[0]}")

# Only the design's own tree is written, so nothing stands above its top cell.
written = db.Layout()
written.dbu = layout.dbu
written.create_cell(design).copy_tree(top)
# No time stamps, so that the same DEF gives the same file, which the sign-off identifies by content.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
written.write(output, save_options)
print(f"gds: wrote {output} with {written.cells()} cells, {len(empty)} without layout")
