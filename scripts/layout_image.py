import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x000000, 0x000000, 1),
    "core": (0x808080, 0x000000, 1),
    "cell": (0x4f81bd, 0x4f81bd, 0),
    "flop": (0xc0504d, 0xc0504d, 0),
    "macro": (0x9bbb59, 0x607830, 1),
    "pin": (0xf79646, 0xf79646, 0),
}


def main(boxes_path, image_path, width=1200):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}
    die = None
    with open(boxes_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            box = db.DBox(*map(float, numbers))
            if kind == "die":
                die = box
            if kind == "pin":
                # pins are far below a pixel, so each is drawn as a 6 um mark
                box = box.enlarged(3.0, 3.0)
            if kind in ("die", "core"):
                for edge in db.DPolygon(box).each_edge():
                    top.shapes(layers[kind]).insert(db.DPath([edge.p1, edge.p2], 2.0))
            else:
                top.shapes(layers[kind]).insert(box)
    if die is None:
        sys.exit(f"{boxes_path} has no die outline")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        index = view.create_layout(False)
        view.cellview(index).layout().assign(layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, (frame, fill, hollow) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(kind) + 1}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() * 0.02, die.height() * 0.02))
    height = round(width * die.height() / die.width())
    view.save_image(image_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
