"""Tables of the ECO records from the ECO layout folders: the stage's report
(eco.rpt), the mode timing of base and ECO layout (eco_timing.rpt) and the
mask comparison (masks.tsv). Every layout named must have all three, and
every line that the tables take must be found.

    python3 scripts/eco_table.py --layout NAME=FOLDER ... --run RUN --rst OUT.inc --tsv OUT.tsv
"""
import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"eco_table: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def one(lines, pattern, path):
    """The line that matches the pattern, which must be exactly one, and its place."""
    found = [(index, match) for index, match in enumerate(map(re.compile(pattern).match, lines)) if match]
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines match '{pattern}', not one")
    return found[0]


def stage_report(folder):
    path = f"{folder}/eco.rpt"
    lines = read(path)
    figures = {}
    figures["run time"] = float(one(lines, r"^stage run time ([\d.]+) s$", path)[1].group(1))
    figures["nets"] = int(one(lines, r"^nets rerouted: (\d+)$", path)[1].group(1))
    figures["router"] = one(lines, r"^router violations: (\d+); antenna violations: (\d+)$", path)[1].groups()
    figures["cells"] = int(one(lines, r"^cells added, removed, moved or resized: (\d+)$", path)[1].group(1))

    # Spares of the patch, by the kind that each one is
    spares = collections.Counter()
    distances = []
    for line in lines:
        match = re.match(r"^  (eco_\w+)\s+(\S+)(?: as (\S+))?\s+(spare_\S+)\s+at .*?, ([\d.]+) um from the centroid", line)
        if match:
            spares[match.group(3) or match.group(2)] += 1
            distances.append(float(match.group(5)))
    if not spares:
        fail(f"{path}: no spare of the patch")
    figures["spares"] = spares
    figures["distance"] = (min(distances), max(distances))

    # Spares of the repair step
    index, repair = one(lines, r"^repair: (\d+) edits kept, (\d+) spares taken;", path)
    figures["repair edits"] = int(repair.group(1))
    figures["repair spares"] = int(repair.group(2))
    kept = []
    for line in lines[index + 1:]:
        if not line.startswith("  ") or line.startswith("  below target"):
            break
        kept.append(line.strip())
    figures["kept"] = kept

    # Scan
    figures["scan"] = [re.sub(r"^(\S+) \(\S+\) ", r"\1 ", line) for line in lines if " joins the chain of " in line]

    # Worst endpoints: the block's and the patch's, before, patched and after
    for heading, key in (("worst endpoints", "block"), ("worst of the patch", "patch")):
        index, start = one(lines, rf"^{heading}", path)
        rows = {}
        for line in lines[index + 1:index + 4]:
            match = re.match(r"^(before|patched|after)\s+setup slow (-?[\d.]+) ns at (\S+); hold fast (-?[\d.]+) ns at (\S+)$",
                             line)
            if not match:
                fail(f"{path}: '{line}' is not a row of {heading}")
            rows[match.group(1)] = match.groups()[1:]
        figures[key] = rows
    return figures


def mode_timing(folder):
    path = f"{folder}/eco_timing.rpt"
    rows = {}
    for line in read(path):
        fields = line.split()
        if len(fields) == 9 and fields[0] in ("base", "eco"):
            rows[tuple(fields[:3])] = (float(fields[3]), float(fields[6]))
    if len(rows) != 8:
        fail(f"{path}: {len(rows)} rows of layout, mode and corner, not 8")
    return rows


def masks(folder):
    path = f"{folder}/masks.tsv"
    lines = read(path)
    if not lines or lines[0].split("\t")[:3] != ["layer", "name", "state"]:
        fail(f"{path}: no layer, name and state columns")
    changed = [line.split("\t")[1].split(".")[0] for line in lines[1:] if line.split("\t")[2] != "same"]
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--run", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--generator", default="make eco_table")
    args = parser.parse_args()

    layouts = []
    for item in args.layout:
        name, _, folder = item.partition("=")
        if not folder:
            fail(f"--layout {item} is not NAME=FOLDER")
        layouts.append((name, stage_report(folder), mode_timing(folder), masks(folder)))

    rows = [("figure", *[name for name, *_ in layouts])]
    def add(label, values):
        rows.append((label, *values))

    for key, label in (("block", "block"), ("patch", "patch's endpoints")):
        for state in ("before", "patched", "after"):
            add(f"{label}, worst setup at slow, {state} (ns)", [f"{figures[key][state][0]} ({figures[key][state][1]})"
                                                                 for name, figures, *_ in layouts])
        for state in ("before", "patched", "after"):
            add(f"{label}, worst hold at fast, {state} (ns)", [f"{figures[key][state][2]} ({figures[key][state][3]})"
                                                                for name, figures, *_ in layouts])
    for mode in ("func", "shift"):
        add(f"{mode} mode, setup slow / hold fast, base (ns)",
            [f"{timing[('base', mode, 'slow')][0]:+.3f} / {timing[('base', mode, 'fast')][1]:+.3f}" for *_, timing, _ in layouts])
        add(f"{mode} mode, setup slow / hold fast, ECO (ns)",
            [f"{timing[('eco', mode, 'slow')][0]:+.3f} / {timing[('eco', mode, 'fast')][1]:+.3f}" for *_, timing, _ in layouts])
    add("spares of the patch, by kind used", [", ".join(f"{count} {kind}" for kind, count in sorted(figures["spares"].items()))
                                              for name, figures, *_ in layouts])
    add("distance to the centre of the pins joined (um)", [f"{figures['distance'][0]:.1f} to {figures['distance'][1]:.1f}"
                                                           for name, figures, *_ in layouts])
    add("repair edits kept, spares taken", [f"{figures['repair edits']}, {figures['repair spares']}"
                                            for name, figures, *_ in layouts])
    add("repair edits", ["; ".join(figures["kept"]) or "none" for name, figures, *_ in layouts])
    add("scan", ["; ".join(figures["scan"]) for name, figures, *_ in layouts])
    add("nets routed again by the stage", [str(figures["nets"]) for name, figures, *_ in layouts])
    add("router, antenna violations", [", ".join(figures["router"]) for name, figures, *_ in layouts])
    add("cells added, removed, moved or resized", [str(figures["cells"]) for name, figures, *_ in layouts])
    add("masks changed", [f"{len(changed)}: {', '.join(changed)}" for *_, changed in layouts])
    add("stage run time (s)", [f"{figures['run time']:.1f}" for name, figures, *_ in layouts])

    with open(args.tsv, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(args.rst, "w") as handle:
        handle.write(f".. Generated by {args.generator} (scripts/eco_table.py) from the ECO layout folders.\n\n")
        handle.write(f".. list-table:: ECO stage of run {args.run} on each layout; timing is the flow's, on extracted wires\n")
        handle.write("   :header-rows: 1\n\n")
        for row in rows:
            handle.write(f"   * - {row[0]}\n")
            for value in row[1:]:
                handle.write(f"     - {value}\n")
    print(f"eco_table: {len(layouts)} layouts, {len(rows) - 1} rows, written to {args.rst} and {args.tsv}")


if __name__ == "__main__":
    main()
