#!/usr/bin/env python3
"""Spare cells of a finished layout: count, cell area and leakage by kind, their share of the
placed cells, and the distance from every standard-cell site to the nearest cluster centre.

Spares are the instances named spare_C_R_KIND_N, C and R the column and row of
their cluster's grid point. A cluster's centre is the mean of its cells'
centres as placed. Distances are straight-line, from each site's centre, over
every site of every row; they are given over all sites and over the sites
outside the kernel-table area, which the spare-cell stage left without
clusters (its box as the stage's log gives it, --kernel-box), and over the
sites more than 100 um from it, which that gap does not reach.
"""
import argparse
import collections
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9_]+)_(\d+)$")
FILLER = re.compile(r"^sg13g2_fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SITES_PER_CHUNK = 50000
# The ring round the kernel-table area whose sites are far from a cluster because the area has none
KERNEL_RING = 100.0


def fail(message):
    sys.exit(f"spare_table: {message}")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--lef", required=True, action="append", help="LEF of the kit's cells, with the row site (repeat)")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the cells, for area and leakage")
    parser.add_argument("--run", required=True, help="name of the layout, written into the tables")
    parser.add_argument("--kernel-box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the kernel-table area that got no cluster, um, from the placement stage's log")
    parser.add_argument("--tsv", required=True, help="figures to write")
    parser.add_argument("--rst", required=True, help="table to write")
    parser.add_argument("--generator", default="", help="command written into the table's header")
    return parser.parse_args()


# INPUTS
def read_lef(paths):
    """Cell sizes and site sizes in um, and the macros of class BLOCK."""
    sizes, sites, blocks = {}, {}, set()
    for path in paths:
        macro = site = None
        properties = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] == "PROPERTYDEFINITIONS"
            elif properties:
                continue
            elif len(words) >= 2 and words[0] == "MACRO":
                macro, site = words[1], None
            elif len(words) >= 2 and words[0] == "SITE" and macro is None:
                site = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3].rstrip(";")))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    if not sizes or not sites:
        fail(f"no cell or site sizes in {', '.join(paths)}")
    return sizes, sites, blocks


def read_liberty(path):
    """Area in um2 and leakage in nW of each cell, from cell_leakage_power and the leakage unit."""
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1)) if unit else None
    if scale is None:
        fail(f"{path}: no leakage power unit read")
    cells = {}
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for match, following in zip(starts, starts[1:] + [None]):
        name = match.group(1)
        body = text[match.end():following.start() if following else len(text)]
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", body)
        if area and leakage:
            cells[name] = (float(area.group(1)), float(leakage.group(1)) * scale)
    if not cells:
        fail(f"{path}: no cell with area and leakage")
    return cells


def read_def(path):
    """Units, rows {site, x, y, count, step} and components (name, master, x, y) in database units."""
    units, rows, components = None, [], []
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                if words[8] != "BY" or words[10] != "STEP":
                    fail(f"{path}: unread row: {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]) * int(words[9]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                section = "components"
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}: unread or unplaced component: {line.strip()}")
                name, master, x, y, orientation = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if units is None or not rows or not components:
        fail(f"{path}: units, rows or components missing")
    if len(components) != expected:
        fail(f"{path}: {len(components)} of {expected} components read")
    return units, rows, components


# SITES AND DISTANCES
def site_centres(rows, sites, units):
    xs, ys = [], []
    for site, x, y, count, step in rows:
        if site not in sites:
            fail(f"no size for site {site}")
        width, height = sites[site]
        xs.append(x / units + (numpy.arange(count) * step / units) + width / 2)
        ys.append(numpy.full(count, y / units + height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def nearest_distances(xs, ys, centres):
    points = numpy.array(centres)
    nearest = numpy.empty(len(xs))
    for start in range(0, len(xs), SITES_PER_CHUNK):
        dx = xs[start:start + SITES_PER_CHUNK, None] - points[None, :, 0]
        dy = ys[start:start + SITES_PER_CHUNK, None] - points[None, :, 1]
        nearest[start:start + SITES_PER_CHUNK] = numpy.sqrt((dx * dx + dy * dy).min(axis=1))
    return nearest


def main():
    args = parse_args()
    sizes, sites, blocks = read_lef(args.lef)
    liberty = read_liberty(args.liberty)
    units, rows, components = read_def(args.def_file)

    # SPARES AND PLACED CELLS
    placed = 0
    placed_area = 0.0
    kinds = collections.Counter()
    clusters = collections.defaultdict(list)
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        if FILLER.match(master) or master in blocks:
            continue
        if master not in liberty:
            fail(f"no Liberty area for {master} of {name}")
        width, height = sizes[master]
        placed += 1
        placed_area += liberty[master][0]
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if not match:
            continue
        column, row, kind, index = match.groups()
        if master != f"sg13g2_{kind}":
            fail(f"spare {name} is a {master}")
        kinds[master] += 1
        clusters[(int(column), int(row))].append(centre)
    if not clusters:
        fail(f"no spare cell in {args.def_file}")
    centres = [(sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells)) for cells in clusters.values()]
    kernel_box = tuple(args.kernel_box)
    if kernel_box[0] >= kernel_box[2] or kernel_box[1] >= kernel_box[3]:
        fail(f"kernel-table box {kernel_box} is empty")

    xs, ys = site_centres(rows, sites, units)
    distances = nearest_distances(xs, ys, centres)
    from_kernel = numpy.hypot(numpy.maximum(numpy.maximum(kernel_box[0] - xs, xs - kernel_box[2]), 0),
                              numpy.maximum(numpy.maximum(kernel_box[1] - ys, ys - kernel_box[3]), 0))
    outside = from_kernel > 0
    away = from_kernel > KERNEL_RING
    if not away.any():
        fail("every site lies in or near the kernel-table area")
    farthest = int(distances.argmax())

    # FIGURES
    by_kind = [(master, count, count * liberty[master][0], count * liberty[master][1]) for master, count in sorted(kinds.items())]
    spares = sum(count for _, count, _, _ in by_kind)
    spare_area = sum(area for _, _, area, _ in by_kind)
    spare_leakage = sum(leakage for _, _, _, leakage in by_kind)
    distance_rows = [
        ("all sites", len(xs), float(distances.max()), float(numpy.percentile(distances, 99))),
        ("sites outside the kernel-table area", int(outside.sum()), float(distances[outside].max()),
         float(numpy.percentile(distances[outside], 99))),
        (f"sites more than {KERNEL_RING:.0f} um from the kernel-table area", int(away.sum()), float(distances[away].max()),
         float(numpy.percentile(distances[away], 99))),
    ]

    with open(args.tsv, "w") as out:
        out.write(f"# generated by scripts/spare_table.py from layout {args.run}\n")
        out.write("table\titem\tcount\tarea_um2\tleakage_nw\tvalue\n")
        for master, count, area, leakage in by_kind:
            out.write(f"kind\t{master}\t{count}\t{area:.2f}\t{leakage:.2f}\t\n")
        out.write(f"kind\ttotal\t{spares}\t{spare_area:.2f}\t{spare_leakage:.2f}\t\n")
        out.write(f"share\tplaced standard cells, fillers aside\t{placed}\t{placed_area:.2f}\t\t\n")
        out.write(f"share\tspares, % of the placed cells\t\t\t\t{100.0 * spares / placed:.3f}\n")
        out.write(f"share\tspares, % of the placed cells' area\t\t\t\t{100.0 * spare_area / placed_area:.3f}\n")
        out.write(f"distance\tclusters\t{len(centres)}\t\t\t\n")
        for item, count, largest, percentile in distance_rows:
            out.write(f"distance\t{item}, largest, um\t{count}\t\t\t{largest:.1f}\n")
            out.write(f"distance\t{item}, 99th percentile, um\t{count}\t\t\t{percentile:.1f}\n")
        out.write(f"distance\tfarthest site, x and y, um\t\t\t\t{xs[farthest]:.1f} {ys[farthest]:.1f}\n")
        out.write("distance\tkernel-table area, x and y, um\t\t\t\t"
                  f"{kernel_box[0]:.1f} {kernel_box[1]:.1f} {kernel_box[2]:.1f} {kernel_box[3]:.1f}\n")

    lines = [f".. generated by scripts/spare_table.py{(' with ' + args.generator) if args.generator else ''}; do not edit", ""]
    lines += [f".. rubric:: Spare cells of layout {args.run}", ""]
    lines += list_table(["kind", "cells", "cell area (um2)", "leakage (nW)"],
                        [[master, f"{count:,}", f"{area:,.1f}", f"{leakage:,.1f}"] for master, count, area, leakage in by_kind]
                        + [["total", f"{spares:,}", f"{spare_area:,.1f}", f"{spare_leakage:,.1f}"],
                           ["share of the placed cells, fillers aside",
                            f"{100.0 * spares / placed:.2f}% of {placed:,}",
                            f"{100.0 * spare_area / placed_area:.2f}% of {placed_area:,.0f}", ""]])
    lines += ["", "Cell area and leakage (cell_leakage_power) from the typical Liberty, for every placed cell.", ""]
    lines += [f".. rubric:: Distance from a standard-cell site to the nearest of the {len(centres)} cluster centres", ""]
    lines += list_table(["sites", "count", "largest (um)", "99th percentile (um)"],
                        [[item, f"{count:,}", f"{largest:.1f}", f"{percentile:.1f}"] for item, count, largest, percentile in distance_rows])
    lines += ["", f"Straight-line distance from each site's centre to the mean place of a cluster's cells. The farthest "
              f"site lies at ({xs[farthest]:.1f}, {ys[farthest]:.1f}) um; the kernel-table area, which gets no cluster, "
              f"spans x {kernel_box[0]:.1f} to {kernel_box[2]:.1f} um and y {kernel_box[1]:.1f} to {kernel_box[3]:.1f} um.", ""]
    with open(args.rst, "w") as out:
        out.write("\n".join(lines))

    print(f"spare_table: {spares:,} spares in {len(centres)} clusters, {100.0 * spares / placed:.2f}% of {placed:,} placed cells, "
          f"{spare_area:,.1f} um2, {spare_leakage:,.1f} nW; distance over {len(xs):,} sites largest {distance_rows[0][2]:.1f} um, "
          f"99th percentile {distance_rows[0][3]:.1f} um; outside the kernel-table area {distance_rows[1][2]:.1f} and "
          f"{distance_rows[1][3]:.1f} um; more than {KERNEL_RING:.0f} um from it {distance_rows[2][2]:.1f} and {distance_rows[2][3]:.1f} um")


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


if __name__ == "__main__":
    main()
