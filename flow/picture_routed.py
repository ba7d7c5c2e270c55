# Picture of a routed level from its DEF: cells, macros, supply straps and chip-bus bands

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.abspath(platform)
width = int(width)
block_lef = [os.path.abspath(path) for path in blocks.split()]

# Reader settings
# Signal wires are left out; supply wires, pins and DEF blockages each get a
# layer of their own, named by suffix.
cell_lef = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lef = [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeram_256x64")]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lef + macro_lef + block_lef
lefdef.read_lef_with_def = False
lefdef.produce_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_special_routing = True
lefdef.special_routing_suffix = ".SPNET"
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = True
lefdef.blockages_suffix = ".BLK"
lefdef.produce_cell_outlines = False
# Instance names, so that the spare clusters can be drawn apart
lefdef.instance_property_name = 1

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()

# Macro sizes and classes from the LEFs
sizes = {}
classes = {}
for path in cell_lef + macro_lef + block_lef:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1].rstrip(";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = db.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))
            elif name and words == ["END", name]:
                name = None

# Instance outlines by kind
# Fillers and taps are left out, so the cells show where the logic sits.
kinds = {"cells": db.Region(), "spares": db.Region(), "memories": db.Region(), "lanes": db.Region()}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if str(instance.property(1) or "").startswith("spare_"):
        kind = "spares"
    elif classes.get(master) != "BLOCK":
        kind = "cells"
    elif master in ("fakeram7_128x64", "fakeram_256x64"):
        kind = "memories"
    else:
        kind = "lanes"
    kinds[kind].insert(sizes[master].transformed(instance.trans))

# Die from the DEF's header
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["UNITS"]:
            def_units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            corners = [float(word) / def_units for word in words if word.lstrip("-").isdigit()]
            break
die = db.DBox(corners[0], corners[1], corners[2], corners[3])

# A spare cluster is one row high, so it is drawn grown by 1.5 um to show at page size.
kinds["spares"] = kinds["spares"].sized(round(1.5 / layout.dbu))
kinds["die"] = db.Region(die.to_itype(layout.dbu))

# Styles
# Each entry is a layer name, fill, frame and dither pattern (0 solid, 1 hollow,
# 9 hatched). The first entry is drawn on top, so it goes in last.
styles = [
    ("spares", 0xe8501c, 0x000000, 0),
    ("M7.BLK", 0x7030a0, 0x7030a0, 9),
    ("M7.SPNET", 0xc0185a, 0xc0185a, 0),
    ("M6.SPNET", 0xd9a020, 0xd9a020, 0),
    ("M5.SPNET", 0xd9a020, 0xd9a020, 0),
    ("M5.PIN", 0x1060d0, 0x1060d0, 0),
    ("M4.PIN", 0x1060d0, 0x1060d0, 0),
    ("memories", 0x3c9a46, 0x1f5f28, 0),
    ("lanes", 0xa9c6e6, 0x3d6c9e, 0),
    ("cells", 0x8a8a8a, 0x8a8a8a, 0),
    ("die", 0xffffff, 0x000000, 1),
]

# Picture layout
# Only the styled shapes are copied, flat, into a layout of their own, so the
# viewer draws no cell or via of the design.
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
picture_top = picture_layout.create_cell(top.name)
sources = []
for number, (name, fill, frame, dither) in enumerate(styles):
    if name in kinds:
        region = kinds[name].merged()
    elif name in names:
        region = db.Region(top.begin_shapes_rec(names[name]))
    else:
        continue
    picture_top.shapes(picture_layout.layer(number + 1, 0)).insert(region)
    sources.append((f"{number + 1}/0@1", fill, frame, dither))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
for source, fill, frame, dither in reversed(sources):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Height from the die's aspect
box = die
height = round(width * box.height() / box.width())
view.save_image_with_options(os.path.abspath(picture), width, height, 0, 1, 0, box.enlarged(box.width() * 0.01), False)
print(f"picture: {picture}, {width} x {height} px, {def_file}")
