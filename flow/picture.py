import os
import klayout.db as db
import klayout.lay as lay

colors = {
    "u_collector": "#1f77b4", "u_ctrl": "#17becf", "u_cfg": "#8c564b", "u_merge": "#9467bd",
    "u_weights": "#e377c2", "u_output": "#ff7f0e",
    "g_lane[0]": "#2ca02c", "g_lane[1]": "#008080", "g_lane[2]": "#bcbd22", "g_lane[3]": "#3f51b5",
    "g_lane[4]": "#d62728", "g_lane[5]": "#b8860b",
    "u_raw0": "#404040", "u_raw1": "#404040", "u_cinv": "#404040", "macro": "#404040",
    "clock": "#000000", "hold": "#ff00ff", "shared": "#d0d0d0",
    "keepout": "#e03030", "die": "#000000", "label": "#000000",
}

legend = [
    ("u_collector", "collector"), ("u_ctrl", "control"), ("u_cfg", "configuration"),
    ("u_merge", "merge engine"), ("u_weights", "weights"), ("u_output", "output"),
] + [(f"g_lane[{lane}]", f"lane {lane}, beam {lane // 2}") for lane in range(6)] + [
    ("u_raw0", "macros, stores"), ("clock", "clock tree"), ("hold", "shared hold buffers"),
    ("shared", "shared cells"), ("keepout", "keep-out"),
]


# a unit's logic is drawn halfway between its colour and white
def color_of(kind):
    if kind.endswith(".logic"):
        base = int(colors[kind[:-6]][1:], 16)
        channels = [(base >> shift) & 0xff for shift in (16, 8, 0)]
        return "#" + "".join(f"{(channel + 0xff) // 2:02x}" for channel in channels)
    return colors[kind]


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]


path = os.environ["PICTURE_BOXES"]
die = None
cells = 0
for number, line in enumerate(open(path), 1):
    fields = line.split()
    if len(fields) != 5 or not all(field.lstrip("-").isdigit() for field in fields[1:]):
        raise SystemExit(f"{path}:{number}: unparsed line '{line.strip()}'")
    kind = fields[0]
    if kind.removesuffix(".logic") not in colors:
        raise SystemExit(f"{path}:{number}: no colour for '{kind}'")
    x0, y0, x1, y1 = (int(value) for value in fields[1:])
    if kind == "die":
        die = db.Box(x0, y0, x1, y1)
        top.shapes(layer(kind)).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 400))
    else:
        top.shapes(layer(kind)).insert(db.Box(x0, y0, x1, y1))
        cells += kind != "keepout"
if die is None:
    raise SystemExit(f"{path} has no die line")
if cells == 0:
    raise SystemExit(f"{path} has no cells")

# legend in a column east of the die, the unit's colour for its registers and the lighter one for
# its logic, one row each, in database units
row = die.height() // (len(legend) + 2)
swatch = row * 6 // 10
text = db.TextGenerator.default_generator()
left = die.right + row
glyphs = text.text("registers, logic", layout.dbu, swatch * layout.dbu)
top.shapes(layer("label")).insert(glyphs.moved(left, die.top - row))
for index, (kind, label) in enumerate(legend):
    bottom = die.top - (index + 2) * row
    top.shapes(layer(kind)).insert(db.Box(left, bottom, left + swatch * 2, bottom + swatch))
    if kind not in ("clock", "hold", "shared", "keepout"):
        top.shapes(layer(f"{kind}.logic")).insert(db.Box(left + swatch * 2, bottom, left + swatch * 4, bottom + swatch))
    glyphs = text.text(label, layout.dbu, swatch * layout.dbu)
    top.shapes(layer("label")).insert(glyphs.moved(left + swatch * 5, bottom))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
order = ["die", "keepout", "shared", "macro"]
for kind in sorted(layers, key=lambda name: (order.index(name) if name in order else 2.5, name)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    color = int(color_of(kind)[1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5 if kind == "keepout" else 0
    properties.width = 1 if kind == "keepout" else 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1200")), int(os.environ.get("PICTURE_HEIGHT", "600")))
