# KLayout batch script. flow.mk passes layout, lefs and image with -rd, and density, layers and
# width where it wants them.
import pya

shown = globals().get("layers", "M9 M4.PIN M5.PIN").split()
width = int(globals().get("width", "2400"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True

# LAYOUT
view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    layer.visible = "OUTLINE" in name or any(name.startswith(layer_name) for layer_name in shown)
view.zoom_fit()
extent = view.cellview(0).cell.dbbox()
height = max(200, int(width * extent.height() / extent.width()))
view.zoom_box(extent)
view.save_image(image, width, height)

if "density" not in globals():
    raise SystemExit(0)

# DENSITY MAP
# Cell area per bin, from white (empty) to red (full), drawn in a layout of its own with the
# macros in grey.
heat = pya.Layout()
heat.dbu = 0.001
top = heat.create_cell("density")
levels = [heat.layer(level, 0) for level in range(11)]
macros = heat.layer(100, 0)
outline = heat.layer(101, 0)
with open(density) as table:
    next(table)
    for line in table:
        kind, x, y, dx, dy, fill = line.strip().split(",")
        box = pya.DBox(float(x), float(y), float(x) + float(dx), float(y) + float(dy))
        if kind == "bin":
            top.shapes(levels[min(10, int(float(fill) * 10))]).insert(box)
        elif kind == "macro":
            top.shapes(macros).insert(box)
        else:
            top.shapes(outline).insert(box)
heat_view = pya.LayoutView()
heat_view.set_config("background-color", "#ffffff")
heat_view.set_config("grid-visible", "false")
heat_view.show_layout(heat, False)
heat_view.max_hier()
heat_view.add_missing_layers()
for layer in heat_view.each_layer():
    number = layer.source_layer
    if number <= 10:
        shade = 255 - int(number * 25.5)
        layer.fill_color = (0xFF << 16) | (shade << 8) | shade
    elif number == 100:
        layer.fill_color = 0x909090
    else:
        layer.fill_color = 0xFFFFFF
    layer.frame_color = 0x000000 if number > 10 else layer.fill_color
    layer.dither_pattern = 1 if number == 101 else 0
heat_view.zoom_fit()
heat_view.save_image(image.replace(".png", "_density.png"), width, height)
