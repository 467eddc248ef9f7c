import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# A cell belongs to the unit that its instance name begins with; the SRAM macros
# go by their LEF class. Cells whose names show no unit (repair, scan-enable and
# port buffers, top-level logic) are grey.
UNITS = [
    ("lane 0", r"g_lane\[0\]\.", 0x1f4e9c),
    ("lane 1", r"g_lane\[1\]\.", 0x3f86d6),
    ("lane 2", r"g_lane\[2\]\.", 0x17a2b8),
    ("lane 3", r"g_lane\[3\]\.", 0x7fc4ee),
    ("vertical pass", r"u_vertical\.", 0xf28e2b),
    ("window and issue", r"u_window\.", 0xd62728),
    ("receiver, parser, configuration", r"u_(rx|parser|config)\.", 0x2ca02c),
    ("bank control", r"u_bank_ctl\.", 0xd4b000),
    ("box unit", r"u_bbox\.", 0x9467bd),
    ("output buffer, beat delay", r"u_(outbuf|beat_delay)\.", 0xe377c2),
    ("pass-through", r"u_passthru\.", 0x000000),
]
SRAM_UNIT = ("SRAMs", None, 0xc8bfa8)
OTHER_UNIT = ("other: buffers, top level", None, 0xb4b4b4)
DRAW_ORDER = [OTHER_UNIT] + UNITS + [SRAM_UNIT]

# Short SRAM labels in the floorplan's terms
SRAM_LABELS = [
    (r"u_bank_ctl\.g_bank\[(\d)\]\.", "B{}"),
    (r"u_window\.g_half\[(\d)\]\.", "P{}"),
]

# Port groups labelled beside the edges
PORT_GROUPS = [
    (r"grid_|fab_", "grid"),
    (r"pt_in_", "pt_in"),
    (r"pt_out_", "pt_out"),
    (r"coord_", "coord"),
    (r"bbox_|err_flags", "bbox"),
    (r"scan_in|scan_out", "scan"),
    (r"clk$|rst_n$|scan_en$|test_mode$", "clk"),
]

TEXT_COLOUR = 0x202020
FRAME_COLOUR = 0x404040


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeat)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default=None, help="title line (default: the DEF path)")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    return parser.parse_args()


# LEF
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("unit_picture: no MACRO sizes found in the LEFs")
    return sizes, blocks


# DEF
def def_sections(path):
    """Return the DEF units, die box and the statements of COMPONENTS and PINS."""
    units = None
    die = None
    sections = {"COMPONENTS": [], "PINS": []}
    current = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[0] in sections:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    if units is None or die is None:
        sys.exit("unit_picture: DEF has no UNITS or DIEAREA")
    if not sections["COMPONENTS"]:
        sys.exit("unit_picture: DEF has no COMPONENTS")
    return units, die, sections


def location(words):
    """PLACED or FIXED ( x y ) orient, or None."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_cells(statements, units, origin, sizes, blocks):
    cells = []
    unplaced = []
    for words in statements:
        name = words[1].replace("\\", "")
        master = words[2]
        placed = location(words)
        if placed is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            sys.exit(f"unit_picture: no LEF size for {master} ({name})")
        width, height = sizes[master]
        x, y, orient = placed
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = (x - origin[0]) / units
        y0 = (y - origin[1]) / units
        cells.append((name, master in blocks, x0, y0, x0 + width, y0 + height))
    if unplaced:
        sys.exit(f"unit_picture: {len(unplaced)} components are not placed, e.g. {unplaced[0]}")
    return cells


def read_ports(statements, units, origin):
    ports = []
    for words in statements:
        if "SPECIAL" in words:
            continue
        placed = location(words)
        if placed is None:
            continue
        ports.append((words[1], (placed[0] - origin[0]) / units, (placed[1] - origin[1]) / units))
    return ports


def unit_of(name, is_block):
    if is_block:
        return SRAM_UNIT[0]
    for label, pattern, _ in UNITS:
        if re.match(pattern, name):
            return label
    return OTHER_UNIT[0]


# MEASURES
def percentile(sorted_values, fraction):
    index = min(len(sorted_values) - 1, max(0, round(fraction * (len(sorted_values) - 1))))
    return sorted_values[index]


def unit_table(cells_by_unit):
    rows = []
    for label, _, _ in DRAW_ORDER[1:] + DRAW_ORDER[:1]:
        cells = cells_by_unit.get(label, [])
        if not cells:
            rows.append((label, 0, 0.0, None))
            continue
        xs = sorted((cell[2] + cell[4]) / 2 for cell in cells)
        ys = sorted((cell[3] + cell[5]) / 2 for cell in cells)
        area = sum((cell[4] - cell[2]) * (cell[5] - cell[3]) for cell in cells)
        measures = {
            "cx": sum(xs) / len(xs),
            "cy": sum(ys) / len(ys),
            "x10": percentile(xs, 0.1),
            "x90": percentile(xs, 0.9),
            "y10": percentile(ys, 0.1),
            "y90": percentile(ys, 0.9),
        }
        rows.append((label, len(cells), area, measures))
    return rows


def print_table(rows, die_width, die_height, other_kinds):
    print(f"die {die_width:.2f} x {die_height:.2f} um; x from the west edge, y from the south edge")
    print("centroid is the mean of the cell centres; x and y ranges hold the middle 80% of the cells")
    print(f"{'unit':<32} {'cells':>7} {'area um2':>10} {'centroid x':>10} {'y':>6} "
          f"{'x 10%':>7} {'x 90%':>7} {'y 10%':>7} {'y 90%':>7}")
    for label, count, area, measures in rows:
        short = label.split(":")[0]
        if measures is None:
            print(f"{short:<32} {0:>7}")
            continue
        print(f"{short:<32} {count:>7} {area:>10.0f} {measures['cx']:>10.0f} {measures['cy']:>6.0f} "
              f"{measures['x10']:>7.0f} {measures['x90']:>7.0f} {measures['y10']:>7.0f} {measures['y90']:>7.0f}")
    total_cells = sum(row[1] for row in rows)
    total_area = sum(row[2] for row in rows)
    print(f"{'total':<32} {total_cells:>7} {total_area:>10.0f}")
    print("other cells by name: " + ", ".join(f"{kind} {count}" for kind, count in
                                              sorted(other_kinds.items(), key=lambda item: -item[1])))


def other_kind(name):
    top = re.split(r"[./]", name)[0]
    if top.startswith("u_") or top.startswith("g_"):
        return top
    if top.startswith("_") or "$" in top:
        return "top-level logic"
    return re.sub(r"\d+", "", top).strip("_")


# DRAWING
# KLayout's built-in font is 0.7 um high at magnification 1
def add_text(shapes, generator, text, x, y, height, dbu):
    region = generator.text(text, dbu, height / 0.7)
    shapes.insert(region.moved(db.Vector(round(x / dbu), round(y / dbu))))


def text_width(generator, text, height, dbu):
    return generator.text(text, dbu, height / 0.7).bbox().width() * dbu


def draw(cells, ports, die_width, die_height, rows, out_path, title, image_width):
    layout = db.Layout()
    layout.dbu = 0.001
    dbu = layout.dbu
    top = layout.create_cell("units")
    generator = db.TextGenerator.default_generator()

    # Image geometry in um: side bands for the port labels, a title band and a legend band
    scale = (die_width * 1.11) / image_width
    side = (image_width * scale - die_width) / 2
    title_band = 40 * scale
    legend_rows = (len(rows) + 1) // 2
    legend_band = (legend_rows * 24 + 32) * scale
    image_height = round((title_band + die_height + legend_band) / scale)
    view_box = db.DBox(-side, -legend_band, die_width + side, die_height + title_band)

    # Layers: one per unit, then outline and text
    layer_of = {}
    for number, (label, _, _) in enumerate(DRAW_ORDER, start=1):
        layer_of[label] = layout.layer(number, 0)
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    text_shapes = top.shapes(text_layer)

    for name, is_block, x0, y0, x1, y1 in cells:
        top.shapes(layer_of[unit_of(name, is_block)]).insert(db.DBox(x0, y0, x1, y1))

    # SRAM names and frames
    for name, is_block, x0, y0, x1, y1 in cells:
        if not is_block:
            continue
        top.shapes(outline_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                   db.DPoint(x0, y1), db.DPoint(x0, y0)], 1.5 * scale))
        label = next((text.format(match.group(1)) for pattern, text in SRAM_LABELS
                      for match in [re.match(pattern, name)] if match), None)
        if label:
            height = 16 * scale
            add_text(text_shapes, generator, label, (x0 + x1) / 2 - 0.6 * height, (y0 + y1) / 2 - height / 2,
                     height, dbu)

    # Die outline
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die_width, 0),
                                               db.DPoint(die_width, die_height), db.DPoint(0, die_height),
                                               db.DPoint(0, 0)], 2 * scale))

    # Ports: a tick for each, a label beside each group
    tick = 10 * scale
    groups = defaultdict(list)
    for name, x, y in ports:
        west = x < die_width / 2
        x_outer = -tick if west else die_width + tick
        top.shapes(outline_layer).insert(db.DBox(min(x_outer, x), y - 0.6 * scale, max(x_outer, x), y + 0.6 * scale))
        group = next((label for pattern, label in PORT_GROUPS if re.match(pattern, name)), None)
        if group:
            groups[(group, west)].append(y)
    label_height = 11 * scale
    for (group, west), ys in groups.items():
        y = (min(ys) + max(ys)) / 2 - label_height / 2
        width = text_width(generator, group, label_height, dbu)
        x = -tick - 4 * scale - width if west else die_width + tick + 4 * scale
        add_text(text_shapes, generator, group, x, y, label_height, dbu)

    # Title and compass
    add_text(text_shapes, generator, title, 0, die_height + 14 * scale, 16 * scale, dbu)
    add_text(text_shapes, generator, "west", -side + 4 * scale, die_height + 14 * scale, 12 * scale, dbu)
    east_width = text_width(generator, "east", 12 * scale, dbu)
    add_text(text_shapes, generator, "east", die_width + side - 4 * scale - east_width,
             die_height + 14 * scale, 12 * scale, dbu)

    # Legend: a swatch, the unit, its cells and area, in two columns
    row_height = 24 * scale
    column_width = die_width / 2
    for index, (label, count, area, _) in enumerate(rows):
        column = index // legend_rows
        row = index % legend_rows
        x = column * column_width
        y = -(row + 1) * row_height - 8 * scale
        top.shapes(layer_of[label]).insert(db.DBox(x, y, x + 30 * scale, y + 14 * scale))
        top.shapes(outline_layer).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 30 * scale, y),
                                                   db.DPoint(x + 30 * scale, y + 14 * scale),
                                                   db.DPoint(x, y + 14 * scale), db.DPoint(x, y)], 1 * scale))
        add_text(text_shapes, generator, label, x + 40 * scale, y + 1 * scale, 12 * scale, dbu)
        figures = f"{count:,} cells  {area:,.0f} um2"
        add_text(text_shapes, generator, figures, x + column_width * 0.62, y + 1 * scale, 12 * scale, dbu)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for label, _, colour in DRAW_ORDER:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_of[label]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer in (outline_layer, text_layer):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = FRAME_COLOUR if layer == outline_layer else TEXT_COLOUR
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(out_path, image_width, image_height, 0, 1, 0, view_box, False)


def main():
    args = parse_args()
    sizes, blocks = read_lef_sizes(args.lef)
    units, die, sections = def_sections(args.def_file)
    cells = read_cells(sections["COMPONENTS"], units, die[:2], sizes, blocks)
    ports = read_ports(sections["PINS"], units, die[:2])
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    cells_by_unit = defaultdict(list)
    other_kinds = defaultdict(int)
    for cell in cells:
        label = unit_of(cell[0], cell[1])
        cells_by_unit[label].append(cell)
        if label == OTHER_UNIT[0]:
            other_kinds[other_kind(cell[0])] += 1
    rows = unit_table(cells_by_unit)
    print_table(rows, die_width, die_height, other_kinds)

    title = args.title if args.title else args.def_file
    draw(cells, ports, die_width, die_height, rows, args.out, title, args.width)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
