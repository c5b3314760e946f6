# Top layout picture

import argparse
import csv
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the top's outline, partitions, hub strip and upper wires")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--spares", help="CSV of the spare groups (make spare-cells), drawn as dark squares")
parser.add_argument("--spare-size", type=float, default=8.0, help="side of a spare group's square, um")
args = parser.parse_args()

# Read the outline and the partitions' places from the DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
partitions = {name: (float(x) / units, float(y) / units)
              for name, x, y in re.findall(r"-\s+(u_warp\d+)\s+psv_warp.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)}

# Take the partition's size and the top's own M6 and M7 wires from the GDS
source = db.Layout()
source.read(args.gds)
dbu = source.dbu
warp = source.cell("psv_warp").dbbox()
top = source.top_cell()
picture = db.Layout()
picture.dbu = 0.001
picture_top = picture.create_cell("psv_top")
layers = {name: picture.layer(number, 0, name) for number, name in
          [(1, "outline"), (2, "partition"), (3, "hub strip"), (4, "M6 and M7"), (5, "labels"), (6, "spare groups")]}
for number in (60, 70):
    index = source.find_layer(number, 0)
    if index is not None:
        for shape in top.shapes(index).each():
            # Leave out via pads, which would hide the wires
            if (shape.is_box() or shape.is_path() or shape.is_polygon()) and max(shape.dbbox().width(), shape.dbbox().height()) > 2.0:
                picture_top.shapes(layers["M6 and M7"]).insert(shape.dpolygon)

# Draw the die, the partitions and the hub strip between rows 0 and 1
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
picture_top.shapes(layers["outline"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
boxes = {}
for name, (x, y) in partitions.items():
    box = db.DBox(x, y, x + warp.width(), y + warp.height())
    boxes[name] = box
    picture_top.shapes(layers["partition"]).insert(box)
    label = db.DText(name, db.DTrans(box.center()))
    label.halign = db.HAlign.HAlignCenter
    picture_top.shapes(layers["labels"]).insert(label)
if "u_warp0" in boxes and "u_warp3" in boxes:
    right = max(box.right for box in boxes.values())
    hub = db.DBox(boxes["u_warp0"].left, boxes["u_warp0"].top, right, boxes["u_warp3"].bottom)
    picture_top.shapes(layers["hub strip"]).insert(hub)
    label = db.DText("hub strip", db.DTrans(hub.center()))
    label.halign = db.HAlign.HAlignCenter
    picture_top.shapes(layers["labels"]).insert(label)

# Mark the spare groups
groups = 0
if args.spares:
    half = args.spare_size / 2
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["x_um"]), float(row["y_um"])
            picture_top.shapes(layers["spare groups"]).insert(db.DBox(x - half, y - half, x + half, y + half))
            groups += 1

# Render with a few plain colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "14")
view.set_config("text-font", "1")
index = view.show_layout(picture, False)
styles = {"outline": (0x000000, 0x000000, 1), "partition": (0x9fb8e0, 0x30507f, 0),
          "hub strip": (0xf4b942, 0xa06a00, 0), "M6 and M7": (0xd04040, 0xd04040, 0),
          "labels": (0x000000, 0x000000, 0), "spare groups": (0x202020, 0x000000, 0)}
for name in ("partition", "hub strip", "M6 and M7", "spare groups", "outline", "labels"):
    fill, frame, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = name == "M6 and M7"
    properties.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = picture_top.dbbox()
height = round(args.width * box.height() / box.width())
view.zoom_box(box.enlarged(5, 5))
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}, {args.width} x {height} pixels, {len(partitions)} partitions, {groups} spare groups marked")
