import sys
import klayout.db as db
import klayout.lay as lay

src, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
style = {  # kind: (layer, fill, frame, dither, z)
    "die": (1, 0xffffff, 0x000000, 1, 0), "core": (2, 0xf4f4f4, 0x808080, 1, 1),
    "cell": (3, 0x9ec5e8, 0x9ec5e8, 0, 2), "soft": (4, 0xffd27f, 0xc08000, 9, 3),
    "macro": (5, 0x8fbc8f, 0x2e5e2e, 0, 4), "keepout": (6, 0xff6060, 0xc00000, 5, 5),
    "Metal5_VDD": (7, 0xd02020, 0xd02020, 0, 6), "Metal5_VSS": (8, 0x2020d0, 0x2020d0, 0, 6),
    "TopMetal1_VDD": (9, 0xff8080, 0xff8080, 0, 7), "TopMetal1_VSS": (10, 0x8080ff, 0x8080ff, 0, 7),
    "tap_VDD": (11, 0xff0000, 0x800000, 0, 8), "tap_VSS": (12, 0x0000ff, 0x000080, 0, 8),
    "pin_clk": (13, 0xff00ff, 0xff00ff, 0, 9), "pin_rst": (13, 0xff00ff, 0xff00ff, 0, 9),
    "pin_tst": (14, 0x800080, 0x800080, 0, 9), "pin_up": (15, 0x00a000, 0x00a000, 0, 9),
    "pin_dn": (16, 0xe07000, 0xe07000, 0, 9), "pin_loc": (17, 0x000000, 0x000000, 0, 9),
    "label": (20, 0, 0x000000, 0, 10),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("adm")
index = {}
for kind, (number, *_rest) in style.items():
    index[kind] = layout.layer(number, 0)
for line in open(src):
    fields = line.split()
    kind = fields[0]
    if kind == "label":
        top.shapes(index["label"]).insert(db.Text(fields[3], db.Trans(int(fields[1]), int(fields[2]))))
        continue
    x0, y0, x1, y1 = map(int, fields[1:5])
    if kind in ("die", "core"):
        top.shapes(index[kind]).insert(db.Box(x0, y0, x1, y1))
    elif kind in index:
        top.shapes(index[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("default-text-size", "18")
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
done = set()
for kind, (number, fill, frame, dither, _z) in sorted(style.items(), key=lambda item: item[1][4]):
    if number in done:
        continue
    done.add(number)
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = 1
    if kind == "die":
        props.fill_color = 0xffffff
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, width * 1760 // 2400)
