import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, boxes_file, png_file = sys.argv[1:]
UNIT_COLOURS = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#9a6324", "#808000"]
STYLES = {"tile": "#c8d7ea", "sram": "#707070", "clock": "#000000", "buffer": "#b0b0b0", "label": "#000000"}

# BOXES
# Physical-only cells are left out. Repair and clock cells carry no unit in their names, so they form classes of
# their own.
records = []
database_units = 1000  # per micron in the kit's technology LEF
for kind, name, *corners in (line.split() for line in open(boxes_file)):
    if kind == "cell":
        if re.match(r"(FILLER|TAP|PHY|decap)", name):
            continue
        if name.startswith("clock"):
            name = "clock"
        elif not name.startswith("u_"):
            name = "buffer"
    elif kind == "macro":
        name = "tile" if name == "tile" else "sram"
    else:
        continue
    records.append((kind, name, db.DBox(*(int(value) / database_units for value in corners))))
counts = collections.Counter(name for kind, name, box in records if kind == "cell" and name.startswith("u_"))
units = [unit for unit, _ in counts.most_common(len(UNIT_COLOURS))]
styles = dict(STYLES, **dict(zip(units, UNIT_COLOURS)))

# LAYOUT
# Only the top's own routing on M2 to M7 is drawn, faintly. The tiles' and cells' insides stay hidden, so each tile
# and SRAM reads as one block.
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
for layer in layout.layer_indexes():
    for shape in list(top.shapes(layer).each(db.Shapes.STexts)):
        top.shapes(layer).erase(shape)
overlay = {}
for name in ["buffer", "clock"] + units[::-1] + ["sram", "tile", "label"]:
    overlay[name] = layout.layer(db.LayerInfo(1000 + len(overlay), 0, name))
for kind, name, box in records:
    if name in overlay:
        top.shapes(overlay[name]).insert(box)

# LABELS
# The macros are named where they sit, the units in a legend east of the die.
text_size = 6.0
for kind, name, box in records:
    if kind == "macro":
        label = "corr_tile" if name == "tile" else "SRAM"
        text = db.DText(label, db.DTrans(box.center()), text_size, 0)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(overlay["label"]).insert(text)
die = top.dbbox()
legend = [(name, name) for name in units] + [("clock", "clock tree"), ("buffer", "repair buffers")]
for row, (name, label) in enumerate(legend):
    y = die.top - 12 - 16 * row
    top.shapes(overlay[name]).insert(db.DBox(die.right + 10, y - 4, die.right + 18, y + 4))
    top.shapes(overlay["label"]).insert(db.DText(label, db.DTrans(db.DPoint(die.right + 22, y - 3)), text_size, 0))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "6")
view.show_layout(layout, False)
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier_levels = 1
routing = {f"M{index}" for index in range(2, 8)}
for entry in view.each_layer():
    words = entry.name.split() if entry.name else []
    if entry.source_layer >= 1000:
        colour = int(styles[entry.source_name].lstrip("#"), 16) if entry.source_name in styles else 0
        entry.visible = True
        entry.fill_color = colour
        entry.frame_color = colour
        entry.dither_pattern = 0
    else:
        entry.visible = "drawing" in words and bool(routing & set(words))
        entry.fill_color = 0xeaeaea
        entry.frame_color = 0xeaeaea
        entry.dither_pattern = 0
view.zoom_box(db.DBox(die.left - 5, die.bottom - 5, die.right + 110, die.top + 5))
view.save_image(png_file, 1800, 800)
print("units: " + ", ".join(f"{name} {styles[name]}" for name in units + list(STYLES)))
