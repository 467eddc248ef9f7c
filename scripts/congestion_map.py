"""Routing usage and cell density by region of a global route, as a table and a picture drawn with KLayout."""
import argparse
import collections
import re
import sys

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True, help="capacity and usage of each gcell and layer (flow/area_congestion.tcl)")
    parser.add_argument("--placement", required=True, help="rows, cells and SRAMs of the same layout (flow/area_congestion.tcl)")
    parser.add_argument("--overflow", required=True, action="append", help="congestion report of a global route; the first is drawn")
    parser.add_argument("--columns", type=int, default=26)
    parser.add_argument("--rows", type=int, default=13)
    parser.add_argument("--tsv", required=True, help="figures of every region")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--top", type=int, default=12, help="crowded regions to print")
    return parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_placement(path):
    rows, cells, srams = [], [], []
    core = die = None
    with open(path) as lines:
        lines.readline()
        for line in lines:
            kind, name, *numbers = line.rstrip("\n").split("\t")
            box = tuple(float(value) for value in numbers[:4])
            if kind == "row":
                rows.append(box)
            elif kind == "cell":
                cells.append((box, float(numbers[4])))
            elif kind == "sram":
                srams.append((name, box))
            elif kind == "core":
                core = box
            elif kind == "die":
                die = box
    if not rows or not cells or core is None or die is None:
        fail(f"{path}: rows, cells, core or die missing")
    return rows, cells, srams, core, die


def read_overflow(path):
    """Overflowing gcell edges: (direction, box, capacity, usage)."""
    edges = []
    direction = None
    numbers = None
    for line in open(path):
        match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
        if match:
            direction = match.group(1)[0]
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            numbers = (int(match.group(1)), int(match.group(2)))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if direction is None or numbers is None:
                fail(f"{path}: an edge without direction or capacity")
            edges.append((direction, tuple(float(value) for value in match.groups()), numbers[0], numbers[1]))
            direction = numbers = None
    return edges


def main():
    args = parse_args()
    rows, cells, srams, core, die = read_placement(args.placement)
    width = (core[2] - core[0]) / args.columns
    height = (core[3] - core[1]) / args.rows

    def region(x, y):
        column = min(args.columns - 1, max(0, int((x - core[0]) / width)))
        row = min(args.rows - 1, max(0, int((y - core[1]) / height)))
        return column, row

    # USAGE
    # Each gcell goes to the region of its centre; the gcells are 7.2 um square.
    capacity = collections.defaultdict(float)
    usage = collections.defaultdict(float)
    full = collections.Counter()
    gcells = collections.Counter()
    per_gcell = collections.defaultdict(lambda: [0.0, 0.0])
    with open(args.gcells) as lines:
        lines.readline()
        for line in lines:
            x, y, layer, _, layer_capacity, layer_usage = line.rstrip("\n").split("\t")
            direction = "H" if layer in HORIZONTAL else "V" if layer in VERTICAL else None
            if direction is None:
                continue
            key = (float(x), float(y), direction)
            per_gcell[key][0] += float(layer_capacity)
            per_gcell[key][1] += float(layer_usage)
    if not per_gcell:
        fail(f"{args.gcells}: no gcells of Metal2 to Metal5")
    for (x, y, direction), (gcell_capacity, gcell_usage) in per_gcell.items():
        place = region(x + 3.6, y + 3.6) + (direction,)
        capacity[place] += gcell_capacity
        usage[place] += gcell_usage
        gcells[place] += 1
        if gcell_usage >= gcell_capacity:
            full[place] += 1

    # DENSITY
    free = collections.defaultdict(float)
    used = collections.defaultdict(float)
    for x_low, y_low, x_high, y_high in rows:
        row = region(x_low, (y_low + y_high) / 2)[1]
        for column in range(args.columns):
            start = core[0] + column * width
            overlap = max(0.0, min(x_high, start + width) - max(x_low, start))
            free[(column, row)] += overlap * (y_high - y_low)
    for (x_low, y_low, x_high, y_high), area in cells:
        used[region((x_low + x_high) / 2, (y_low + y_high) / 2)] += area

    # OVERFLOW
    overflow = []
    for path in args.overflow:
        counts = collections.Counter()
        tracks = collections.Counter()
        edges = read_overflow(path)
        for direction, box, edge_capacity, edge_usage in edges:
            place = region((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            counts[place] += 1
            tracks[place] += edge_usage - edge_capacity
        overflow.append((path, edges, counts, tracks))
        print(f"congestion_map: {path}: {len(edges)} edges over by {sum(tracks.values())} tracks")

    # TABLE
    table = []
    for row in range(args.rows):
        for column in range(args.columns):
            place = (column, row)
            entry = {
                "column": column, "row": row,
                "x_um": f"{core[0] + column * width:.0f}-{core[0] + (column + 1) * width:.0f}",
                "y_um": f"{core[1] + row * height:.0f}-{core[1] + (row + 1) * height:.0f}",
                "density": used[place] / free[place] if free[place] > 0 else None,
            }
            for direction in "HV":
                key = place + (direction,)
                entry[f"usage_{direction}"] = usage[key] / capacity[key] if capacity[key] else None
                entry[f"full_{direction}"] = full[key] / gcells[key] if gcells[key] else None
            for index, (_, _, counts, tracks) in enumerate(overflow):
                entry[f"edges_{index}"] = counts[place]
                entry[f"tracks_{index}"] = tracks[place]
            table.append(entry)
    keys = list(table[0])
    with open(args.tsv, "w") as out:
        out.write("# generated by scripts/congestion_map.py; overflow columns: "
                  + ", ".join(f"{index} = {path}" for index, (path, _, _, _) in enumerate(overflow)) + "\n")
        out.write("\t".join(keys) + "\n")
        for entry in table:
            out.write("\t".join("-" if entry[key] is None else f"{entry[key]:.4f}" if isinstance(entry[key], float) else str(entry[key])
                                for key in keys) + "\n")

    def crowd(entry):
        return max(entry["usage_H"] or 0.0, entry["usage_V"] or 0.0)

    # Regions under an SRAM are left out of the ranking: the macros block Metal1 to Metal4 there.
    region_area = width * height
    rows_area = {(entry["column"], entry["row"]): free[(entry["column"], entry["row"])] for entry in table}
    open_regions = [entry for entry in table if rows_area[(entry["column"], entry["row"])] >= 0.5 * region_area]
    shown = sorted(open_regions, key=crowd, reverse=True)[:args.top]
    shown += [entry for entry in table if any(entry[f"edges_{index}"] for index in range(len(overflow))) and entry not in shown]
    print("region (x um, y um)        density  H usage  H full  V usage  V full  " + "  ".join(f"edges{index}" for index in range(len(overflow))))
    for entry in shown:
        density = "-" if entry["density"] is None else f"{100 * entry['density']:.0f}%"
        print(f"{entry['x_um']:>10} {entry['y_um']:>10}  {density:>7}  {100 * entry['usage_H']:6.0f}%  {100 * entry['full_H']:5.0f}%"
              f"  {100 * entry['usage_V']:6.0f}%  {100 * entry['full_V']:5.0f}%  "
              + "  ".join(f"{entry[f'edges_{index}']:6d}" for index in range(len(overflow))))
    for label, key in (("horizontal", "usage_H"), ("vertical", "usage_V"), ("density", "density")):
        values = [entry[key] for entry in table if entry[key] is not None]
        print(f"congestion_map: {label}: mean {100 * sum(values) / len(values):.1f}%, highest {100 * max(values):.1f}%")
    total = {direction: sum(usage[key] for key in usage if key[2] == direction) / sum(capacity[key] for key in capacity if key[2] == direction)
             for direction in "HV"}
    for label, key in (("horizontal", "usage_H"), ("vertical", "usage_V"), ("density", "density")):
        values = [entry[key] for entry in open_regions if entry[key] is not None]
        print(f"congestion_map: {label}, {len(open_regions)} regions at least half rows: mean {100 * sum(values) / len(values):.1f}%, highest {100 * max(values):.1f}%")
    print(f"congestion_map: whole core: horizontal {100 * total['H']:.1f}%, vertical {100 * total['V']:.1f}%")

    if args.png:
        draw(args.png, table, srams, core, die, width, height, overflow[0][1])


# PICTURE
# Three panels from north to south: horizontal usage, vertical usage, cell
# density, each region filled by its share; SRAM outlines and the overflowing
# edges of the first report on every panel.
BINS = [(0.0, "#2b83ba"), (0.5, "#80bfab"), (0.6, "#c7e9ad"), (0.7, "#ffffbf"), (0.8, "#fdae61"), (0.9, "#d7191c")]


def draw(path, table, srams, core, die, width, height, edges):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("map")
    text = db.TextGenerator.default_generator()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    gap = 200.0
    layers = {index: layout.layer(index, 0) for index in range(len(BINS))}
    outline_layer = layout.layer(20, 0)
    sram_layer = layout.layer(21, 0)
    edge_layer = layout.layer(22, 0)
    text_layer = layout.layer(23, 0)
    empty_layer = layout.layer(24, 0)

    def box(x_low, y_low, x_high, y_high):
        return db.DBox(x_low, y_low, x_high, y_high)

    def label(string, x, y, size):
        region = text.text(string, layout.dbu, size / text.dheight())
        region.move(int(x / layout.dbu), int(y / layout.dbu))
        top.shapes(text_layer).insert(region)

    panels = [("usage_H", "horizontal usage, Metal3 and Metal5"),
              ("usage_V", "vertical usage, Metal2 and Metal4"),
              ("density", "cell density")]
    for index, (key, title) in enumerate(panels):
        offset = -index * (die_height + gap)
        top.shapes(outline_layer).insert(box(die[0], die[1] + offset, die[2], die[3] + offset))
        for entry in table:
            x_low = core[0] + entry["column"] * width
            y_low = core[1] + entry["row"] * height + offset
            value = entry[key]
            shape = box(x_low, y_low, x_low + width, y_low + height)
            if value is None:
                top.shapes(empty_layer).insert(shape)
                continue
            bin_index = max(number for number, (low, _) in enumerate(BINS) if value >= low)
            top.shapes(layers[bin_index]).insert(shape)
        for _, (x_low, y_low, x_high, y_high) in srams:
            top.shapes(sram_layer).insert(box(x_low, y_low + offset, x_high, y_high + offset))
        for _, (x_low, y_low, x_high, y_high), _, _ in edges:
            x = (x_low + x_high) / 2
            y = (y_low + y_high) / 2 + offset
            top.shapes(edge_layer).insert(box(x - 9, y - 9, x + 9, y + 9))
        label(title, die[0], die[3] + offset + 25, 70)

    # Legend
    legend_y = -len(panels) * (die_height + gap) + die_height - 20
    for index, (low, _) in enumerate(BINS):
        x = die[0] + index * 440
        top.shapes(layers[index]).insert(box(x, legend_y, x + 80, legend_y + 80))
        high = BINS[index + 1][0] if index + 1 < len(BINS) else None
        label(f"{100 * low:.0f}-{100 * high:.0f}%" if high else f"{100 * low:.0f}%+", x + 100, legend_y + 10, 60)
    legend_y -= 140
    top.shapes(sram_layer).insert(box(die[0], legend_y, die[0] + 80, legend_y + 80))
    label("SRAM", die[0] + 100, legend_y + 10, 60)
    top.shapes(edge_layer).insert(box(die[0] + 460, legend_y + 22, die[0] + 496, legend_y + 58))
    label("overflow after the routing stage", die[0] + 520, legend_y + 10, 60)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colors = {index: color for index, (_, color) in enumerate(BINS)}
    for index in range(len(BINS)):
        add_layer(view, lay, f"{index}/0", colors[index], colors[index], 0)
    add_layer(view, lay, "24/0", "#e0e0e0", "#e0e0e0", 0)
    add_layer(view, lay, "20/0", "#000000", "#000000", 1)
    add_layer(view, lay, "21/0", "#000000", "#404040", 1, width=2)
    add_layer(view, lay, "22/0", "#000000", "#000000", 0)
    add_layer(view, lay, "23/0", "#000000", "#000000", 0)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 40, legend_y - 40, die[2] + 40, die[3] + 130))
    pixels_x = 1100
    pixels_y = int(pixels_x * (die[3] + 130 - legend_y + 40) / (die_width + 80))
    view.save_image(path, pixels_x, pixels_y)
    print(f"congestion_map: wrote {path}, {pixels_x} x {pixels_y} pixels")


def add_layer(view, lay, source, frame, fill, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


if __name__ == "__main__":
    main()
