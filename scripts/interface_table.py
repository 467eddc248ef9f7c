#!/usr/bin/env python3
"""Write the interface timing table of the integration notes from the two Liberty views and the port budgets."""
import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

# INTERFACES
# name, ports (patterns), port budget as in the limits or None for an
# asynchronous port
INTERFACES = [
    ("grid stream", ["grid_*"], "limits"),
    ("coordinates", ["coord_*"], "limits"),
    ("bounding box", ["bbox_*"], "limits"),
    ("pass-through in", ["pt_in_*"], "limits"),
    ("pass-through out", ["pt_out_*"], "limits"),
    ("error flags", ["err_flags*"], "limits"),
    ("resets", ["rst_n", "fab_rst_n"], None),
    ("scan", ["scan_in*", "scan_out*", "scan_en", "test_mode"], "limits"),
]
CLOCKS = ["clk", "fab_clk"]
MODE = "func"


# LIBERTY
def read_groups(text):
    """Parse Liberty text into nested groups: (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        found = token.match(text, position)
        if not found:
            sys.exit(f"interface_table: cannot read the Liberty near: {text[position:position + 80]!r}")
        position = found.end()
        name, argument, opening, key, value, closing = found.groups()
        if closing:
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
        elif opening == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            # complex attribute such as values(...) or index_1(...)
            stack[-1][2][name] = argument
    if len(stack) != 1:
        sys.exit("interface_table: unbalanced braces in the Liberty")
    return root


def numbers(argument):
    return [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', argument)]


class Table:
    def __init__(self, group, templates):
        kind, template, attributes, _ = group
        variables = dict(templates.get(template, {}))
        for key in ("index_1", "index_2"):
            if key in attributes:
                variables[key] = attributes[key]
        self.variables = [variables.get("variable_1"), variables.get("variable_2")]
        self.index = [numbers(variables[key])[0] for key in ("index_1", "index_2") if key in variables]
        self.values = numbers(attributes["values"])
        if template == "scalar":
            self.index = []

    def at(self, point):
        """Value at {variable: value}, linear between and beyond the table's points."""
        coordinates = []
        for variable in self.variables[:len(self.index)]:
            if variable not in point:
                sys.exit(f"interface_table: no value given for table variable {variable}")
            coordinates.append(point[variable])
        if not self.index:
            return self.values[0][0]
        if len(self.index) == 1:
            return interpolate(self.index[0], self.values[0], coordinates[0])
        rows = [interpolate(self.index[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.index[0], rows, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (x - x0) / (x1 - x0)


class View:
    """Pins of the one cell of a timing view, with their timing groups."""

    def __init__(self, path):
        text = open(path).read()
        # The writer marks which of two groups of one arc holds the early times.
        self.early_marked = "Early times stand in the groups with an sdf_cond" in text
        root = read_groups(text)
        libraries = [group for group in root[3] if group[0] == "library"]
        if len(libraries) != 1:
            sys.exit(f"interface_table: {path} holds {len(libraries)} libraries")
        library = libraries[0]
        self.name = library[1]
        templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            sys.exit(f"interface_table: {path} holds {len(cells)} cells")
        self.pins = {}
        self.directions = {}
        for pin in walk_pins(cells[0]):
            arcs = []
            for timing in (group for group in pin[3] if group[0] == "timing"):
                tables = {group[0]: Table(group, templates) for group in timing[3]}
                arcs.append((timing[2], tables))
            self.pins[pin[1]] = arcs
            self.directions[pin[1]] = pin[2].get("direction")
        if not self.pins:
            sys.exit(f"interface_table: {path} has no pins")


def walk_pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from walk_pins(child)


# FIGURES
def constraint(view, pin, kind, clock_slew, data_slew):
    """Worst setup or hold of a pin against its clock, rise and fall; (value, clock) or None."""
    found = []
    for attributes, tables in view.pins[pin]:
        if attributes.get("timing_type") != f"{kind}_rising":
            continue
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
        for name in ("rise_constraint", "fall_constraint"):
            if name in tables:
                found.append((tables[name].at(point), attributes["related_pin"]))
    return max(found) if found else None


def clock_to_output(view, pin, side, clock_slew, load):
    """Late (side max) or early (side min) clock to output of a pin; (value, clock) or None."""
    groups = [(attributes, tables) for attributes, tables in view.pins[pin]
              if attributes.get("timing_type") == "rising_edge"]
    if not groups:
        return None
    if len(groups) == 2:
        if not view.early_marked:
            sys.exit(f"interface_table: {view.name} has two arcs on {pin} and does not say which is early")
        early = [group for group in groups if "sdf_cond" in group[0]]
        late = [group for group in groups if "sdf_cond" not in group[0]]
        if len(early) != 1 or len(late) != 1:
            sys.exit(f"interface_table: {view.name}: cannot tell the early arc of {pin}")
        groups = early if side == "min" else late
    elif len(groups) != 1:
        sys.exit(f"interface_table: {view.name} has {len(groups)} arcs on {pin}")
    attributes, tables = groups[0]
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    values = [tables[name].at(point) for name in ("cell_rise", "cell_fall") if name in tables]
    pick = max if side == "max" else min
    return pick(values), attributes["related_pin"]


def insertion(view, clock, side, clock_slew):
    for attributes, tables in view.pins.get(clock, []):
        if attributes.get("timing_type") == f"{side}_clock_tree_path":
            values = [tables[name].at({"input_net_transition": clock_slew}) for name in ("cell_rise", "cell_fall")
                      if name in tables]
            # The registers take the rising edge.
            return tables["cell_rise"].at({"input_net_transition": clock_slew}) if "cell_rise" in tables else max(values)
    sys.exit(f"interface_table: {view.name} has no {side}_clock_tree_path on {clock}")


# BUDGETS
def port_entry(limits, port):
    for entry in limits["timing"]["port"]:
        if MODE not in entry.get("modes", [MODE]):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return entry
    sys.exit(f"interface_table: no port entry of the limits matches {port}")


def clock_period(limits, clock):
    for entry in limits["timing"]["clock"]:
        if MODE in entry.get("modes", [MODE]) and clock in entry["name"]:
            return entry["period_ns"]
    sys.exit(f"interface_table: the limits give no period for {clock}")


def budget(limits, port, direction, clock):
    entry = port_entry(limits, port)
    key = "input" if direction == "input" else "output"
    if f"{key}_ns" in entry:
        return entry[f"{key}_ns"][1]
    if f"{key}_pct" in entry:
        return entry[f"{key}_pct"][1] / 100 * clock_period(limits, clock)
    sys.exit(f"interface_table: the limits' entry for {port} has no {key} budget")


def load_pf(limits, port):
    entry = port_entry(limits, port)
    if "load_ff" in entry:
        return entry["load_ff"] / 1000
    return None


# TABLE
def fmt(value):
    return "none" if value is None else f"{value:.3f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="timing view at the slow corner")
    parser.add_argument("--fast", required=True, help="timing view at the fast corner")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--run", required=True, help="name of the layout run that the views come from")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="transition at the clock ports, ns")
    parser.add_argument("--data-slew", type=float, default=0.1, help="transition at the data inputs, ns")
    parser.add_argument("--default-load", type=float, default=0.01, help="output load where the limits give none, pF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = {"slow": View(args.slow), "fast": View(args.fast)}
    limits = tomllib.load(open(args.limits, "rb"))
    if set(views["slow"].pins) != set(views["fast"].pins):
        sys.exit("interface_table: the two views have different pins")
    pins = views["slow"].pins
    directions = views["slow"].directions

    # Every pin with arcs must fall in one interface, so that none is missed.
    claimed = set()
    rows = []
    for name, patterns, budget_source in INTERFACES:
        members = sorted(pin for pin in pins if any(fnmatch.fnmatchcase(pin, p) for p in patterns))
        if not members:
            sys.exit(f"interface_table: no pin of the views matches {name}")
        claimed.update(members)
        for direction in ("input", "output"):
            ports = [pin for pin in members if directions[pin] == direction]
            timed = [pin for pin in ports if pins[pin]]
            if not ports:
                continue
            if not timed:
                sys.exit(f"interface_table: the {direction}s of {name} have no arcs in the views")
            untimed = sorted(set(ports) - set(timed))
            figures = {}
            clocks = set()
            budgets = set()
            for corner, view in views.items():
                if direction == "input":
                    setups = [constraint(view, pin, "setup", args.clock_slew, args.data_slew) for pin in timed]
                    holds = [constraint(view, pin, "hold", args.clock_slew, args.data_slew) for pin in timed]
                    setups = [s for s in setups if s]
                    holds = [h for h in holds if h]
                    figures[corner] = (max(setups)[0] if setups else None, max(holds)[0] if holds else None)
                else:
                    late = [clock_to_output(view, pin, "max", args.clock_slew,
                                            load_pf(limits, pin) or args.default_load) for pin in timed]
                    early = [clock_to_output(view, pin, "min", args.clock_slew,
                                             load_pf(limits, pin) or args.default_load) for pin in timed]
                    figures[corner] = (max(late)[0], min(early)[0])
            for pin in timed:
                for corner, view in views.items():
                    for attributes, _ in view.pins[pin]:
                        if attributes.get("related_pin") not in CLOCKS:
                            sys.exit(f"interface_table: {pin} has an arc from {attributes.get('related_pin')}")
                related = {attributes["related_pin"] for attributes, _ in pins[pin]}
                clocks.update(related)
                if budget_source:
                    budgets.update(budget(limits, pin, direction, clock) for clock in related)
            budget_text = ", ".join(f"{value:g}" for value in sorted(budgets)) if budget_source else "asynchronous"
            label = f"{len(timed)} {direction}{'s' if len(timed) > 1 else ''}"
            if untimed:
                label += f" ({', '.join(untimed)} without arcs)"
            rows.append([name, label, ", ".join(f"``{clock}``" for clock in sorted(clocks)), budget_text,
                         fmt(figures["slow"][0]), fmt(figures["slow"][1]),
                         fmt(figures["fast"][0]), fmt(figures["fast"][1])])
    unclaimed = sorted(pin for pin in pins if pins[pin] and pin not in claimed and pin not in CLOCKS)
    if unclaimed:
        sys.exit(f"interface_table: pins with arcs in no interface: {', '.join(unclaimed)}")

    clock_rows = []
    for clock in CLOCKS:
        row = [f"``{clock}``"]
        for corner in ("slow", "fast"):
            row += [fmt(insertion(views[corner], clock, "min", args.clock_slew)),
                    fmt(insertion(views[corner], clock, "max", args.clock_slew))]
        clock_rows.append(row)

    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/interface_table.py from the timing views of layout {args.run}; "
                  "make interface_table writes it again.\n\n")
        out.write(f"Made by scripts/interface_table.py from the timing views of layout {args.run} "
                  f"({views['slow'].name}, {views['fast'].name}) and the port budgets of the limits. "
                  f"Arcs count from the clock port, in ns, at a transition of {args.clock_slew:g} ns on the clock "
                  f"and {args.data_slew:g} ns on the data inputs, and at each output's load of the limits "
                  f"({args.default_load * 1000:g} fF where none is given). Inputs give the worst setup and hold "
                  "over the bus, outputs the latest (max) and earliest (min) clock to output.\n\n")
        out.write(list_table(
            ["interface", "ports", "clock", "budget", "slow setup or max", "slow hold or min",
             "fast setup or max", "fast hold or min"], rows, [16, 14, 10, 10, 10, 10, 10, 10]))
        out.write("\nClock insertion delay from the clock port to the registers, least (min) and most (max), "
                  f"in ns at a transition of {args.clock_slew:g} ns:\n\n")
        out.write(list_table(["clock", "slow min", "slow max", "fast min", "fast max"], clock_rows, [16, 10, 10, 10, 10]))


if __name__ == "__main__":
    main()
