"""Draws the site written by pin_site.tcl: cells grey outlines, the pin's
M1 and M2 shapes, its net's wires, other nets' wires, the access points
and the route-grid lines with their index modulo 7."""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {  # kind: (colour, fill pattern, frame only)
    "cell": (0xB0B0B0, 1, True),
    "other_M1": (0xD0D0FF, 0, False), "other_M2": (0xA0D0A0, 0, False), "other_M3": (0xF0C8A0, 0, False),
    "net_M1": (0x4040FF, 0, False), "net_M2": (0x008000, 0, False), "net_M3": (0xE07000, 0, False),
    "pin_M1": (0x000080, 5, False), "pin_M2": (0x004000, 5, False),
    "access": (0xFF0000, 0, False), "line_x": (0xFF00FF, 0, False),
}


def main():
    tsv, png, title = sys.argv[1:4]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("site")
    layers = {}
    window = None
    texts = []
    for line in open(tsv):
        kind, label, *coords = line.rstrip("\n").split("\t")
        xl, yl, xh, yh = (int(value) for value in coords)
        if kind == "window":
            window = db.Box(xl, yl, xh, yh)
            continue
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        if kind == "line_x":
            box = db.Box(xl - 2, yl, xh + 2, yh)
            texts.append((f"line {xl // 1} nm, mod 7 = {label}", xl + 15, yl + 40))
        else:
            box = db.Box(xl, yl, xh, yh)
        top.shapes(layers[kind]).insert(box)
    text_layer = layout.layer(99, 0, "text")
    for text, x, y in texts:
        top.shapes(text_layer).insert(db.Text(text, db.Trans(x, y)))
    top.shapes(text_layer).insert(db.Text(title, db.Trans(window.left + 40, window.top - 60)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "0.04")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("site").cell_index(), index)
    for kind, layer in list(layers.items()) + [("text", text_layer)]:
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@1"
        colour, pattern, frame_only = STYLE.get(kind, (0x000000, 0, False))
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = pattern
        props.width = 2 if kind in ("access", "line_x") else 1
        if frame_only:
            props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
    view.save_image(png, 1400, 700)


if __name__ == "__main__":
    main()
