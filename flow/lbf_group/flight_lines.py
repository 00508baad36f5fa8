import pya

# klayout -zz -r flight_lines.py -rd dump=FILE -rd png=FILE -rd title=TEXT
# Draws runs/lbf_group_sram_nets_f5.png and runs/lbf_group_sram_nets_f6r.png from the coordinates
# that flight_lines.tcl writes (make image-flight-lines).
dump_file, png_file, title_text = dump, png, title  # noqa: F821

# One colour per SRAM, brighter at the pin than beyond the port flop
sram_colors = [(0xffa030, 0x905c1c), (0x30c8ff, 0x1c6c8c), (0x70ff50, 0x3c8c2c)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sram_nets")
layer_colors = []


def new_layer(color, fill):
    layer_colors.append((color, fill))
    return layout.layer(len(layer_colors), 0)


die_layer = new_layer(0x909090, False)
macro_layer = new_layer(0x503030, True)
port_layer = new_layer(0xffffff, True)
text_layer = new_layer(0xffffff, False)
line_layers = {}
for index, (bright, dim) in enumerate(sram_colors):
    line_layers[(index, "flop")] = new_layer(dim, False)
    line_layers[(index, "pin")] = new_layer(bright, False)

# SHAPES
macro_names = {}
with open(dump_file) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            outline = [pya.DPoint(x0, y0), pya.DPoint(x0, y1), pya.DPoint(x1, y1), pya.DPoint(x1, y0), pya.DPoint(x0, y0)]
            top.shapes(die_layer).insert(pya.DPath(outline, 3.0))
        elif kind == "macro":
            index = int(fields[1])
            macro_names[index] = fields[2]
            x0, y0, x1, y1 = (float(value) for value in fields[3:7])
            top.shapes(macro_layer).insert(pya.DBox(x0, y0, x1, y1))
        elif kind == "port":
            x, y = float(fields[2]), float(fields[3])
            top.shapes(port_layer).insert(pya.DBox(x - 0.6, y, x + 0.6, y + 10.0))
        elif kind in ("pin", "flop"):
            index = int(fields[1])
            x0, y0, x1, y1 = (float(value) for value in fields[-4:])
            top.shapes(line_layers[(index, kind)]).insert(pya.DEdge(x0, y0, x1, y1))

# Title above the die, one legend line per SRAM below it
die_box = top.dbbox_per_layer(die_layer)
top.shapes(text_layer).insert(pya.DText(title_text, die_box.left, die_box.top + 40.0))
for index, name in sorted(macro_names.items()):
    label = f"{name}: SRAM pin to its net (bright), port flop to its far side (dim)"
    y = die_box.bottom - 40.0 - 45.0 * index
    top.shapes(text_layer).insert(pya.DText(label, die_box.left + 40.0, y))
    top.shapes(line_layers[(index, "pin")]).insert(pya.DBox(die_box.left, y - 10.0, die_box.left + 25.0, y + 10.0))

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0.1")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (color, fill) in enumerate(layer_colors, start=1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.text_color = color
    props.dither_pattern = 0 if fill else 1
    props.transparent = False
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(20.0, 20.0) + pya.DBox(die_box.left, die_box.top, die_box.right, die_box.top + 80.0))
view.save_image(png_file, 1100, 860)
