import sys
import klayout.db as db
import klayout.lay as lay

boxes, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# placement classes
colors = {"die": 0x404040, "core": 0x808080, "macro": 0xb0b0b0, "flop": 0x3070ff, "logic": 0x30c050,
          "buffer": 0xffb000, "tap": 0xff3030, "gate": 0xff00ff, "fill": 0x606060, "pin": 0xffffff,
          "eco": 0x00ffff}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rdu")
layers = {}
with open(boxes) as handle:
    for line in handle:
        kind, *coords = line.split()
        x1, y1, x2, y2 = map(int, coords)
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        if kind in ("die", "core"):
            outline = [db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)]
            top.shapes(layers[kind]).insert(db.Path(outline, 60))
        else:
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for kind, layer in layers.items():
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, width, height)
