import os
import klayout.db as db
import klayout.lay as lay

colors = {
    "logic": "#c8c8c8", "macro": "#404040", "keepout": "#e03030", "die": "#000000", "label": "#000000",
    "u_collector": "#1f77b4", "u_ctrl": "#17becf", "u_cfg": "#8c564b", "u_merge": "#9467bd",
    "u_weights": "#e377c2", "u_output": "#ff7f0e", "u_raw0": "#404040", "u_raw1": "#404040",
    "u_cinv": "#404040",
}
lane_colors = ["#2ca02c", "#98df8a", "#bcbd22", "#dbdb8d", "#d62728", "#ff9896"]

legend = [
    ("u_collector", "collector"), ("u_ctrl", "control"), ("u_cfg", "configuration"),
    ("u_merge", "merge engine"), ("u_weights", "weights"), ("u_output", "output"),
] + [(f"g_lane[{lane}]", f"lane {lane}, beam {lane // 2}") for lane in range(6)] + [
    ("macro", "macros, store wrappers"), ("keepout", "keep-out"), ("logic", "other cells"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

def layer(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]

def color_of(kind):
    if kind.startswith("g_lane"):
        return lane_colors[int(kind[7])]
    return colors.get(kind, "#7f7f7f")

die = None
for line in open(os.environ["PICTURE_BOXES"]):
    kind, *numbers = line.split()
    x0, y0, x1, y1 = (int(value) for value in numbers)
    if kind == "die":
        die = db.Box(x0, y0, x1, y1)
        top.shapes(layer(kind)).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 400))
    else:
        top.shapes(layer(kind)).insert(db.Box(x0, y0, x1, y1))
if die is None:
    raise SystemExit(f"{os.environ['PICTURE_BOXES']} has no die line")

# legend in a column east of the die, one swatch and label a row, in database units
row = die.height() // (len(legend) + 1)
swatch = row * 6 // 10
text = db.TextGenerator.default_generator()
left = die.right + row
for index, (kind, label) in enumerate(legend):
    bottom = die.top - (index + 1) * row
    top.shapes(layer(kind)).insert(db.Box(left, bottom, left + swatch * 2, bottom + swatch))
    glyphs = text.text(label, layout.dbu, swatch * layout.dbu)
    top.shapes(layer("label")).insert(glyphs.moved(left + swatch * 3, bottom))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
order = ["die", "keepout", "logic", "macro"]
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
