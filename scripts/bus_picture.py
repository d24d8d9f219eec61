import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# one colour for each kind of bus, by the first word of its name
KINDS = [
    ("descriptor", 0xE6194B, "descriptor"),
    ("copy", 0x3CB44B, "copy links and credits"),
    ("slot walk count handle", 0xF58231, "slice reports and credits"),
    ("increment stages", 0x911EB4, "increments and handle line stages"),
    ("txd decrement", 0x4363D8, "transmit-done and decrement credits"),
    ("free", 0xF032E6, "freed handles"),
    ("ring", 0x9A6324, "ring"),
]
WIRE_UM = 0.6


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--outlines", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    return parser.parse_args(sys.argv[1:])


def rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def main():
    args = parse_args()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("erc_top_buses")

    # outlines: the die, the slices and the register files
    outline_layers = {
        "die": layout.layer(1, 0),
        "erc_slice": layout.layer(2, 0),
        "macro": layout.layer(3, 0),
    }
    outlines = rows(args.outlines)
    if not outlines:
        print("FAIL bus_picture: no outline in %s" % args.outlines)
        return 1
    for kind, x0, y0, x1, y1 in outlines:
        layer = outline_layers.get(kind, outline_layers["macro"])
        top.shapes(layer).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

    # bus wires, widened so that they show at this scale
    kind_layers = []
    for index, (words, _, _) in enumerate(KINDS):
        kind_layers.append((words.split(), layout.layer(10 + index, 0)))
    drawn = 0
    for bus, _, x0, y0, x1, y1 in rows(args.segments):
        first = bus.split("_")[0]
        layer = next((layer for words, layer in kind_layers if first in words), None)
        if layer is None:
            print("FAIL bus_picture: bus %s has no colour" % bus)
            return 1
        box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(WIRE_UM / 2, WIRE_UM / 2)
        top.shapes(layer).insert(box)
        drawn += 1
    if drawn == 0:
        print("FAIL bus_picture: no bus wire in %s" % args.segments)
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, colour, frame in (("die", 0x000000, 0x000000), ("erc_slice", 0xDDDDDD, 0x555555), ("macro", 0xBBBBBB, 0x777777)):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % ({"die": 1, "erc_slice": 2, "macro": 3}[kind], index + 1)
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    for position, (_, colour, _) in enumerate(KINDS):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (10 + position, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = [row for row in outlines if row[0] == "die"][0]
    ratio = (float(die[4]) - float(die[2])) / (float(die[3]) - float(die[1]))
    view.save_image(args.out, args.width, int(args.width * ratio) + 20)
    print("PASS bus_picture: %d wire segments of %d bus kinds in %s" % (drawn, len(KINDS), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
