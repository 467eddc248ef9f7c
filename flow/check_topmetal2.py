import argparse
import os
import sys

import klayout.db as db

# TopMetal2 belongs to the chip, so the block must leave it empty. The spacing
# measure below is the kit's wide-line rule (TM2.bR): 5 um between TopMetal2
# lines where one of them is wider than 5 um and they run side by side for over
# 50 um. It is applied too, so that any TopMetal2 that enters the block, power
# straps and rings included, is measured against it.
WIDE_LINE_UM = 5.0
PARALLEL_RUN_UM = 50.0
WIDE_SPACE_UM = 5.0


def map_entries(map_file, name):
    """{(layer, datatype): purposes} of a layer in the kit's layer map"""
    entries = {}
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name:
                entries[(int(fields[2]), int(fields[3]))] = fields[1].split(",")
    if not entries:
        sys.exit(f"check_topmetal2: {name} is not in {map_file}")
    return entries


def flat_region(layout, cell, layer_index):
    region = db.Region(cell.begin_shapes_rec(layer_index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description="Fail on any TopMetal2 shape in the block, and measure TopMetal2 wide-line spacing.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    entries = map_entries(map_file, "TopMetal2")
    layer_numbers = {layer for layer, _ in entries}
    if len(layer_numbers) != 1:
        sys.exit(f"check_topmetal2: TopMetal2 has more than one layer number in {map_file}")
    layer_number = layer_numbers.pop()
    wire_layers = {pair for pair, purposes in entries.items() if "NET" in purposes or "PIN" in purposes}

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"check_topmetal2: {arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu

    # SHAPES ON TOPMETAL2
    # Every datatype of the layer counts: wires, pins, labels, fill and blockage.
    # The spacing is measured on wires and pins.
    failed = False
    metal = db.Region()
    layer_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == layer_number]
    if not layer_indexes:
        print(f"TopMetal2 {layer_number}/*: no such layer in the layout")
    for layer_index in layer_indexes:
        info = layout.get_info(layer_index)
        region = flat_region(layout, cell, layer_index)
        texts = db.Texts(cell.begin_shapes_rec(layer_index))
        count = region.count() + texts.count()
        print(f"TopMetal2 {info.layer}/{info.datatype}: {region.count()} merged shapes, {texts.count()} labels")
        if count:
            failed = True
        if (info.layer, info.datatype) in wire_layers:
            metal += region
    metal.merge()

    # WIDE-LINE SPACING
    # Every pair of facing edges closer than the space that run side by side
    # for more than the parallel run is a candidate. It is a violation where one
    # of its edges borders a part wider than the limit along more than the
    # parallel run. The wide parts are what survives shrinking every shape by
    # half the limit and growing it back; they are grown by one database unit
    # more, so that the edges that border them lie inside.
    space = int(round(WIDE_SPACE_UM / dbu))
    run = int(round(PARALLEL_RUN_UM / dbu))
    half_width = int(round(WIDE_LINE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width).sized(1)
    candidates = metal.space_check(space, min_projection=run + 1)
    violations = []
    for pair in candidates.each():
        beside_wide = max((db.Edges([edge]) & wide).length() for edge in (pair.first, pair.second))
        if beside_wide > run:
            violations.append(pair)
    print(f"TopMetal2 wide-line spacing (under {WIDE_SPACE_UM:g} um beside a line wider than {WIDE_LINE_UM:g} um"
          f" over more than {PARALLEL_RUN_UM:g} um): {len(violations)} violations")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"
              f", {pair.distance() * dbu:.3f} um apart")
    if violations:
        failed = True

    if failed:
        print(f"check_topmetal2: FAIL, {arguments.top} in {arguments.gds} has TopMetal2")
        sys.exit(1)
    print(f"check_topmetal2: PASS, {arguments.top} in {arguments.gds} has no TopMetal2")


if __name__ == "__main__":
    main()
