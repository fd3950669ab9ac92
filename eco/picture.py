import collections
import csv
import os

import pya

width = int(globals().get("width", "1200"))
marker = 3.6
text_size = 7.0
label_size = 6.5
colours = {
    "logic": 0x2E7FD0,
    "buffer": 0x2E9E4F,
    "clock": 0xD01010,
    "flop": 0xE08A00,
}
labels = {
    "logic": "logic gate",
    "buffer": "buffer",
    "clock": "clock cell",
    "flop": "flop",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")

# LAYERS
styles = []


def add_layer(fill, frame, hollow=False, frame_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame, hollow, frame_width))
    return index


macro_layer = add_layer(0xECECEC, 0x909090)
die_layer = add_layer(0xFFFFFF, 0x000000, hollow=True, frame_width=2)
cell_layers = {kind: add_layer(colour, colour) for kind, colour in colours.items()}
text_layer = add_layer(0x000000, 0x000000)

# SHAPES
# KLayout exits with 0 on SystemExit, so a bad table raises RuntimeError.
if not os.path.isfile(table) or os.path.getsize(table) == 0:
    raise RuntimeError(f"eco picture: no table {table}")

die = None
macros = {}
counts = collections.Counter()
with open(table) as rows:
    for row in csv.DictReader(rows):
        kind = row["kind"]
        shape = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if kind == "die":
            die = shape
            top.shapes(die_layer).insert(shape)
        elif kind == "macro":
            macros.setdefault(int(row["name"][:-2]), []).append(shape)
            top.shapes(macro_layer).insert(shape)
        elif kind in cell_layers:
            counts[kind] += 1
            centre = shape.center()
            half = max(marker, shape.width(), shape.height()) / 2
            square = pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
            top.shapes(cell_layers[kind]).insert(square)
        else:
            raise RuntimeError(f"eco picture: unknown row kind {kind} in {table}")

if die is None or not macros or not counts:
    raise RuntimeError(f"eco picture: {table} lacks the die, the macros or new cells")

# BANK NAMES
# The highest bank number is the parity bank.
generator = pya.TextGenerator.default_generator()
parity = max(macros)
for bank, shapes in macros.items():
    west = min(shapes, key=lambda shape: shape.left)
    text = generator.text("P" if bank == parity else f"D{bank}", layout.dbu, label_size / 0.7)
    x = west.center().x - text.bbox().width() * layout.dbu / 2
    top.shapes(text_layer).insert(text.moved(round(x / layout.dbu), round((west.bottom + 4.0) / layout.dbu)))

# LEGEND
# One row under the die, each entry a swatch and its label. Text is drawn as polygons, since the
# view draws text objects in a small fixed font.
entries = [(macro_layer, "SRAM macro")]
entries += [(cell_layers[kind], f"new {labels[kind]} ({counts[kind]})") for kind in colours]
legend_y = die.bottom - 4.0 - text_size * 1.5
x = die.left + 4.0
for layer, label in entries:
    top.shapes(layer).insert(pya.DBox(x, legend_y, x + text_size, legend_y + text_size))
    text = generator.text(label, layout.dbu, text_size / 0.7)
    top.shapes(text_layer).insert(text.moved(round((x + text_size * 1.6) / layout.dbu), round(legend_y / layout.dbu)))
    x += text_size * 1.6 + text.bbox().width() * layout.dbu + text_size * 2

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, hollow, frame_width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
extent = pya.DBox(die.left - 2.0, legend_y - 3.0, die.right + 2.0, die.top + 2.0)
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image_with_options(image, width, height, 0, 2, 0, extent, False)
print(f"eco picture: {image}, {sum(counts.values())} new cells drawn")
