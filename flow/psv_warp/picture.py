# Layout picture

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS as a PNG picture")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--show", nargs="+", type=int, default=[19, 20, 30, 40, 50], help="GDS layers to draw")
parser.add_argument("--spares", help="CSV of the spare groups (make spare-cells), drawn as white squares")
parser.add_argument("--spare-size", type=float, default=5.0, help="side of a spare group's square, um")
COLORS = [0x4060ff, 0xff4040, 0x40d040, 0xffc020, 0x40e0e0]
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the metal layers alone
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in args.show and properties.source_datatype == 0
    if properties.visible:
        color = COLORS[args.show.index(properties.source_layer) % len(COLORS)]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layers, properties)
    layers.next()

# Mark the spare groups over the metal
layout = view.cellview(0).layout()
groups = 0
if args.spares:
    marks = layout.layer(255, 0, "spare groups")
    half = args.spare_size / 2
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["x_um"]), float(row["y_um"])
            view.cellview(0).cell.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))
            groups += 1
    properties = lay.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.name = "spare groups"
    properties.fill_color = 0xffffff
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Frame the die
box = view.cellview(0).cell.dbbox()
height = round(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {args.width} x {height} pixels, {groups} spare groups marked")
