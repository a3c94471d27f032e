import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1], sys.argv[2]

# cells to mark, one name a line (the cells that an ECO added)
marked = set()
if len(sys.argv) > 3:
    marked = {line.strip() for line in open(sys.argv[3]) if line.strip()}

# colours by kind of instance
colours = {"core": 0x000000, "logic": 0x9db8d9, "buffer": 0xf2b134, "register": 0xc0392b, "macro": 0x2e4053,
           "clock": 0x1e8449, "wire": 0x1e8449, "marked": 0xd100d1}
order = ["core", "logic", "buffer", "register", "macro", "clock", "wire", "marked"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
for line in open(table):
    kind, name, x0, y0, x1, y1 = line.strip().split(",")
    if kind == "wire":
        path = db.DPath([db.DPoint(float(x0), float(y0)), db.DPoint(float(x1), float(y1))], 3.0)
        top.shapes(layers[kind]).insert(path)
        continue
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if name in marked:
        kind = "marked"
    if kind in ("core", "macro"):
        outline = db.DPolygon(box).to_itype(layout.dbu)
        top.shapes(layers[kind]).insert(db.Region(outline).edges())
        if kind == "macro":
            top.shapes(layers[kind]).insert(db.Text(name.split(".")[0], db.Trans(db.Point(int(box.left / layout.dbu) + 8000, int(box.bottom / layout.dbu) + 8000))))
        continue
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "40")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind in order:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    properties.width = 2 if kind in ("core", "macro") else 0
    if kind == "clock":
        properties.width = 3
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 680)
