# Picture of an ECO's region on the top
#
# Reads the ECO's final DEF and the database's DEF before the ECO (cells only,
# no wires), and draws the area around the cells that the ECO added: standard
# cells grey, macros blue, added cells red, added registers dark red, and the
# cells that the ECO removed as outlines where they stood before. Fails if it
# finds no added cell or a master without a LEF size.
#
# DEF       ECO's final DEF
# BASE_DEF  the database's DEF before the ECO
# LEFS      technology, cell and macro LEFs
# PREFIX    name prefix of the added gates and buffers (eco1_)
# REGISTERS fnmatch patterns of the added registers
# IMAGE, IMAGE_WIDTH, TITLE

import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

lef_paths = os.environ["LEFS"].split()
prefix = os.environ["PREFIX"]
register_patterns = os.environ["REGISTERS"].split()
image_path = os.environ["IMAGE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))
title = os.environ.get("TITLE", "ECO")

sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


def read_cells(path):
    """Placed cell boxes by instance name, in um."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_lef_pins",
                   "produce_obstructions", "produce_blockages", "produce_pins", "produce_labels", "produce_regions"):
        setattr(config, switch, False)
    config.separate_groups = True
    options.lefdef_config = config
    layout = db.Layout()
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    layout.read(path, options)
    tl.Logger.set_verbosity(verbosity)
    key = options.lefdef_config.instance_property_name
    boxes = {}
    missing = set()
    for inst in layout.top_cell().each_inst():
        members = list(inst.cell.each_inst()) if inst.cell.name.startswith("GROUP_") or inst.cell.name == "NOGROUP" else [inst]
        for member in members:
            master = member.cell.name
            if master.startswith("VIA_"):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            width, height = sizes[master]
            box = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(member.cplx_trans)
            boxes[member.property(key)] = (master, box.to_dtype(layout.dbu))
    if missing:
        sys.exit(f"ECO picture: masters missing from the LEFs: {' '.join(sorted(missing))}")
    return boxes


after = read_cells(os.environ["DEF"])
before = read_cells(os.environ["BASE_DEF"])


def is_register(name):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in register_patterns)


added = {name: box for name, (master, box) in after.items() if name.startswith(prefix) and name not in before}
registers = {name: box for name, (master, box) in after.items() if is_register(name) and name not in before}
# Fill, decap and antenna cells are taken out and put back around new cells
# under new names, so they are not counted as removed.
FILLERS = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
removed = {name: box for name, (master, box) in before.items() if name not in after and not master.startswith(FILLERS)}
print(f"ECO picture: {len(added)} added cells, {len(registers)} added registers, {len(removed)} removed cells")
if not added or not registers:
    sys.exit("ECO picture: no added cell or register found")

# window around the added cells, at least a third as tall as it is wide
window = db.DBox()
for box in list(added.values()) + list(registers.values()):
    window += box
margin = 20.0
width = window.width() + 2 * margin
height = max(window.height() + 2 * margin, width / 3)
window = db.DBox(window.left - margin, window.center().y - height / 2, window.right + margin, window.center().y + height / 2)

styles = {
    "cells": (0xd0d0d0, 0xa0a0a0, 0),
    "macros": (0xc9daf8, 0x3c78d8, 0),
    "removed": (0xffffff, 0x1155cc, 1),
    "added": (0xe06666, 0xcc0000, 0),
    "registers": (0x990000, 0x660000, 0),
    "text": (0x202020, 0x202020, 0),
}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(styles, start=1)}


def draw(kind, box):
    canvas.shapes(layers[kind]).insert(box.to_itype(picture.dbu))


font = db.TextGenerator.default_generator()


def write(text, x, y, size):
    glyphs = font.text(text, picture.dbu, size / (font.height() * font.dbu()))
    canvas.shapes(layers["text"]).insert(glyphs.moved(round(x / picture.dbu), round(y / picture.dbu)))


for name, (master, box) in after.items():
    if not box.overlaps(window) or name in added or name in registers:
        continue
    draw("macros" if master.startswith("RM_") or master == "pce_tile" else "cells", box & window)
for box in removed.values():
    if box.overlaps(window):
        draw("removed", box)
for box in added.values():
    draw("added", box)
for box in registers.values():
    draw("registers", box)

label = window.height() * 0.05
write(title.upper(), window.left, window.top + 0.8 * label, 1.2 * label)
legend = (("added", "ADDED CELL"), ("registers", "ADDED REGISTER"), ("removed", "REMOVED CELL, AS IT STOOD"),
          ("cells", "UNCHANGED CELL"), ("macros", "MACRO"))
x = window.left
for kind, text in legend:
    draw(kind, db.DBox(x, window.bottom - 2.2 * label, x + 1.5 * label, window.bottom - 1.2 * label))
    write(text, x + 2.0 * label, window.bottom - 2.1 * label, 0.8 * label)
    x += (len(text) * 0.62 + 3.5) * label

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (kind, (fill, frame, dither)) in enumerate(styles.items(), start=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = db.DBox(window.left - label, window.bottom - 3.0 * label, window.right + label, window.top + 2.5 * label)
image_height = round(image_width * target.height() / target.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 2, 0, target, False)
print(f"ECO picture: {image_path}, {image_width} x {image_height} px, window {window.left:.1f} {window.bottom:.1f} "
      f"{window.right:.1f} {window.top:.1f} um")
