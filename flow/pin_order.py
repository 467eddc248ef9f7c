#!/usr/bin/env python3
"""Write the signal pin table of a layout and hold it to the pin order file: edge, order, centre and layer of every pin."""
import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
NAME = r"[A-Za-z_][A-Za-z0-9_]*"


def read_order(path, units):
    """Pins of the pin order file: name -> (interface, edge, index along the edge, centre in database units, layer)."""
    pins = {}
    count = dict.fromkeys(EDGES, 0)
    last = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 6:
            sys.exit(f"pin_order: {path} line {number} has {len(fields)} fields, not interface, edge, layer, first, pitch and ports")
        interface, edge, layer, first, pitch = fields[:5]
        if edge not in EDGES:
            sys.exit(f"pin_order: {path} line {number} names the edge '{edge}'")
        try:
            position = round(float(first) * units)
            step = round(float(pitch) * units)
        except ValueError:
            sys.exit(f"pin_order: {path} line {number} has first '{first}' and pitch '{pitch}', not two numbers in um")
        if step <= 0:
            sys.exit(f"pin_order: {path} line {number} has the pitch {pitch}")
        for port in fields[5:]:
            bus = re.fullmatch(rf"({NAME})\[(\d+):(\d+)\]", port)
            if bus:
                base, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
                direction = 1 if high >= low else -1
                names = [f"{base}[{bit}]" for bit in range(low, high + direction, direction)]
            elif re.fullmatch(NAME, port):
                names = [port]
            else:
                sys.exit(f"pin_order: {path} line {number} has the port '{port}', neither a name nor name[first:last]")
            for name in names:
                if name in pins:
                    sys.exit(f"pin_order: {path} lists {name} twice")
                if edge in last and position <= last[edge]:
                    sys.exit(f"pin_order: {path} line {number} puts {name} at or below the pin before it on the {edge} edge")
                pins[name] = (interface, edge, count[edge], position, layer)
                last[edge] = position
                count[edge] += 1
                position += step
    if not pins:
        sys.exit(f"pin_order: {path} lists no pin")
    return pins


def shape_box(orient, low_x, low_y, high_x, high_y):
    """A pin shape turned by the pin's orientation, relative to its placed point."""
    if orient == "N":
        return low_x, low_y, high_x, high_y
    if orient == "S":
        return -high_x, -high_y, -low_x, -low_y
    if orient == "W":
        return -high_y, low_x, -low_y, high_x
    if orient == "E":
        return low_y, -high_x, high_y, -low_x
    sys.exit(f"pin_order: pin orientation {orient} is not read")


def read_layout(path):
    """Signal pins of a DEF: name -> (edge, centre along the edge in database units, layer), and the units."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        sys.exit(f"pin_order: {path} has no units, die area or PINS section")
    die_low_x, die_low_y, die_high_x, die_high_y = (int(value) for value in die.groups())

    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not placed:
            sys.exit(f"pin_order: pin {name} has {len(shapes)} shapes and {'a' if placed else 'no'} place, not one of each")
        layer = shapes[0][0]
        x, y = int(placed.group(1)), int(placed.group(2))
        low_x, low_y, high_x, high_y = shape_box(placed.group(3), *(int(value) for value in shapes[0][1:]))
        if x + low_x <= die_low_x:
            edge, centre = "west", y + (low_y + high_y) / 2
        elif x + high_x >= die_high_x:
            edge, centre = "east", y + (low_y + high_y) / 2
        elif y + low_y <= die_low_y:
            edge, centre = "south", x + (low_x + high_x) / 2
        elif y + high_y >= die_high_y:
            edge, centre = "north", x + (low_x + high_x) / 2
        else:
            edge, centre = "none", 0
        pins[name] = (edge, centre, layer)
    return pins, int(units.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True, help="pin order file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, units = read_layout(args.def_file)
    written = read_order(args.order, units)

    # ORDER OF THE LAYOUT
    rows = []
    for edge in EDGES:
        on_edge = sorted((centre, name) for name, (side, centre, _) in layout.items() if side == edge)
        for index, (centre, name) in enumerate(on_edge):
            rows.append((name, edge, index, centre, layout[name][2]))
    rows += [(name, "none", -1, 0, layer) for name, (side, _, layer) in layout.items() if side == "none"]

    # DIFFERENCES
    differences = []
    for name, edge, index, centre, layer in rows:
        if name not in written:
            differences.append(f"{name} is in the layout, not in the pin order")
            continue
        interface, written_edge, written_index, written_centre, written_layer = written[name]
        if (edge, index, layer) != (written_edge, written_index, written_layer) or abs(centre - written_centre) > 1:
            differences.append(f"{name} is {edge} {index} at {centre / units:.3f} um on {layer}, written "
                               f"{written_edge} {written_index} at {written_centre / units:.3f} um on {written_layer}")
    differences += [f"{name} is in the pin order, not in the layout" for name in written if name not in layout]
    if differences:
        for line in differences[:40]:
            print(f"pin_order: {line}")
        sys.exit(f"pin_order: {len(differences)} pins of {args.def_file} differ from {args.order}; no table written")

    # TABLE
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/pin_order.py from {args.def_file}, equal to {args.order}.\n")
        out.write("# Signal pins by edge, each from the south or west end: order along the edge and centre in um.\n")
        out.write(f"# {'pin':<18} {'edge':<5} {'order':>5} {'centre_um':>10} layer interface\n")
        for name, edge, index, centre, layer in rows:
            out.write(f"{name:<20} {edge:<5} {index:>5} {centre / units:>10.3f} {layer} {written[name][0]}\n")
    print(f"pin_order: {len(rows)} signal pins of {args.def_file} equal to {args.order}, written to {args.out}")


if __name__ == "__main__":
    main()
