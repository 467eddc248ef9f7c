#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one design.

Cells are compared by content, not by name: each cell gets a digest of its
own shapes and texts and of its instances (child digest and placement). The
top cells are then compared shape by shape and instance by instance. An
instance that only one side has adds, or removes, every shape of its cell on
each layer, counted through the hierarchy. A layer/datatype with any shape
added or removed differs; its mask changes.
"""
import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db


def layer_names():
    """Layer names of the kit's layer properties, by (layer, datatype)."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    if os.path.exists(path):
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
    return names


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return ("text", text.string, text.trans.disp.x, text.trans.disp.y)
    if shape.is_box() or shape.is_polygon() or shape.is_path():
        polygon = shape.polygon
        return ("polygon", str(polygon))
    return ("other", str(shape))


class Side:
    """One GDS file: per cell, its digest, and its shape counts by layer through
    the hierarchy."""

    def __init__(self, path, top):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            sys.exit(f"gds_layers: {path} has no cell {top}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.digests = {}
        self.counts = {}
        for cell_index in self.top.called_cells():
            self.digest(cell_index)

    def own_shapes(self, cell):
        shapes = defaultdict(list)
        for index, key in self.layers.items():
            for shape in cell.shapes(index).each():
                shapes[key].append(shape_key(shape))
        return shapes

    def instance_keys(self, cell):
        keys = []
        for instance in cell.each_inst():
            child = self.digest(instance.cell_index)
            if instance.is_regular_array():
                placement = (str(instance.trans), instance.a.x, instance.a.y, instance.b.x, instance.b.y,
                             instance.na, instance.nb)
            else:
                placement = (str(instance.trans),)
            keys.append((child, placement, instance.cell_index))
        return keys

    def digest(self, cell_index):
        if cell_index in self.digests:
            return self.digests[cell_index]
        cell = self.layout.cell(cell_index)
        shapes = self.own_shapes(cell)
        counts = Counter({key: len(items) for key, items in shapes.items()})
        text = []
        for key in sorted(shapes):
            text.append(f"{key}:{sorted(shapes[key])}")
        for child, placement, child_index in sorted(self.instance_keys(cell), key=lambda item: (item[0], item[1])):
            text.append(f"{child}@{placement}")
            repeat = placement[5] * placement[6] if len(placement) > 1 else 1
            counts.update({key: value * repeat for key, value in self.counts[child_index].items()})
        value = hashlib.sha256("\n".join(text).encode()).hexdigest()
        self.digests[cell_index] = value
        self.counts[cell_index] = counts
        return value


def compare(before, after):
    """Shapes added and removed per layer/datatype of the top cells."""
    added = Counter()
    removed = Counter()
    own_before = before.own_shapes(before.top)
    own_after = after.own_shapes(after.top)
    for key in set(own_before) | set(own_after):
        old = Counter(own_before.get(key, []))
        new = Counter(own_after.get(key, []))
        added[key] += sum((new - old).values())
        removed[key] += sum((old - new).values())
    instances_before = Counter((child, placement) for child, placement, _ in before.instance_keys(before.top))
    instances_after = Counter((child, placement) for child, placement, _ in after.instance_keys(after.top))
    count_of = {}
    for side in (before, after):
        for cell_index, digest in side.digests.items():
            count_of[digest] = side.counts[cell_index]
    for (child, placement), number in (instances_after - instances_before).items():
        repeat = placement[5] * placement[6] if len(placement) > 1 else 1
        for key, value in count_of[child].items():
            added[key] += value * number * repeat
    for (child, placement), number in (instances_before - instances_after).items():
        repeat = placement[5] * placement[6] if len(placement) > 1 else 1
        for key, value in count_of[child].items():
            removed[key] += value * number * repeat
    instance_changes = (sum((instances_after - instances_before).values()), sum((instances_before - instances_after).values()))
    return added, removed, instance_changes


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", help="the table as reStructuredText, for the record")
    args = parser.parse_args()

    before = Side(args.before, args.top)
    after = Side(args.after, args.top)
    added, removed, (instances_added, instances_removed) = compare(before, after)
    names = layer_names()
    keys = sorted(set(before.layers.values()) | set(after.layers.values()))
    rows = []
    for key in keys:
        state = "differs" if added[key] or removed[key] else "same"
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "?"), state, added[key], removed[key]))
    with open(args.tsv, "w") as handle:
        handle.write("layer\tname\tstate\tshapes_added\tshapes_removed\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    differing = [row for row in rows if row[2] == "differs"]
    summary = (f"{len(differing)} of {len(rows)} layer/datatypes differ; top-cell instances added {instances_added},"
               f" removed {instances_removed}; before {args.before}, after {args.after}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. Generated by scripts/gds_layers.py from {args.before} and {args.after}.\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for header in ("layer", "name", "state", "shapes added", "shapes removed"):
                prefix = "   * - " if header == "layer" else "     - "
                handle.write(f"{prefix}{header}\n")
            for row in rows:
                for position, item in enumerate(row):
                    prefix = "   * - " if position == 0 else "     - "
                    handle.write(f"{prefix}{item}\n")
            handle.write(f"\n{summary}\n")
    print(summary)
    for row in differing:
        print(f"  {row[0]:>7} {row[1]:<22} added {row[3]:>7} removed {row[4]:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
