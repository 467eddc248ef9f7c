import argparse
import csv
import math
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from feed_points import read_def  # noqa: E402

SUPPLY = 1.2
ROW_HEIGHT = 3.78
WORST = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s+V")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)")
# Metal5 shapes shorter than this are the via landings of the TopMetal1 straps
LONG_STRAP = 20.0


def fail(message):
    sys.exit(f"ir_compare: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    """Die, core box of the rows, macro boxes and the grid's straps of one finished DEF."""
    units, nets = read_def(path)
    die = None
    rows = []
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if die is None and (found := DIE.match(line)):
                die = [int(value) / units for value in found.groups()]
            elif found := ROW.match(line):
                x, y, count, step = (int(value) for value in found.groups())
                rows.append((x / units, y / units, (x + count * step) / units, y / units + ROW_HEIGHT))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and (found := COMPONENT.match(line)) and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) not in ("N", "S", "FN", "FS"):
                    fail(f"{path}: macro {found.group(1)} is rotated ({found.group(5)})")
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                macros.append((found.group(1).replace("\\", ""), (x, y, x + width, y + height)))
    if die is None or not rows:
        fail(f"{path} has no DIEAREA or no ROW")
    if not macros:
        fail(f"{path}: no instance of {sorted(sizes)}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    grid = {}
    for name, use, wires in nets:
        if use not in ("POWER", "GROUND"):
            continue
        top = sorted({x1 / units for layer, x1, y1, x2, y2 in wires if layer == "TopMetal1" and x1 == x2 and y1 != y2})
        metal5 = [(min(x1, x2) / units, y1 / units, max(x1, x2) / units) for layer, x1, y1, x2, y2 in wires
                  if layer == "Metal5" and y1 == y2 and abs(x2 - x1) / units >= LONG_STRAP]
        grid[name] = {"top": top, "metal5": metal5}
    for name in ("VDD", "VSS"):
        if name not in grid or not grid[name]["top"]:
            fail(f"{path}: net {name} has no TopMetal1 strap")
    return {"die": die, "core": core, "macros": macros, "grid": grid}


def read_feeds(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    try:
        sources = table["power"]["sources"]
    except KeyError:
        fail(f"{path} has no power.sources")
    feeds = {}
    for name in ("VDD", "VSS"):
        if name not in sources or not sources[name]:
            fail(f"{path} has no feed point of {name}")
        feeds[name] = [(float(x), float(y)) for layer, x, y in sources[name]]
    return feeds


def read_drop(folder, net):
    """Drop at every instance of the solver's voltage map, and the log's worst drop."""
    points = []
    with open(os.path.join(folder, "ir", f"{net}.voltage.csv")) as handle:
        reader = csv.reader(handle)
        if next(reader)[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{folder}/ir/{net}.voltage.csv: unexpected header")
        for line in reader:
            if len(line) != 6:
                fail(f"{folder}/ir/{net}.voltage.csv: unparsed line {line}")
            volts = float(line[5])
            drop = SUPPLY - volts if net == "VDD" else volts
            points.append((drop, line[0].replace("\\", ""), float(line[3]), float(line[4])))
    if not points:
        fail(f"{folder}/ir/{net}.voltage.csv has no point")
    logged = None
    with open(os.path.join(folder, "ir", f"{net}.log")) as handle:
        for line in handle:
            if found := WORST.match(line.strip()):
                logged = float(found.group(1))
    if logged is None:
        fail(f"{folder}/ir/{net}.log has no worst-case drop")
    return points, logged


def read_power(folder):
    power = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{folder}/power/instances.tsv: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{folder}/power/instances.tsv: unparsed line {fields}")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def pitch(values):
    if len(values) < 2:
        return float("nan")
    return statistics.median(b - a for a, b in zip(values, values[1:]))


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def analyse(label, folder, layout, feeds, window):
    power = read_power(folder)
    core = layout["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    total_power = sum(watts for cell, watts in power.values())
    result = {"label": label, "nets": {}}
    for net in ("VDD", "VSS"):
        points, logged = read_drop(folder, net)
        drop, instance, x, y = max(points, key=lambda point: point[0])
        if abs(drop - logged) > 0.01e-3:
            fail(f"{label} {net}: worst drop of the map {drop * 1e3:.3f} mV differs from the log's {logged * 1e3:.3f} mV")
        straps = layout["grid"][net]["top"]
        strap = min(straps, key=lambda value: abs(value - x))
        feed = min(feeds[net], key=lambda point: math.hypot(point[0] - x, point[1] - y))

        # WORST RAIL
        # The instances whose supply pins lie on the worst instance's rail, from the core's edge to the strap
        rail = sorted((px, pdrop) for pdrop, name, px, py in points if abs(py - y) < ROW_HEIGHT / 2)
        foot = [pdrop for px, pdrop in rail if abs(px - strap) <= 4.0]
        if not foot:
            fail(f"{label} {net}: no instance near the strap at x = {strap} on the worst rail")
        west = [(px, pdrop) for px, pdrop in rail if px <= strap + 4.0] if strap > x else \
            [(px, pdrop) for px, pdrop in rail if px >= strap - 4.0]
        step = max(((abs(a[1] - b[1]), a[0], b[0]) for a, b in zip(west, west[1:])), default=(0.0, x, x))

        # NEXT RAIL
        # The worst drop away from the worst rail, so that a local feature shows against the rest
        others = [point for point in points if abs(point[3] - y) >= ROW_HEIGHT * 1.5]
        other = max(others, key=lambda point: point[0])

        # CURRENT NEAR THE WORST POINT
        half = window / 2
        box = (max(x - half, core[0]), max(y - half, core[1]), min(x + half, core[2]), min(y + half, core[3]))
        area = (box[2] - box[0]) * (box[3] - box[1])
        near = 0.0
        buffers = []
        counted = set()
        for pdrop, name, px, py in points:
            if name in counted or not (box[0] <= px <= box[2] and box[1] <= py <= box[3]):
                continue
            counted.add(name)
            if name in power:
                near += power[name][1]
                if name.startswith("input"):
                    buffers.append(power[name][1])
        metal5 = [s for s in layout["grid"][net]["metal5"]
                  if box[1] <= s[1] <= box[3] and s[0] <= box[2] and s[2] >= box[0]]
        macro, macro_box = min(layout["macros"], key=lambda item: box_distance(x, y, item[1]))
        rails = sorted({point[1] for point in feeds[net]})
        columns = sorted({point[0] for point in feeds[net]})
        result["nets"][net] = {
            "worst": drop, "instance": instance, "cell": power.get(instance, ("?", 0.0))[0],
            "x": x, "y": y, "instance_power": power.get(instance, ("?", float("nan")))[1],
            "feed": feed, "feed_distance": math.hypot(feed[0] - x, feed[1] - y),
            "feed_along": abs(feed[1] - y),
            "strap": strap, "strap_distance": abs(strap - x), "foot": max(foot),
            "step": step, "other": other,
            "window": box, "near_density": near / area * 1e6, "core_density": total_power / core_area * 1e6,
            "buffers": (len(buffers), sum(buffers)),
            "metal5_near": len(metal5), "macro": macro, "macro_distance": box_distance(x, y, macro_box),
            "straps": len(straps), "strap_pitch": pitch(straps), "strap_first": straps[0],
            "metal5": len(layout["grid"][net]["metal5"]),
            "feeds": len(feeds[net]), "feed_columns": len(columns), "feed_rails": len(rails),
            "feed_x": pitch(columns), "feed_y": pitch(rails), "first_rail": rails[0],
        }
    die = layout["die"]
    result["die"] = (die[2] - die[0], die[3] - die[1])
    result["core"] = (core[2] - core[0], core[3] - core[1])
    result["power"] = total_power
    return result


ROWS = [
    ("die, um", lambda r, n: f"{r['die'][0]:.2f} x {r['die'][1]:.2f}"),
    ("workload power at sign-off, mW", lambda r, n: f"{r['power'] * 1e3:.2f}"),
    ("mean power density of the core, mW/mm2", lambda r, n: f"{n['core_density'] * 1e3:.1f}"),
    ("TopMetal1 straps, count and pitch, um", lambda r, n: f"{n['straps']} at {n['strap_pitch']:.0f}, first at x = {n['strap_first']:.1f}"),
    ("Metal5 straps (over the SRAMs only)", lambda r, n: f"{n['metal5']}"),
    ("feed points, count", lambda r, n: f"{n['feeds']} ({n['feed_columns']} straps x {n['feed_rails']} rails)"),
    ("feed spacing along x and y, um", lambda r, n: f"{n['feed_x']:.0f} x {n['feed_y']:.0f}, first rail at y = {n['first_rail']:.2f}"),
    ("worst drop, mV", lambda r, n: f"{n['worst'] * 1e3:.3f}"),
    ("worst instance", lambda r, n: f"{n['instance']} ({n['cell']}, {n['instance_power'] * 1e6:.1f} uW)"),
    ("worst location, um", lambda r, n: f"({n['x']:.2f}, {n['y']:.2f})"),
    ("nearest strap of the net, um away", lambda r, n: f"x = {n['strap']:.1f}, {n['strap_distance']:.1f}"),
    ("nearest feed point, um away (along the strap)", lambda r, n: f"({n['feed'][0]:.1f}, {n['feed'][1]:.2f}), {n['feed_distance']:.1f} ({n['feed_along']:.1f})"),
    ("drop at the strap on the worst rail, mV", lambda r, n: f"{n['foot'] * 1e3:.3f}"),
    ("largest step between neighbours on the worst rail, mV", lambda r, n: f"{n['step'][0] * 1e3:.3f} between x = {n['step'][1]:.1f} and {n['step'][2]:.1f}"),
    ("worst drop off the worst rail, mV", lambda r, n: f"{n['other'][0] * 1e3:.3f} at {n['other'][1]} ({n['other'][2]:.1f}, {n['other'][3]:.1f})"),
    ("window, um", lambda r, n: "x {0:.1f} to {2:.1f}, y {1:.1f} to {3:.1f}".format(*n['window'])),
    ("power density in the window, mW/mm2", lambda r, n: f"{n['near_density'] * 1e3:.1f}"),
    ("port input buffers in the window, count and power, mW", lambda r, n: f"{n['buffers'][0]}, {n['buffers'][1] * 1e3:.3f}"),
    ("Metal5 straps of the net in the window", lambda r, n: f"{n['metal5_near']}"),
    ("nearest macro, um away", lambda r, n: f"{n['macro']}, {n['macro_distance']:.1f}"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of finished layouts side by side: the worst point of each net in the sign-off "
                    "drop map, its distance to the grid's straps and feed points, the drop split into strap and rail, "
                    "the power density around it, and the grid's straps and feed points. Run by hand.")
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF_FOLDER", "DEF", "FEEDS_TOML"),
                        help="a layout: its sign-off folder (ir/, power/), its final DEF and its feed points")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAM macros, for their sizes")
    parser.add_argument("--window", type=float, default=100.0, help="side of the square around the worst point, um")
    parser.add_argument("--out", help="reStructuredText table to write")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    results = []
    for label, folder, def_file, feeds_file in arguments.grade:
        layout = read_layout(def_file, sizes)
        results.append(analyse(label, folder, layout, read_feeds(feeds_file), arguments.window))

    lines = [f".. list-table:: Static drop by net; window {arguments.window:g} um square around the worst point, "
             "clipped to the core", "   :header-rows: 1", "", "   * - figure"]
    for result in results:
        for net in ("VDD", "VSS"):
            lines.append(f"     - {result['label']}, {net}")
    for title, value in ROWS:
        lines.append(f"   * - {title}")
        for result in results:
            for net in ("VDD", "VSS"):
                lines.append(f"     - {value(result, result['nets'][net])}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
