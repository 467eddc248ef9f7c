"""Workload power of a finished layout by unit, by kind and by the purpose of the cells that the flow adds.

Reads the sign-off's power folder (power/instances.tsv, activity/activity.tcl), the routed netlist and the
typical Liberty for cell areas. Writes a TSV of figures (--tsv) and reStructuredText tables (--rst).
With --compare BASE.tsv the tables put the baseline's figures beside this run's.
"""
import argparse
import collections
import re
import sys

CLOCK_HZ = 160e6
FABRIC_HZ = 100e6
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Units by the instance path that a synthesized cell's name begins with
UNITS = [
    ("lane 0", r"g_lane\[0\]\."),
    ("lane 1", r"g_lane\[1\]\."),
    ("lane 2", r"g_lane\[2\]\."),
    ("lane 3", r"g_lane\[3\]\."),
    ("vertical", r"u_vertical\."),
    ("window", r"u_window\."),
    ("receiver", r"u_rx\."),
    ("parser", r"u_parser\."),
    ("configuration", r"u_config\."),
    ("bank control", r"u_bank_ctl\."),
    ("bounding box", r"u_bbox\."),
    ("output buffer", r"u_outbuf\."),
    ("beat delay", r"u_beat_delay\."),
    ("pass-through", r"u_passthru\."),
    ("reset synchroniser", r"u_clk_reset_sync\."),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# Cells that the flow adds, by the name that each step gives them
PURPOSES = [
    ("clock tree", re.compile(r"^clkbuf_|_early_clock_buffer$")),
    ("scan enable", re.compile(r"^scan_enable_buffer_|^scan_en_port_buffer$")),
    ("ports", re.compile(r"^(input|output)\d+$|_port_buffer$|_stage1_buffer$")),
    ("reset tree", re.compile(r"^reset_buffer_")),
    ("copies", re.compile(r"_copy_|__inverter$")),
    ("fanout, slew and load repair", re.compile(r"^(fanout|load_slew|max_cap|wire|max_length)\d+")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|clone|gate_clone)\d+")),
    ("hold repair", re.compile(r"^hold\d+")),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off output folder that holds power/ and activity/")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the cells, for areas")
    parser.add_argument("--run", required=True, help="name of the sign-off run, written into the tables")
    parser.add_argument("--tsv", required=True, help="figures to write")
    parser.add_argument("--rst", required=True, help="tables to write")
    parser.add_argument("--compare", help="figures of a baseline run (TSV of this script)")
    parser.add_argument("--generator", default="", help="command line written into the tables' header")
    return parser.parse_args()


# INPUTS
def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: {len(fields)} fields")
            instances[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[5]))
    if not instances:
        sys.exit(f"power_breakdown: no instances in {path}")
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # The table ends where the script that applies it begins.
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"power_breakdown: {path}:{number}: line not understood")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: no activity in {path}")
    return activity


def read_netlist(path):
    """Instance -> (master, {pin: net}) of a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        sys.exit(f"power_breakdown: no instances in {path}")
    return instances


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        sys.exit(f"power_breakdown: no cell areas in {path}")
    return areas


# CLASSES
def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_gate(master):
    return master == "sg13g2_slgcp_1"


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return "top level"


def purpose_of(name, master, structure):
    if name in structure:
        return structure[name]
    # Tie cells keep the name of the pin's owner with a number, so they go by cell.
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    for purpose, pattern in PURPOSES:
        if pattern.search(name):
            return purpose
    if "." in name or re.match(r"^_\d+_$", name) or "$" in name:
        return None
    return "other added"


# CLOCK TREE
def clock_tree(netlist, ports):
    """Each clock-tree cell: (clock, gated, level) with level 1 at the port's first buffer."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    placed = {}
    for clock in ports:
        queue = collections.deque([(clock, False, 0)])
        while queue:
            net, gated, level = queue.popleft()
            for name, pin in loads.get(net, []):
                master, pins = netlist[name]
                if name in placed:
                    continue
                if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                    placed[name] = (clock, gated, level + 1)
                    queue.append((pins.get("X", pins.get("Y")), gated, level + 1))
                elif is_gate(master) and pin == "CLK":
                    placed[name] = (clock, True, 0)
                    queue.append((pins["GCLK"], True, 0))
    return placed


def buffer_tree(netlist, ports):
    """Buffers and inverters that repeat the given ports' nets."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        if re.match(r"sg13g2_(buf|inv)_", master):
            loads[pins.get("A")].append(name)
    found = set()
    nets = list(ports)
    while nets:
        for name in loads.get(nets.pop(), []):
            if name not in found:
                found.add(name)
                pins = netlist[name][1]
                nets.append(pins.get("X", pins.get("Y")))
    return found


def clocked_share(activity, name, pin, hertz):
    toggles = activity.get(f"{name}.{pin}")
    return None if toggles is None else toggles[0] / (2 * hertz)


# TABLES
def main():
    args = parse_args()
    instances = read_instances(f"{args.power}/power/instances.tsv")
    activity = read_activity(f"{args.power}/activity/activity.tcl")
    netlist = read_netlist(args.netlist)
    areas = read_areas(args.liberty)
    tree = clock_tree(netlist, ["clk", "fab_clk"])
    # Clock and test-control buffers go by where they are, whatever their names.
    structure = {name: "scan enable" for name in buffer_tree(netlist, ["scan_en", "test_mode"])}
    structure.update({name: "clock tree" for name in tree if not is_gate(netlist[name][0])})

    missing = [name for name in netlist if name not in instances]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} netlist instances have no power, e.g. {missing[:3]}")

    rows = []  # (table, group, count, area, mW, clocked, changed, changed_max)

    def add(table, group, names, with_registers=False, hertz=CLOCK_HZ):
        names = list(names)
        power = sum(instances[name][3] for name in names) * 1e3
        area = sum(areas.get(netlist[name][0], 0.0) for name in names)
        clocked = changed = changed_max = ""
        if with_registers and names:
            clocks = [clocked_share(activity, name, "CLK", hertz) for name in names]
            if None in clocks:
                sys.exit(f"power_breakdown: a register of {group} has no clock activity")
            outputs = []
            for name in names:
                pin = "Q" if f"{name}.Q" in activity else "Q_N"
                if f"{name}.{pin}" not in activity:
                    sys.exit(f"power_breakdown: register {name} has no output activity")
                outputs.append(activity[f"{name}.{pin}"][0] / hertz)
            clocked = sum(clocks) / len(clocks)
            changed = sum(outputs) / len(outputs)
            changed_max = max(outputs)
        rows.append((table, group, len(names), area, power, clocked, changed, changed_max))

    # Kinds as the power run groups them
    flops = [name for name, (master, _) in netlist.items() if is_flop(master)]
    macros = [name for name, (master, _) in netlist.items() if master.startswith("RM_")]
    clock_cells = [name for name in tree]
    others = [name for name in netlist if name not in tree and name not in macros and not is_flop(netlist[name][0])]
    add("kind", "registers", flops)
    add("kind", "clock network", clock_cells)
    add("kind", "combinational", others)
    add("kind", "SRAMs", macros)
    add("kind", "total", netlist)

    # Clock network by tree level
    levels = collections.defaultdict(list)
    for name, (clock, gated, level) in tree.items():
        master = netlist[name][0]
        if is_gate(master):
            levels[(clock, "clock gates")].append(name)
        else:
            levels[(clock, f"{'below a gate, ' if gated else ''}level {level}")].append(name)
    for (clock, label), names in sorted(levels.items(), key=lambda item: (item[0][0], "gate" in item[0][1], "below" in item[0][1], int(re.sub(r"\D", "", item[0][1]) or 0))):
        add("clock", f"{clock}, {label}", names)
    sizes = collections.defaultdict(list)
    for name in tree:
        if not is_gate(netlist[name][0]):
            sizes[netlist[name][0]].append(name)
    for master, names in sorted(sizes.items()):
        add("clock size", master, names)

    # Registers of each unit, gated and free-running
    gated_nets = set()
    fabric_nets = {"fab_clk"}
    for name, (clock, gated, level) in tree.items():
        pins = netlist[name][1]
        output = pins.get("GCLK") or pins.get("X") or pins.get("Y")
        if gated:
            gated_nets.add(output)
        if clock == "fab_clk":
            fabric_nets.add(output)
    by_unit = collections.defaultdict(list)
    for name in flops:
        clock_net = netlist[name][1].get("CLK")
        kind = "gated" if clock_net in gated_nets else "free-running"
        clock = "fab_clk" if clock_net in fabric_nets else "clk"
        by_unit[(unit_of(name), kind, clock)].append(name)
    for (unit, kind, clock), names in sorted(by_unit.items()):
        add("registers", f"{unit}, {kind}" + (", fab_clk" if clock == "fab_clk" else ""), names, True,
            FABRIC_HZ if clock == "fab_clk" else CLOCK_HZ)

    # Register groups by name, the four lanes together: the largest, and those
    # clocked in far more cycles than any of their bits changes
    by_name = collections.defaultdict(list)
    for name in flops:
        group = re.sub(r"\$_.*$", "", name)
        group = re.sub(r"\[\d+\]$", "", group)
        by_name[re.sub(r"\[\d+\]", "[*]", group)].append(name)
    named = []
    for group, names in by_name.items():
        clock = "fab_clk" if netlist[names[0]][1].get("CLK") in fabric_nets else "clk"
        add("register groups", group, names, True, FABRIC_HZ if clock == "fab_clk" else CLOCK_HZ)
        named.append(rows.pop())
    named.sort(key=lambda row: -row[4])
    kept = [row for index, row in enumerate(named)
            if index < 25 or (row[5] - row[7] > 0.3 and row[4] > 0.05)]
    rows.extend(kept)

    # Synthesized combinational logic by unit
    by_unit = collections.defaultdict(list)
    for name in others:
        if purpose_of(name, netlist[name][0], structure) is None:
            by_unit[unit_of(name)].append(name)
    for unit, names in sorted(by_unit.items()):
        add("combinational", unit, names)

    # SRAMs with the share of cycles that each is enabled
    for name in sorted(macros):
        add("sram", name, [name])
        duty = activity.get(f"{name}.A_MEN", (0.0, 0.0))[1]
        rows[-1] = rows[-1][:5] + (duty, "", "")

    # Cells that the flow adds, by purpose
    by_purpose = collections.defaultdict(list)
    for name in netlist:
        if name in macros:
            continue
        purpose = purpose_of(name, netlist[name][0], structure)
        if purpose:
            by_purpose[purpose].append(name)
    for purpose in [purpose for purpose, _ in PURPOSES] + ["ties", "other added"]:
        if by_purpose.get(purpose):
            add("added", purpose, by_purpose[purpose])
    added = [name for names in by_purpose.values() for name in names]
    add("added", "all added", added)
    add("added", "synthesized", [name for name in netlist if name not in macros and not purpose_of(name, netlist[name][0], structure)])

    write_tsv(args.tsv, args.run, rows)
    base = read_tsv(args.compare) if args.compare else None
    write_rst(args.rst, args.run, rows, base, args.generator)


def write_tsv(path, run, rows):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/power_breakdown.py from sign-off run {run}\n")
        out.write("table\tgroup\tcount\tarea_um2\tpower_mw\tclocked\tchanged\tchanged_max\n")
        for row in rows:
            out.write("\t".join(format_value(value) for value in row) + "\n")


def format_value(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def read_tsv(path):
    base = {}
    with open(path) as lines:
        run = lines.readline().split("run ")[-1].strip()
        header = lines.readline().rstrip("\n").split("\t")
        for line in lines:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            base[(fields["table"], fields["group"])] = fields
    base["__run__"] = run
    return base


TITLES = {
    "kind": "Power by kind",
    "clock": "Clock network by tree level",
    "clock size": "Clock buffers by size",
    "registers": "Registers by unit",
    "register groups": "Register groups: the 25 largest, and those clocked far more often than they change",
    "combinational": "Synthesized logic by unit",
    "sram": "SRAMs",
    "added": "Cells by origin",
}


def write_rst(path, run, rows, base, generator):
    lines = [f".. generated by scripts/power_breakdown.py{(' ' + generator) if generator else ''}; do not edit", ""]
    for table in TITLES:
        table_rows = [row for row in rows if row[0] == table]
        if not table_rows:
            continue
        lines += [f".. rubric:: {TITLES[table]}", ""]
        header = ["group", "cells", "area um2", "mW"]
        if table in ("registers", "register groups"):
            header += ["clocked", "changed", "changed, most"]
        if table == "sram":
            header += ["enabled"]
        if base:
            header += [f"mW, {base['__run__']}", f"cells, {base['__run__']}"]
        body = []
        for row in table_rows:
            _, group, count, area, power, clocked, changed, changed_max = row
            cells = [group, f"{count:,}", f"{area:,.0f}", f"{power:.2f}"]
            if table in ("registers", "register groups"):
                cells += [f"{clocked:.3f}", f"{changed:.3f}", f"{changed_max:.3f}"]
            if table == "sram":
                cells += [f"{clocked:.3f}"]
            if base:
                old = base.get((table, group))
                cells += [f"{float(old['power_mw']):.2f}" if old else "-", f"{int(old['count']):,}" if old else "-"]
            body.append(cells)
        if base:
            present = {row[1] for row in table_rows}
            for key, old in base.items():
                if isinstance(key, tuple) and key[0] == table and key[1] not in present:
                    group = key[1]
                    filler = ["-"] * (len(header) - 6)
                    body.append([group, "-", "-", "-"] + filler + [f"{float(old['power_mw']):.2f}", f"{int(old['count']):,}"])
        lines += list_table(header, body) + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


if __name__ == "__main__":
    main()
