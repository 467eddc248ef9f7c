"""Cell area of a finished layout by unit and by the origin of each cell, against the synthesized netlist."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import PURPOSES, UNITS, buffer_tree, clock_tree, is_gate, list_table, read_areas, unit_of  # noqa: E402

SRAM_PREFIX = "RM_"
FILLER = re.compile(r"^sg13g2_fill_\d+$")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
ANTENNA = "sg13g2_antennanp"
RECODING_SIZE = "sg13g2_buf_4"
RECODING_NAMES = re.compile(r"^(rebuffer|fanout|load_slew)\d+$")
WEIGHT_REGISTERS = re.compile(r"weights_q")
# Spare cells: spare_C_R_KIND_N, with C and R their cluster's grid point, on that cluster's tie nets only
SPARE_PREFIX = "spare_"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9_]+)_(\d+)$")
SPARES = "spare cells"

# Origins of the cells that the flow adds, by the purpose that scripts/power_breakdown.py gives their names
ADDED = {
    "clock tree": "clock tree buffers",
    "scan enable": "scan-enable tree",
    "ports": "port buffers",
    "reset tree": "reset tree",
    "copies": "clones",
    "fanout, slew and load repair": "repair buffers: fanout, slew and load",
    "setup repair": "repair buffers: setup",
    "hold repair": "hold cells",
}
ORIGINS = [
    "synthesized logic, as synthesized",
    "scan: flip-flops grown into scan twins",
    "repair resizing of synthesized cells",
    "clock gates",
    "clock tree buffers",
    "reset tree",
    "port buffers",
    "scan-enable tree",
    "repair buffers: fanout, slew and load",
    "repair buffers: setup",
    "weight-recoding repeaters",
    "hold cells",
    "clones",
    "tie cells",
    "antenna diodes",
    "taps",
    SPARES,
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist, fillers removed")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="finished DEF of the same layout, for die, rows and fillers, and its other components against the netlist")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty of the cells and of the SRAMs")
    parser.add_argument("--lef", required=True, action="append", help="LEF of the cells and the SRAMs, to check the areas")
    parser.add_argument("--run", required=True, help="name of the layout, written into the tables")
    parser.add_argument("--tsv", required=True, help="figures to write")
    parser.add_argument("--rst", required=True, help="tables to write")
    parser.add_argument("--generator", default="", help="command written into the tables' header")
    return parser.parse_args()


def fail(message):
    sys.exit(f"area_breakdown: {message}")


# INPUTS
def read_netlist(path):
    """Instance -> (master, {pin: net}); names may hold '$' unescaped, as synthesis writes them."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        name = name.lstrip("\\")
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:1] == ["CLASS"] and "WELLTAP" in words:
                sizes.setdefault("__taps__", []).append(macro)
    return sizes


def read_def(path):
    """Die area, row area and core box in um, the filler count and area by master, and the other components by name."""
    units = None
    die = None
    rows = []
    fillers = collections.Counter()
    others = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_fill_\d+)\b")
    any_component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    section = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            else:
                match = component.match(line)
                if match:
                    fillers[match.group(2)] += 1
                elif section and line.lstrip().startswith("- "):
                    match = any_component.match(line)
                    if not match:
                        fail(f"{path}: unread component: {line.strip()}")
                    others[match.group(1).replace("\\", "")] = match.group(2)
    if units is None or die is None or not rows or not others:
        fail(f"{path}: units, die area, rows or components missing")
    return units, die, rows, fillers, others


# ORIGINS
def scan_twin(master):
    return re.sub(r"^sg13g2_dfrbp", "sg13g2_sdfrbp", master)


def input_cone_registers(netlist, drivers, name, limit=2000):
    """Registers found by walking back from a cell's inputs through combinational cells."""
    registers = set()
    seen = {name}
    stack = [name]
    while stack and len(seen) < limit:
        master, pins = netlist[stack.pop()]
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "CLK"):
                continue
            driver = drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if re.match(r"sg13g2_s?df", netlist[driver][0]):
                registers.add(driver)
            elif not netlist[driver][0].startswith(SRAM_PREFIX):
                stack.append(driver)
    return registers


def check_spare(name, master, pins, synth):
    """A spare is named spare_C_R_KIND_N, is a sg13g2_KIND, and has pins on its cluster's tie nets only."""
    match = SPARE.match(name)
    if not match:
        fail(f"instance {name} ({master}) starts as a spare but is not named spare_C_R_KIND_N")
    column, row, kind, _ = match.groups()
    if master != f"sg13g2_{kind}":
        fail(f"spare {name} is a {master}, not a sg13g2_{kind}")
    if name in synth:
        fail(f"spare {name} is in the synthesized netlist")
    ties = (f"spare_{column}_{row}_low", f"spare_{column}_{row}_high")
    for pin, net in pins.items():
        if net and net not in ties:
            fail(f"spare {name} has pin {pin} on net {net}, not on its cluster's tie nets; a connected spare has no class")


def classify(synth, routed, areas):
    """Each routed instance -> origin; and the area rows of every origin."""
    drivers = {}
    for name, (master, pins) in routed.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = name
    tree = clock_tree(routed, ["clk", "fab_clk"])
    structure = {name: "scan enable" for name in buffer_tree(routed, ["scan_en", "test_mode"])}
    structure.update({name: "clock tree" for name in tree if not is_gate(routed[name][0])})
    purposes = [(ADDED[purpose], pattern) for purpose, pattern in PURPOSES]

    origin_of = {}
    rows = collections.defaultdict(lambda: [0, 0.0])  # origin -> [cells, area]

    def add(origin, count, area):
        rows[origin][0] += count
        rows[origin][1] += area

    for name, (master, pins) in routed.items():
        if master not in areas:
            fail(f"{name}: master {master} has no area in the Liberty")
        if FILLER.match(master):
            fail(f"{name}: filler {master} in the routed netlist, which should hold none")
        if master.startswith(SRAM_PREFIX):
            origin_of[name] = "SRAMs"
            add("SRAMs", 1, areas[master])
            continue

        # Spare cells, apart from every unit and origin
        if name.startswith(SPARE_PREFIX):
            check_spare(name, master, pins, synth)
            origin_of[name] = SPARES
            add(SPARES, 1, areas[master])
            continue

        # Synthesized cells keep their names; the area splits into its parts
        if name in synth:
            synthesized = synth[name][0]
            if synthesized.startswith(SRAM_PREFIX):
                fail(f"{name}: an SRAM in synthesis is {master} in the layout")
            origin = "clock gates" if is_gate(synthesized) else "synthesized logic, as synthesized"
            origin_of[name] = origin
            add(origin, 1, areas[synthesized])
            swapped = synthesized
            if scan_twin(synthesized) != synthesized:
                swapped = scan_twin(synthesized)
                if swapped not in areas:
                    fail(f"{name}: {synthesized} has no scan twin in the Liberty")
                add("scan: flip-flops grown into scan twins", 1, areas[swapped] - areas[synthesized])
            if master != swapped:
                add("repair resizing of synthesized cells", 1, areas[master] - areas[swapped])
            continue

        # Cells that the flow adds, by kind, by connection and then by name
        origin = None
        if master in TIES:
            origin = "tie cells"
        elif master == ANTENNA:
            origin = "antenna diodes"
        elif re.search(r"tap", master):
            origin = "taps"
        elif name in structure:
            origin = ADDED[structure[name]]
        elif master == RECODING_SIZE and RECODING_NAMES.match(name):
            if any(WEIGHT_REGISTERS.search(register) for register in input_cone_registers(routed, drivers, name)):
                origin = "weight-recoding repeaters"
        if origin is None:
            for candidate, pattern in purposes:
                if pattern.search(name):
                    origin = candidate
                    break
        if origin is None:
            fail(f"instance {name} ({master}) matches no class of cells that the flow adds")
        origin_of[name] = origin
        add(origin, 1, areas[master])
    return origin_of, rows


# TABLES
def main():
    args = parse_args()
    areas = {}
    for path in args.liberty:
        areas.update(read_areas(path))
    lef_sizes = read_lef_sizes(args.lef)
    synth = read_netlist(args.synth)
    routed = read_netlist(args.netlist)
    units, die, def_rows, fillers, components = read_def(args.def_file)

    # The DEF's components other than fillers against the routed netlist's instances
    for name, master in components.items():
        if routed.get(name, (None,))[0] != master:
            fail(f"DEF component {name} ({master}) is not in the routed netlist as a {master}")
    for name in routed:
        if name not in components:
            fail(f"routed instance {name} is not a component of the DEF")

    # Liberty areas against the LEF sizes of every master used
    used = {master for master, _ in routed.values()} | {master for master, _ in synth.values()} | set(fillers)
    differing = {}
    for master in sorted(used):
        if master not in areas or master not in lef_sizes:
            fail(f"master {master} lacks a Liberty area or a LEF size")
        if abs(areas[master] - lef_sizes[master]) > 1e-3:
            differing[master] = (areas[master], lef_sizes[master])
    tap_masters = lef_sizes.get("__taps__", []) + [cell for cell in areas if re.search(r"tap", cell, re.I)]

    origin_of, rows = classify(synth, routed, areas)

    # TOTALS
    routed_total = sum(areas[master] for master, _ in routed.values())
    origin_total = sum(area for _, area in rows.values())
    print(f"area_breakdown: routed netlist {routed_total:,.2f} um2, sum of the origins {origin_total:,.2f} um2")
    if abs(routed_total - origin_total) > 0.01:
        fail(f"the origins sum to {origin_total:.2f} um2, the routed netlist to {routed_total:.2f} um2")
    counted = collections.Counter(origin_of.values())
    if sum(counted.values()) != len(routed):
        fail("a routed cell has no class or two")

    sram_area = rows["SRAMs"][1]
    cell_area = routed_total - sram_area
    scale = 1.0 / units
    die_box = [value * scale for value in die]
    die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1])
    core = (min(row[0] for row in def_rows) * scale, min(row[1] for row in def_rows) * scale,
            max(row[2] for row in def_rows) * scale, max(row[1] for row in def_rows) * scale)
    row_height = sorted({row[1] for row in def_rows})
    row_height = (row_height[1] - row_height[0]) * scale
    core = core[:3] + (core[3] + row_height,)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    filler_area = sum(count * areas[master] for master, count in fillers.items())
    synth_cells = {name: cell for name, cell in synth.items() if not cell[0].startswith(SRAM_PREFIX)}
    removed = [name for name in synth_cells if name not in routed]

    figures = []  # (table, group, count, area)
    lef_cell_area = sum(lef_sizes[master] for master, _ in routed.values() if not master.startswith(SRAM_PREFIX))
    figures += [
        ("outline", "die", "", die_area),
        ("outline", "core", "", core_area),
        ("outline", "rows", "", sum(row[2] - row[0] for row in def_rows) * scale * row_height),
        ("outline", "standard cells, typical Liberty", len(routed) - counted["SRAMs"], cell_area),
        ("outline", "standard cells, LEF sizes", len(routed) - counted["SRAMs"], lef_cell_area),
        ("outline", "SRAMs", counted["SRAMs"], sram_area),
        ("outline", "utilization of the core, cells (Liberty) and SRAMs", "", 100.0 * (cell_area + sram_area) / core_area),
        ("outline", "utilization of the core, cells (LEF) and SRAMs", "", 100.0 * (lef_cell_area + sram_area) / core_area),
        ("outline", "fillers (not cell area)", sum(fillers.values()), filler_area),
    ]

    # By unit: synthesized cells as synthesized, and the routed cells that carry the unit's name
    synthesized_by_unit = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _) in synth_cells.items():
        entry = synthesized_by_unit[unit_of(name)]
        entry[0] += 1
        entry[1] += areas[master]
    routed_by_unit = collections.defaultdict(lambda: [0, 0.0])
    outside = "flow cells outside the units"
    for name, (master, _) in routed.items():
        if master.startswith(SRAM_PREFIX):
            continue
        unit = unit_of(name)
        if origin_of[name] == SPARES:
            unit = SPARES
        elif unit == "top level" and name not in synth:
            unit = outside
        entry = routed_by_unit[unit]
        entry[0] += 1
        entry[1] += areas[master]
    for unit in [unit for unit, _ in UNITS] + ["top level", outside, SPARES]:
        synthesized = synthesized_by_unit.get(unit, [0, 0.0])
        placed = routed_by_unit.get(unit, [0, 0.0])
        figures.append(("unit", unit, f"{synthesized[0]}/{placed[0]}", f"{synthesized[1]:.2f}/{placed[1]:.2f}"))

    for origin in ORIGINS + ["SRAMs"]:
        count, area = rows.get(origin, [0, 0.0])
        figures.append(("origin", origin, count, area))
    figures.append(("origin", "total of the routed netlist", len(routed), routed_total))
    figures.append(("origin", "synthesized cells removed by the flow", len(removed), sum(areas[synth[name][0]] for name in removed)))
    repeaters = [name for name in removed if re.match(r"sg13g2_(buf|inv)_", synth[name][0])]
    figures.append(("origin", "of which buffers and inverters", len(repeaters), sum(areas[synth[name][0]] for name in repeaters)))

    # Delay cells that hold repair made of cells of other origins
    delays = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, _) in routed.items():
        if master.startswith("sg13g2_dlygate") and origin_of[name] not in ("hold cells", SPARES):
            delays[origin_of[name]][0] += 1
            delays[origin_of[name]][1] += areas[master]
    for origin, (count, area) in sorted(delays.items()):
        figures.append(("delay cells", origin, count, area))
    routed_masters = collections.Counter(master for master, _ in routed.values())
    for master, (liberty_area, lef_area) in sorted(differing.items()):
        figures.append(("liberty against lef", f"{master}: Liberty {liberty_area:g} um2, LEF {lef_area:g} um2",
                        routed_masters[master], routed_masters[master] * (liberty_area - lef_area)))
    lef_total = sum(lef_sizes[master] for master, _ in routed.values())
    figures.append(("liberty against lef", "routed netlist by the LEF's sizes", len(routed), lef_total))
    for master, count in sorted(fillers.items()):
        figures.append(("fillers", master, count, count * areas[master]))
    spare_kinds = collections.Counter(master for name, (master, _) in routed.items() if origin_of[name] == SPARES)
    for master, count in sorted(spare_kinds.items()):
        figures.append((SPARES, master, count, count * areas[master]))
    figures.append(("taps", "tap cells in the LEF and the Liberty", len(tap_masters), 0.0))

    write_tsv(args.tsv, args.run, figures)
    write_rst(args.rst, args.run, figures, args.generator, synth_cells, len(removed))
    print(f"area_breakdown: {len(routed):,} routed cells, {cell_area:,.0f} um2 of standard cells, "
          f"{sram_area:,.0f} um2 of SRAMs, utilization {100.0 * (cell_area + sram_area) / core_area:.1f}%")


def write_tsv(path, run, figures):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/area_breakdown.py from layout {run}\n")
        out.write("table\tgroup\tcount\tarea_um2\n")
        for table, group, count, area in figures:
            value = f"{area:.2f}" if isinstance(area, float) else area
            out.write(f"{table}\t{group}\t{count}\t{value}\n")


def write_rst(path, run, figures, generator, synth_cells, removed):
    lines = [f".. generated by scripts/area_breakdown.py{(' with ' + generator) if generator else ''}; do not edit", ""]
    by_table = collections.defaultdict(list)
    for table, group, count, area in figures:
        by_table[table].append((group, count, area))

    lines += [".. rubric:: Outline and cell area", ""]
    body = []
    for group, count, area in by_table["outline"]:
        if group.startswith("utilization"):
            body.append([group, "", f"{area:.1f}%"])
        else:
            body.append([group, f"{count:,}" if count != "" else "", f"{area:,.0f}"])
    lines += list_table(["item", "cells", "um2"], body) + [""]

    lines += [".. rubric:: Cell area by unit", ""]
    body = []
    for group, count, area in by_table["unit"]:
        synthesized_count, routed_count = (int(value) for value in count.split("/"))
        synthesized_area, routed_area = (float(value) for value in area.split("/"))
        if synthesized_count == 0 and routed_count == 0:
            continue
        growth = f"{100.0 * (routed_area / synthesized_area - 1):+.1f}%" if synthesized_area else "-"
        body.append([group, f"{synthesized_count:,}", f"{synthesized_area:,.0f}", f"{routed_count:,}", f"{routed_area:,.0f}", growth])
    lines += list_table(["unit", "cells, synthesized", "um2, synthesized", f"cells, {run}", f"um2, {run}", "growth"], body) + [""]

    lines += [".. rubric:: Cell area by origin", ""]
    origins = by_table["origin"]
    cell_total = sum(area for group, _, area in origins if group in ORIGINS)
    body = []
    for group, count, area in origins:
        share = f"{100.0 * area / cell_total:.1f}%" if group in ORIGINS else ""
        body.append([group, f"{count:,}", f"{area:,.0f}", share])
    lines += list_table(["origin", "cells", "um2", "share of cell area"], body) + [""]

    lines += [".. rubric:: Delay cells outside the hold cells", ""]
    body = [[group, f"{count:,}", f"{area:,.0f}"] for group, count, area in by_table["delay cells"]]
    lines += list_table(["origin", "cells", "um2"], body) + [""]

    lines += [".. rubric:: Liberty areas that differ from the LEF's sizes", ""]
    body = [[group, f"{count:,}", f"{area:+,.0f}" if not group.startswith("routed") else f"{area:,.0f}"]
            for group, count, area in by_table["liberty against lef"]]
    lines += list_table(["master", "routed cells", "um2 (Liberty less LEF)"], body) + [""]

    if by_table[SPARES]:
        lines += [".. rubric:: Spare cells by kind", ""]
        body = [[group, f"{count:,}", f"{area:,.0f}"] for group, count, area in by_table[SPARES]]
        body.append(["total", f"{sum(count for _, count, _ in by_table[SPARES]):,}",
                     f"{sum(area for _, _, area in by_table[SPARES]):,.0f}"])
        lines += list_table(["cell", "count", "um2"], body) + [""]

    lines += [".. rubric:: Fillers, apart from the cell area", ""]
    body = [[group, f"{count:,}", f"{area:,.0f}"] for group, count, area in by_table["fillers"]]
    body += [[group, f"{count}", "-"] for group, count, _ in by_table["taps"]]
    lines += list_table(["cell", "count", "um2"], body) + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
