# Floorplan picture of the top

import os
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

def_path = os.environ["DEF"]
lef_paths = os.environ["LEFS"].split()
image_path = os.environ["IMAGE"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))

# macro sizes from the LEFs, in um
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
print(f"Floorplan picture: {len(sizes)} macros in {len(lef_paths)} LEFs")

# Read the DEF without wires, keeping its groups as cells, so that each
# region keeps its name.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_pins = False
config.produce_labels = True
config.produce_regions = True
config.separate_groups = True
options.lefdef_config = config
design = db.Layout()

# Quiet the reader while it reads, because it warns of every wiring layer
# that it skips.
verbosity = tl.Logger.verbosity
tl.Logger.set_verbosity(-1)
design.read(def_path, options)
tl.Logger.set_verbosity(verbosity)
top = design.top_cell()
dbu = design.dbu
name_key = options.lefdef_config.instance_property_name
die = top.bbox()
print(f"Floorplan picture: {top.name} die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")


def placed_box(inst):
    width, height = sizes[inst.cell.name]
    return db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(inst.cplx_trans)


# sort the instances by kind
tiles = {}
srams = {}
cells = []
regions = {}
unknown = set()
region_layer = next((index for index in design.layer_indexes() if design.get_info(index).name == "REGIONS"), None)
for inst in top.each_inst():
    group = inst.cell.name
    members = [inst]
    if group.startswith("GROUP_") or group == "NOGROUP":
        members = list(inst.cell.each_inst())
        if region_layer is not None:
            for shape in inst.cell.shapes(region_layer).each():
                regions[group[len("GROUP_"):]] = shape.bbox()
    for member in members:
        if member.cell.name not in sizes:
            if not member.cell.name.startswith("VIA_"):
                unknown.add(member.cell.name)
            continue
        name = member.property(name_key)
        box = placed_box(member)
        if member.cell.name == "pce_tile":
            tiles[name] = box
        elif name.endswith(".u_mem"):
            srams[name[:-len(".u_mem")]] = box
        else:
            cells.append(box)
print(f"Floorplan picture: {len(tiles)} tiles, {len(srams)} SRAMs, {len(cells)} cells, {len(regions)} regions")
if unknown:
    sys.exit(f"Floorplan picture: masters missing from the LEFs: {' '.join(sorted(unknown))}")
if len(tiles) != 4 or len(srams) != 12:
    sys.exit("Floorplan picture: expected 4 tiles and 12 SRAMs")

# pin positions by port
pins = {}
for layer in design.layer_indexes():
    for shape in top.shapes(layer).each():
        if shape.is_text():
            port = shape.text_string.split("[")[0]
            pins.setdefault(port, []).append(shape.text_pos.to_dtype(dbu))
if "sym_in" not in pins:
    sys.exit("Floorplan picture: no sym_in pins in the DEF")

# picture layers in drawing order: fill, frame, dither pattern
styles = {
    "core": (0xf3f3f3, 0x606060, 0),
    "cells": (0xb0b0b0, 0xb0b0b0, 0),
    "tiles": (0xc9daf8, 0x3c78d8, 0),
    "feeder": (0xf9cb9c, 0xb45f06, 0),
    "bank0": (0xb6d7a8, 0x38761d, 0),
    "bank1": (0xa2c4c9, 0x134f5c, 0),
    "capture": (0xe06666, 0xcc0000, 0),
    "stage": (0xb4a7d6, 0x674ea7, 5),
    "stage_cells": (0x674ea7, 0x674ea7, 0),
    "bus": (0xc27ba0, 0x741b47, 9),
    "marks": (0x404040, 0x404040, 0),
    "text": (0x202020, 0x202020, 0),
}
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("floorplan")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(styles, start=1)}


def draw(kind, shape):
    canvas.shapes(layers[kind]).insert(shape.to_itype(dbu))


# KLayout's vector font has capitals only, so every label is in capitals.
font = db.TextGenerator.default_generator()


def write(text, x, y, height, anchor="center"):
    glyphs = font.text(text, dbu, height / (font.height() * font.dbu()))
    bounds = glyphs.bbox()
    dx = {"center": -bounds.center().x, "left": 0, "right": -bounds.right}[anchor]
    canvas.shapes(layers["text"]).insert(glyphs.moved(round(x / dbu) + dx, round(y / dbu) - bounds.center().y))


die_box = die.to_dtype(dbu)
tiles = {name: box.to_dtype(dbu) for name, box in tiles.items()}
srams = {name: box.to_dtype(dbu) for name, box in srams.items()}
regions = {name: box.to_dtype(dbu) for name, box in regions.items()}
label = die_box.height() * 0.03

# Mark the cells in the pass-through stage regions by position. The reader
# drops group members whose names hold escaped brackets, the stage
# registers among them.
stages = [box for name, box in regions.items() if name.startswith("pass_stage")]
draw("core", die_box)
stage_count = 0
for box in cells:
    box = box.to_dtype(dbu)
    if any(stage.contains(box.center()) for stage in stages):
        draw("stage_cells", box)
        stage_count += 1
    else:
        draw("cells", box)
print(f"Floorplan picture: {stage_count} cells in {len(stages)} pass-through stage regions")

# tiles with the array rows they hold
for index, (name, box) in enumerate(sorted(tiles.items())):
    draw("tiles", box)
    write(f"TILE {index}", box.center().x, box.center().y + label, 2.5 * label)
    write(f"ROWS {index} AND {7 - index}", box.center().x, box.center().y - 1.6 * label, 1.2 * label)

# SRAMs by bank
for name, box in srams.items():
    bank = name[len("u_fbank")]
    ram = name[-1]
    draw("feeder" if name.startswith("u_fbank") else "bank" + bank, box)
    write(f"BANK {bank} RAM {ram}", box.center().x, box.center().y, label)

# placement regions of the read data rows and the pass-through stages
for name, box in regions.items():
    if name.startswith("pass_stage"):
        draw("stage", box)
        write("STAGE " + {"one": "1", "two": "2"}[name.split("_")[-1]], box.center().x, box.bottom - 0.6 * label, 0.8 * label)
    else:
        draw("capture", box)

# Draw the symbol bus over the span of its pins, because the placed DEF has
# no wires.
bus_bottom = min(point.y for point in pins["sym_in"])
bus_top = max(point.y for point in pins["sym_in"])
arrow = die_box.width() * 0.05
draw("bus", db.DBox(-arrow, bus_bottom, die_box.right + arrow, bus_top))
for tip in (die_box.left, die_box.right + arrow):
    draw("bus", db.DPolygon([db.DPoint(tip, bus_bottom - 0.5 * label), db.DPoint(tip + 0.6 * arrow, (bus_bottom + bus_top) / 2),
                             db.DPoint(tip, bus_top + 0.5 * label)]))
write("SYM_IN", -0.2 * label, bus_bottom - 1.4 * label, label, "right")
write("SYM_OUT", die_box.right + arrow, bus_top + 1.4 * label, label)

# pin groups on the north and south edges
edge = 0.012 * die_box.height()
pin_groups = (
    ("EST_*", ("est_",)),
    ("CLOCKS, RESETS, SCAN", ("clk", "rst_n", "aclk", "aresetn", "scan_", "test_mode")),
    ("AXI4-LITE, IRQ", ("s_axi_", "irq")),
    ("COEF_*", ("coef_",)),
)
for text, prefixes in pin_groups:
    points = [point for port, spots in pins.items() if port.startswith(prefixes) for point in spots]
    left = min(point.x for point in points)
    right = max(point.x for point in points)
    if points[0].y > die_box.center().y:
        draw("marks", db.DBox(left, die_box.top, right, die_box.top + edge))
        write(text, (left + right) / 2, die_box.top + edge + 0.8 * label, label)
    else:
        draw("marks", db.DBox(left, die_box.bottom - edge, right, die_box.bottom))
        write(text, (left + right) / 2, die_box.bottom - edge - 0.8 * label, label)

# strips named beside the die, each with a bar over its height
def span(boxes):
    return min(box.bottom for box in boxes), max(box.top for box in boxes)


feeder = span([box for name, box in srams.items() if name.startswith("u_fbank")])
tile_row = span(tiles.values())
bank0 = span([box for name, box in srams.items() if name.startswith("u_obank0")])
bank1 = span([box for name, box in srams.items() if name.startswith("u_obank1")])
strips = (
    ("FEEDER STRIP", feeder),
    ("NORTH BAND", (tile_row[1], feeder[0])),
    ("TILE ROW", tile_row),
    ("OUTPUT BANK 0", bank0),
    ("WRITER CHANNEL", (bank1[1], bank0[0])),
    ("OUTPUT BANK 1", bank1),
)
bar = die_box.right + 1.9 * arrow
for text, (bottom, top_edge) in strips:
    draw("marks", db.DBox(bar, bottom + 0.1 * label, bar + 0.15 * label, top_edge - 0.1 * label))
    write(text, bar + 0.6 * label, (bottom + top_edge) / 2, label, "left")
strip_right = bar + 0.6 * label + max(len(text) for text, _ in strips) * 0.75 * label

# legend below the die
legend = (
    ("tiles", "TILE (PCE_TILE)"),
    ("feeder", "FEEDER SRAM"),
    ("bank0", "OUTPUT BANK 0 SRAM"),
    ("bank1", "OUTPUT BANK 1 SRAM, MIRRORED"),
    ("cells", "TOP STANDARD CELLS"),
    ("capture", "SRAM READ DATA ROWS"),
    ("stage", "PASS-THROUGH STAGE REGION"),
    ("stage_cells", "CELLS IN A STAGE REGION"),
    ("bus", "SYMBOL BUS LANES"),
)
columns = 3
column_width = (strip_right + arrow) / columns
row_height = 2.0 * label
legend_top = die_box.bottom - edge - 2.8 * label
for index, (kind, text) in enumerate(legend):
    x = -arrow + (index % columns) * column_width
    y = legend_top - (index // columns) * row_height
    draw(kind, db.DBox(x, y - label, x + 2.4 * label, y))
    write(text, x + 3.0 * label, y - 0.5 * label, label, "left")
legend_bottom = legend_top - (len(legend) + columns - 1) // columns * row_height

# title
title_y = die_box.top + edge + 3.0 * label
write(f"{top.name.upper()} AFTER PLACEMENT, {die_box.width():,.2f} X {die_box.height():,.2f} UM",
      (strip_right - arrow) / 2, title_y, 1.3 * label)

# render on white, twice oversampled
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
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
margin = 0.02 * die_box.width()
target = db.DBox(-arrow - 2 * label - margin, legend_bottom - margin, strip_right + margin, title_y + label + margin)
image_height = round(image_width * target.height() / target.width())
view.save_image_with_options(image_path, image_width, image_height, 0, 2, 0, target, False)
print(f"Floorplan picture: {image_path}, {image_width} x {image_height} px, {os.path.getsize(image_path)} bytes")
