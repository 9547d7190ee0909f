# GDS merge
#
# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF
#   -rd lefs='LEF ...' -rd cells='GDS ...' -rd technology=LYT -rd out_file=GDS
#   [-rd blocks='GDS ...'] [-rd allow_empty=REGEX] [-rd copy_pins=1]

import os
import re
import sys

import pya


def progress(text):
    print(f"== {text}", flush=True)


settings = {name: globals().get(name, "") for name in
            ("design", "def_file", "lefs", "blocks", "cells", "technology", "out_file", "allow_empty", "copy_pins")}
for name in ("design", "def_file", "lefs", "technology", "out_file"):
    if not settings[name]:
        sys.exit(f"gds.py: -rd {name}=... is missing")

# Read the DEF with the platform's layer map
# Every cell is left as an empty reference to be filled from the GDS
# libraries, so that cells stay instances. LEF paths are made absolute,
# because the reader takes relative ones from the DEF's folder.
technology = pya.Technology()
technology.load(settings["technology"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in settings["lefs"].split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
progress(f"read {settings['def_file']}")
merged = pya.Layout()
merged.read(settings["def_file"], options)
if merged.cell(settings["design"]) is None:
    sys.exit(f"gds.py: the DEF holds no cell {settings['design']}")

# Place the hardened blocks
# A block's vias may share a name with the design's own, so such a cell of
# the block is renamed and keeps its own layout.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for block in settings["blocks"].split():
    progress(f"read {block}")
    merged.read(block, block_options)

# Fill the cells from the GDS libraries
# The first file that holds a cell gives its layout, so the libraries never
# add to a cell that a block has brought.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for library in settings["cells"].split():
    progress(f"read {library}")
    merged.read(library, library_options)

# Keep the design's own tree alone
out = pya.Layout()
out.dbu = merged.dbu
top = out.create_cell(settings["design"])
top.copy_tree(merged.cell(settings["design"]))

# Stop on a cell without layout, unless it is allowed to be empty
allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
empty = []
for index in top.called_cells():
    cell = out.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"  {cell.name} has no layout and stays empty")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"gds.py: no layout for {', '.join(sorted(empty))}")

# Copy the design's pin shapes onto the drawn metal
# The DEF reader puts pins on datatype 251 alone. A level above reads the
# block's pins as metal only where they are drawn on datatype 0.
if settings["copy_pins"] == "1":
    copied = 0
    for index in out.layer_indexes():
        info = out.get_info(index)
        if info.datatype != 251:
            continue
        drawn = out.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
    print(f"  {copied} pin shapes copied to datatype 0")

# Write without timestamps, so that the same layout gives the same file
progress(f"write {settings['out_file']}")
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
out.write(settings["out_file"], options)
