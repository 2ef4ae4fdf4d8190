# Layout picture from the shapes that image.tcl writes: image.py SHAPES PNG
import sys
import klayout.db as db
import klayout.lay as lay

colors = {
    "die": 0x000000, "partition": 0xd9d9d9,
    "u_issue": 0x1b9e77, "u_scan": 0x66a61e, "u_daq": 0x2ca02c, "u_coalesce": 0xd95f02,
    "u_l2req": 0xe7298a, "u_fill": 0x7570b3, "u_slots": 0xa6761d, "u_mirror": 0xe6ab02,
    "u_arbiter": 0xff0000, "u_return": 0x1f78b4, "u_events": 0x17becf, "u_regs": 0x9467bd,
    "other": 0x404040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gcu")
layers = {}
labels = []
with open(sys.argv[1]) as stream:
    for line in stream:
        fields = line.split()
        group = fields[0] if fields[0] in colors else "other"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = db.DBox(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                       db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
        else:
            top.shapes(layers[group]).insert(box)
        if group == "partition":
            labels.append((fields[5], box.center()))

text_layer = layout.layer(100, 0, "names")
for name, center in labels:
    top.shapes(text_layer).insert(db.DText(name, db.DTrans(center)))

# Legend to the right of the die
die = top.dbbox()
row = 0
for group in colors:
    if group in ("die", "partition") or group not in layers:
        continue
    x = die.right + 10
    y = die.top - 14 * (row + 1)
    top.shapes(layers[group]).insert(db.DBox(x, y, x + 10, y + 8))
    top.shapes(text_layer).insert(db.DText(group.replace("u_", ""), db.DTrans(db.DVector(x + 14, y + 4))))
    row += 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
iterator = view.begin_layers()
for group in list(layers) + ["names"]:
    number = layers[group] if group in layers else text_layer
    info = layout.get_info(number)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    color = colors.get(group, 0x000000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(sys.argv[2], 2000, 1200)
