"""Picture of a layout with its spare-cell clusters marked.

Cells are grey and SRAMs tan. Each cluster (the instances named
spare_C_R_KIND_N) is a red square at the mean place of its cells, with a
circle of the given radius around it. The capture strips and pass-through
stage regions are outlined in blue, the kernel-table area that the spare-cell
stage left without clusters (--kernel-box, from its log) in orange.
"""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import add_text, def_sections, read_cells, read_lef_sizes  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_")
FILLER = re.compile(r"^sg13g2_fill_\d+$")
REGION = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)")

CELL_COLOUR = 0xc8c8c8
SRAM_COLOUR = 0xc8bfa8
SPARE_COLOUR = 0xd62728
CIRCLE_COLOUR = 0xe89a9a
REGION_COLOUR = 0x1f4e9c
KERNEL_COLOUR = 0xf28e2b
TEXT_COLOUR = 0x202020


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="finished or placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeat)")
    parser.add_argument("--kernel-box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the kernel-table area that got no cluster, um, from the placement stage's log")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", required=True, help="title line")
    parser.add_argument("--radius", type=float, default=100.0, help="radius of the circle round each cluster, um")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    return parser.parse_args()


def read_regions(path, units, origin):
    regions = []
    inside = False
    for line in open(path):
        if line.startswith("REGIONS"):
            inside = True
        elif line.startswith("END REGIONS"):
            break
        elif inside:
            match = REGION.match(line)
            if match:
                numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                for index in range(0, len(numbers), 4):
                    x0, y0, x1, y1 = numbers[index:index + 4]
                    regions.append((match.group(1), (x0 - origin[0]) / units, (y0 - origin[1]) / units,
                                    (x1 - origin[0]) / units, (y1 - origin[1]) / units))
    return regions


def frame(shapes, x0, y0, x1, y1, width):
    shapes.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1),
                            db.DPoint(x0, y0)], width))


def main():
    args = parse_args()
    sizes, blocks = read_lef_sizes(args.lef)
    units, die, sections = def_sections(args.def_file)
    statements = [words for words in sections["COMPONENTS"] if not FILLER.match(words[2])]
    cells = read_cells(statements, units, die[:2], sizes, blocks)
    regions = read_regions(args.def_file, units, die[:2])
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    clusters = defaultdict(list)
    for name, is_block, x0, y0, x1, y1 in cells:
        match = SPARE.match(name)
        if match:
            clusters[match.groups()].append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not clusters:
        sys.exit(f"spare_picture: no spare cell in {args.def_file}")
    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in clusters.values()]
    kernel_box = tuple(args.kernel_box)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    generator = db.TextGenerator.default_generator()
    scale = die_width * 1.04 / args.width
    legend_band = 110 * scale
    title_band = 40 * scale
    side = 0.02 * die_width
    view_box = db.DBox(-side, -legend_band, die_width + side, die_height + title_band)
    image_height = round(view_box.height() / scale)

    layers = {}
    for number, key in enumerate(("cell", "sram", "circle", "region", "kernel", "spare", "text"), start=1):
        layers[key] = layout.layer(number, 0)
    for name, is_block, x0, y0, x1, y1 in cells:
        if not SPARE.match(name):
            top.shapes(layers["sram" if is_block else "cell"]).insert(db.DBox(x0, y0, x1, y1))
    frame(top.shapes(layers["text"]), 0, 0, die_width, die_height, 2 * scale)
    for _, x0, y0, x1, y1 in regions:
        frame(top.shapes(layers["region"]), x0, y0, x1, y1, 2.5 * scale)
    frame(top.shapes(layers["kernel"]), *kernel_box, 3 * scale)
    marker = 6 * scale
    steps = 96
    for x, y in centres:
        top.shapes(layers["spare"]).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))
        circle = [db.DPoint(x + args.radius * math.cos(2 * math.pi * k / steps), y + args.radius * math.sin(2 * math.pi * k / steps))
                  for k in range(steps + 1)]
        top.shapes(layers["circle"]).insert(db.DPath(circle, 1.2 * scale))

    # TITLE AND LEGEND
    text = top.shapes(layers["text"])
    add_text(text, generator, args.title, 0, die_height + 14 * scale, 16 * scale, layout.dbu)
    entries = [
        ("spare", f"spare cluster, {len(centres)} clusters of {len(next(iter(clusters.values())))} cells"),
        ("circle", f"{args.radius:.0f} um from a cluster centre"),
        ("kernel", "kernel-table area, no cluster"),
        ("region", "capture strips and pass-through stages"),
        ("sram", "SRAMs"),
        ("cell", "standard cells"),
    ]
    for index, (key, label) in enumerate(entries):
        x = (index % 3) * die_width / 3
        y = -(index // 3 + 1) * 40 * scale
        top.shapes(layers[key]).insert(db.DBox(x, y, x + 30 * scale, y + 14 * scale))
        add_text(text, generator, label, x + 40 * scale, y + 1 * scale, 12 * scale, layout.dbu)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    colours = {"cell": CELL_COLOUR, "sram": SRAM_COLOUR, "circle": CIRCLE_COLOUR, "region": REGION_COLOUR,
               "kernel": KERNEL_COLOUR, "spare": SPARE_COLOUR, "text": TEXT_COLOUR}
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(args.out, args.width, image_height, 0, 1, 0, view_box, False)
    print(f"spare_picture: {len(centres)} clusters drawn into {args.out}")


if __name__ == "__main__":
    main()
