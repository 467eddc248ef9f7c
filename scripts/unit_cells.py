"""Cells of a flat netlist by unit, from the instance path that each cell name begins with."""
import collections
import re
import sys

# Top-level instances by unit of the requirements' table of estimated cells.
UNITS = [
    ("lanes", re.compile(r"(g_lane\[\d+\]\.)?u_lane\d*$|u_beat_delay$")),
    ("window", re.compile(r"u_window$")),
    ("top level", re.compile(r"u_clk_reset_sync$")),
    ("vertical", re.compile(r"u_vertical$")),
    ("receiver and configuration", re.compile(r"u_rx$|u_parser$|u_config$")),
    ("bank control", re.compile(r"u_bank_ctl$")),
    ("bounding box", re.compile(r"u_bbox$")),
    ("output", re.compile(r"u_outbuf$")),
    ("pass-through flops", re.compile(r"u_passthru$")),
]
ESTIMATES = {
    "lanes": 77000,
    "vertical": 12000,
    "receiver and configuration": 8000,
    "bank control": 4000,
    "bounding box": 4000,
    "output": 3000,
    "pass-through flops": 1000,
}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def top_instance(name):
    parts = name.lstrip("\\").split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top level"


def unit_of(instance):
    for unit, pattern in UNITS:
        if pattern.match(instance):
            return unit
    return instance


def main(path):
    cells = collections.Counter()
    macros = collections.Counter()
    flops = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            unit = unit_of(top_instance(name))
            if master.startswith("RM_IHPSG13"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if re.match(r"sg13g2_s?df", master):
                flops[unit] += 1

    print(f"{'unit':32} {'cells':>8} {'flops':>7} {'estimate':>9} {'ratio':>6} {'SRAMs':>6}")
    for unit in sorted(cells, key=lambda key: -cells[key]):
        estimate = ESTIMATES.get(unit)
        ratio = f"{cells[unit] / estimate:.2f}" if estimate else "-"
        print(f"{unit:32} {cells[unit]:8d} {flops[unit]:7d} {estimate or '-':>9} {ratio:>6} {macros[unit]:6d}")
    total = sum(cells.values())
    print(f"{'total':32} {total:8d} {sum(flops.values()):7d} {sum(ESTIMATES.values()):9d} "
          f"{total / sum(ESTIMATES.values()):6.2f} {sum(macros.values()):6d}")


if __name__ == "__main__":
    main(sys.argv[1])
