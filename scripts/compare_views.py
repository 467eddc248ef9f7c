#!/usr/bin/env python3
"""Compare every port arc of the block's Liberty timing views with flat timing of the routed netlist under the sign-off's parasitics and constraints."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from interface_table import Table, read_groups, walk_pins  # noqa: E402

# CORNERS
# view name, sign-off corner, cell Liberty corner, SRAM Liberty corner
CORNERS = [
    ("slow", "slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    ("fast", "fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C"),
]
MODE = "func"

# INTERFACES
INTERFACES = [
    ("grid stream", ["grid_*"]),
    ("coordinates", ["coord_*"]),
    ("bounding box", ["bbox_*"]),
    ("pass-through in", ["pt_in_*"]),
    ("pass-through out", ["pt_out_*"]),
    ("status", ["err_flags*"]),
    ("scan", ["scan_*", "test_mode"]),
    ("resets", ["rst_n", "fab_rst_n"]),
    ("clocks", ["clk", "fab_clk"]),
]

# View arcs that are no port timing and are not compared
NOT_COMPARED = {"min_pulse_width", "minimum_period"}


def fail(message):
    sys.exit(f"compare_views: {message}")


def interface_of(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    fail(f"port {port} belongs to no interface")


# SIGN-OFF CONSTRAINTS
def sdc_commands(path):
    commands = []
    current = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip() and not current.lstrip().startswith("#"):
            commands.append(current.strip())
        current = ""
    if current:
        fail(f"{path} ends inside a continued line")
    return commands


class Constraints:
    """The sign-off's constraints as it read them, split into what the comparison keeps and the port budgets."""

    def __init__(self, path):
        self.kept = []
        self.port_clocks = {}
        self.loads = {}
        self.derate = {}
        for command in sdc_commands(path):
            word = command.split()[0]
            if word in ("set_input_delay", "set_output_delay"):
                found = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", command)
                if not found:
                    fail(f"cannot read the port delay: {command[:120]}")
                self.port_clocks.setdefault(found.group(2), set()).add(found.group(1))
                continue
            if word == "set_driving_cell":
                if "sg13g2_buf_4" not in command:
                    fail(f"the sign-off drives a port with another cell: {command[:120]}")
                continue
            if word == "set_load":
                found = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", command)
                if not found:
                    fail(f"cannot read the load: {command[:120]}")
                self.loads[found.group(2)] = float(found.group(1)) / 1000
            if word == "set_timing_derate":
                found = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", command)
                if not found:
                    fail(f"cannot read the derate: {command[:120]}")
                self.derate[found.group(1)] = float(found.group(2))
            self.kept.append(command)
        if set(self.derate) != {"early", "late"}:
            fail(f"{path} gives no early and late derate on cells and nets")

    def write_arcs_sdc(self, path, slews):
        """Constraints of the arc session: port delays of zero from each port's own clock, and the driver's slews."""
        with open(path, "w") as out:
            out.write("\n".join(self.kept) + "\n")
            for port, values in sorted(slews.items()):
                for (edge, side), value in zip([("rise", "max"), ("rise", "min"), ("fall", "max"), ("fall", "min")],
                                               values):
                    out.write(f"set_input_transition -{edge} -{side} {value:.6f} [get_ports {{{port}}}]\n")
            for port, clocks in sorted(self.port_clocks.items()):
                command = "set_input_delay" if port in slews else "set_output_delay"
                for clock in sorted(clocks):
                    out.write(f"{command} 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]\n")


# FLAT TIMING
def run_session(args, phase, corner, sdc, out):
    cell_corner, sram_corner = corner[2], corner[3]
    kit = os.path.join(args.kit, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in args.sram_master]
    liberty = [os.path.join(args.cell_liberty, f"sg13g2_stdcell_{cell_corner}.lib")]
    liberty += [os.path.join(kit, "sg13g2_sram", "lib", f"{master}_{sram_corner}.lib") for master in args.sram_master]
    for path in lefs + liberty + [args.netlist, sdc]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    spef = os.path.join(args.signoff, "parasitics", f"{corner[1]}.spef")
    environment = dict(os.environ, COMPARE_PHASE=phase, COMPARE_THREADS=str(args.threads),
                       COMPARE_LEF=" ".join(lefs), COMPARE_LIBERTY=" ".join(liberty),
                       COMPARE_NETLIST=args.netlist, COMPARE_TOP=args.top, COMPARE_SPEF=spef,
                       COMPARE_SDC=sdc, COMPARE_OUT=out)
    log = out + ".log"
    started = time.time()
    with open(log, "w") as log_file:
        result = subprocess.run([args.openroad, "-no_splash", "-no_init", "-exit",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.tcl")],
                                env=environment, stdout=log_file, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        fail(f"the {phase} session of the {corner[0]} corner failed, see {log}")
    print(f"compare_views: {corner[0]} corner, {phase} session, {time.time() - started:.0f} s", flush=True)
    return [line.rstrip("\n").split("\t") for line in open(out)]


def liberty_revision(path):
    found = re.search(r"revision\s*:\s*\"?\$?(?:Revision:)?\s*([^$\";]+)", open(path).read(4000))
    return found.group(1).strip() if found else "unknown"


def signoff_worst(args, corner):
    worst = {}
    for line in open(os.path.join(args.signoff, "timing", MODE, corner[1], "sta.tsv")):
        if line.startswith("worst\t"):
            _, side, value = line.rstrip("\n").split("\t")
            worst[side] = float(value)
    if set(worst) != {"max", "min"}:
        fail(f"the sign-off's {corner[1]} timing gives no worst setup and hold")
    return worst


# VIEW
class View:
    """Port arcs of a timing view, keyed (port, clock, check, edge)."""

    def __init__(self, path):
        try:
            root = read_groups(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        except SystemExit as error:
            fail(f"cannot parse {path}: {error}")
        libraries = [group for group in root[3] if group[0] == "library"]
        if len(libraries) != 1:
            fail(f"{path} holds {len(libraries)} libraries")
        library = libraries[0]
        if library[2].get("time_unit") != "1ns" or library[2].get("capacitive_load_unit") != "1,pF":
            fail(f"{path} is not in ns and pF")
        self.early_marked = "Early times stand in the groups with an sdf_cond" in open(path).read()
        templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells")
        self.pins = {}
        self.arcs = {}
        self.skipped = []
        for pin in walk_pins(cells[0]):
            name, attributes = pin[1], pin[2]
            self.pins[name] = attributes
            groups = [(timing[2], {group[0]: Table(group, templates) for group in timing[3]})
                      for timing in pin[3] if timing[0] == "timing"]
            delay_groups = [group for group in groups if group[0].get("timing_type") == "rising_edge"]
            for timing, tables in groups:
                kind = timing.get("timing_type")
                clock = timing.get("related_pin", name)
                if kind in NOT_COMPARED:
                    self.skipped.append((name, kind))
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                    for edge in ("rise", "fall"):
                        if f"{edge}_constraint" in tables:
                            self.add((name, clock, check, edge), tables[f"{edge}_constraint"])
                elif kind == "rising_edge":
                    sides = ["max", "min"]
                    if len(delay_groups) == 2:
                        if not self.early_marked:
                            fail(f"{path} has two arcs on {name} and does not say which is early")
                        sides = ["min"] if "sdf_cond" in timing else ["max"]
                    elif len(delay_groups) != 1:
                        fail(f"{path} has {len(delay_groups)} clock to output groups on {name}")
                    for side in sides:
                        for edge in ("rise", "fall"):
                            if f"cell_{edge}" in tables:
                                self.add((name, clock, side, edge), tables[f"cell_{edge}"])
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" in tables:
                            self.add((name, name, kind[:3], edge), tables[f"cell_{edge}"])
                else:
                    fail(f"{path}: {name} has an arc of kind {kind} that the comparison does not know")

    def add(self, key, table):
        if key in self.arcs:
            fail(f"two arcs {key} in the view")
        self.arcs[key] = table


# COMPARISON
def slew(slews, port, edge, side):
    """Slew at an input port, from the sign-off session: rise max, rise min, fall max, fall min."""
    return slews[port][(0 if edge == "rise" else 2) + (0 if side == "max" else 1)]


def compare_corner(args, corner, view_path, constraints_path, build):
    view = View(view_path)
    constraints = Constraints(constraints_path)
    name = corner[0]

    # Sign-off session: the sign-off's constraints as they stand
    rows = run_session(args, "slews", corner, constraints_path, os.path.join(build, f"{name}.slews.tsv"))
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    slews = {row[1]: [float(value) for value in row[2:6]] for row in rows if row[0] == "slew"}
    session_worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
    problems = []
    worst = signoff_worst(args, corner)
    for side in ("max", "min"):
        if abs(session_worst[side] - worst[side]) > args.tolerance:
            problems.append(f"{name}: worst {'setup' if side == 'max' else 'hold'} slack {session_worst[side]:.4f} ns "
                            f"here against {worst[side]:.4f} ns in the sign-off")

    # Arc session: zero port delays from the clock ports, at the driver's slews
    sdc = os.path.join(build, f"{name}.arcs.sdc")
    constraints.write_arcs_sdc(sdc, {port: slews[port] for port in slews})
    rows = run_session(args, "arcs", corner, sdc, os.path.join(build, f"{name}.arcs.tsv"))
    flat = {}
    where = {}
    crossings = set()
    unclocked = set()
    for row in rows:
        if row[0] == "input":
            _, port, clock, check, edge, value, pin, role = row
            flat[(port, clock, check, edge)] = float(value)
            where[(port, clock, check, edge)] = f"{pin} ({role})"
        elif row[0] == "output":
            _, port, clock, side, edge, value, start = row
            flat[(port, clock, side, edge)] = float(value)
            where[(port, clock, side, edge)] = start
        elif row[0] == "tree":
            _, clock, side, edge, value, pin = row
            flat[(clock, clock, side, edge)] = float(value)
            where[(clock, clock, side, edge)] = pin
        elif row[0] == "cross":
            crossings.add(tuple(row[1:]))
        elif row[0] == "unclocked":
            unclocked.add((row[1], row[4]))

    # Ports
    for port in sorted(set(ports) - set(view.pins)):
        problems.append(f"{name}: netlist port {port} is missing from the view")
    for port in sorted(set(view.pins) - set(ports)):
        problems.append(f"{name}: view pin {port} is no port of the netlist")
    for port in sorted(set(ports) & set(view.pins)):
        if ports[port] != view.pins[port].get("direction"):
            problems.append(f"{name}: {port} is an {ports[port]} of the netlist and an "
                            f"{view.pins[port].get('direction')} of the view")
    for port, launch, capture in sorted(crossings):
        problems.append(f"{name}: {port} has paths from {launch} to {capture}, which the comparison does not time")

    # Arcs
    results = []
    for key in sorted(set(view.arcs) | set(flat)):
        port, clock, check, edge = key
        if key not in flat:
            problems.append(f"{name}: the view has an arc {check} {edge} of {port} against {clock} that the flat "
                            "timing has no path for")
            continue
        if key not in view.arcs:
            problems.append(f"{name}: the flat timing has a path {check} {edge} of {port} against {clock} that the "
                            "view has no arc for")
            continue
        side = "max" if check in ("setup", "max") else "min"
        clock_slew = slew(slews, clock, edge if port == clock else "rise", side)
        if check in ("setup", "hold"):
            data_slew = slew(slews, port, edge, side)
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
            factor = 1.0
            condition = f"clock {clock_slew:.3f} ns, data {data_slew:.3f} ns"
        elif port == clock:
            point = {"input_net_transition": clock_slew}
            factor = constraints.derate["late" if side == "max" else "early"]
            condition = f"clock {clock_slew:.3f} ns"
        else:
            if port not in constraints.loads:
                fail(f"the sign-off's constraints give no load on {port}")
            pin_capacitance = float(view.pins[port].get(f"{edge}_capacitance", view.pins[port].get("capacitance", 0)))
            load = constraints.loads[port] + pin_capacitance
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            factor = constraints.derate["late" if side == "max" else "early"]
            condition = f"clock {clock_slew:.3f} ns, load {load * 1000:.1f} fF"
        value = view.arcs[key].at(point) * factor
        results.append({"corner": name, "interface": interface_of(port), "port": port, "clock": clock,
                        "check": check, "edge": edge, "view": value, "flat": flat[key], "difference": value - flat[key],
                        "condition": condition, "where": where[key]})
    skipped = sorted(set(kind for _, kind in view.skipped))
    skipped += [f"{port} to {pin}, bounded by set_max_delay and clocked by no register"
                for port, pin in sorted(unclocked)]
    return results, problems, session_worst, worst, skipped


# REPORT
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# Arcs over the tolerance listed in the summary; the TSV holds every arc
LISTED = 20
CHECK_WORDS = {"setup": "setup", "hold": "hold", "max": "latest", "min": "earliest"}


def arc_label(result):
    if result["port"] == result["clock"]:
        return f"``{result['port']}`` tree {CHECK_WORDS[result['check']]} {result['edge']}"
    return f"``{result['port']}`` {CHECK_WORDS[result['check']]} {result['edge']}"


def summary_rows(results, tolerance):
    rows = []
    for corner in sorted({r["corner"] for r in results}, key=[c[0] for c in CORNERS].index):
        for interface, _ in INTERFACES:
            found = [r for r in results if r["corner"] == corner and r["interface"] == interface]
            if not found:
                rows.append([corner, interface, "0", "none", "", "", ""])
                continue
            largest = max(found, key=lambda r: abs(r["difference"]))
            over = sum(1 for r in found if abs(r["difference"]) > tolerance)
            rows.append([corner, interface, str(len(found)), f"{largest['difference'] * 1000:+.1f}",
                         arc_label(largest), f"{largest['view']:.4f} / {largest['flat']:.4f}", str(over)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout folder with the views and the routed netlist")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the block")
    parser.add_argument("--cell-liberty", required=True, help="folder of the cell Liberty files that the sign-off read")
    parser.add_argument("--kit", default=os.environ.get("PDK_ROOT", ""), help="the kit's root (PDK_ROOT)")
    parser.add_argument("--top", default="mwi")
    parser.add_argument("--sram-master", action="append", required=True,
                        help="SRAM master of the design description (repeat)")
    parser.add_argument("--slow-view", help="slow view, if not the layout's")
    parser.add_argument("--fast-view", help="fast view, if not the layout's")
    parser.add_argument("--netlist", help="routed netlist, if not the layout's")
    parser.add_argument("--corner", choices=[corner[0] for corner in CORNERS], action="append",
                        help="compare this corner only (repeatable); default every corner")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference allowed, ns")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True, help="folder for the sessions' files")
    parser.add_argument("--layout-run", default="", help="name of the layout run, for the report")
    parser.add_argument("--signoff-run", default="", help="name of the sign-off run, for the report")
    parser.add_argument("--tsv", help="every arc compared")
    parser.add_argument("--rst", help="summary tables to include in a run record")
    parser.add_argument("--generator", default="", help="command that wrote the summary")
    args = parser.parse_args()
    args.netlist = args.netlist or os.path.join(args.layout, "5_finish.v")
    views = {"slow": args.slow_view or os.path.join(args.layout, f"{args.top}_slow.lib"),
             "fast": args.fast_view or os.path.join(args.layout, f"{args.top}_fast.lib")}
    os.makedirs(args.build, exist_ok=True)

    results = []
    problems = []
    sessions = []
    skipped = set()
    for corner in CORNERS:
        if args.corner and corner[0] not in args.corner:
            continue
        constraints = os.path.join(args.signoff, "timing", MODE, corner[1], "effective.sdc")
        if not os.path.isfile(constraints):
            fail(f"missing the sign-off's constraints {constraints}")
        found, corner_problems, session_worst, worst, corner_skipped = compare_corner(
            args, corner, views[corner[0]], constraints, args.build)
        results += found
        problems += corner_problems
        sessions.append((corner[0], session_worst, worst))
        skipped.update(corner_skipped)

    over = [r for r in results if abs(r["difference"]) > args.tolerance]
    revisions = ", ".join(sorted({liberty_revision(os.path.join(args.cell_liberty, f"sg13g2_stdcell_{corner[2]}.lib"))
                                  for corner in CORNERS if not args.corner or corner[0] in args.corner}))
    print(f"compare_views: {len(results)} arcs compared, tolerance {args.tolerance * 1000:g} ps, "
          f"cell Liberty revision {revisions}")
    for corner, session_worst, worst in sessions:
        print(f"  {corner}: session worst setup {session_worst['max']:+.4f} hold {session_worst['min']:+.4f} ns; "
              f"sign-off {worst['max']:+.4f} {worst['min']:+.4f} ns")
    print(f"  {'corner':6} {'interface':17} {'arcs':>5} {'largest ps':>10}  {'over':>4}  arc")
    for row in summary_rows(results, args.tolerance):
        print(f"  {row[0]:6} {row[1]:17} {row[2]:>5} {row[3]:>10}  {row[6]:>4}  {row[4]}")
    for r in sorted(over, key=lambda r: -abs(r["difference"])):
        print(f"  over: {r['corner']} {r['port']} {r['check']} {r['edge']} against {r['clock']}: view {r['view']:.4f}, "
              f"flat {r['flat']:.4f}, difference {r['difference'] * 1000:+.1f} ps ({r['condition']}; {r['where']})")
    for problem in problems:
        print(f"  fault: {problem}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("corner\tinterface\tport\tclock\tarc\tedge\tview_ns\tflat_ns\tdifference_ps\tcondition\tpath\n")
            for r in results:
                out.write(f"{r['corner']}\t{r['interface']}\t{r['port']}\t{r['clock']}\t{r['check']}\t{r['edge']}\t"
                          f"{r['view']:.5f}\t{r['flat']:.5f}\t{r['difference'] * 1000:+.2f}\t{r['condition']}\t"
                          f"{r['where']}\n")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Generated by scripts/compare_views.py {args.generator}; do not edit.\n\n")
            out.write(f"Views of layout {args.layout_run} against flat timing with the constraints and parasitics "
                      f"of sign-off run {args.signoff_run} and cell Liberty revision {revisions}: {len(results)} arcs, tolerance "
                      f"{args.tolerance * 1000:g} ps, {len(over)} over it. The difference is the view's value "
                      "(clock to output and clock tree paths times the derate) less the flat timing's, in ps; "
                      "view and flat figures in ns.\n\n")
            out.write(list_table(["corner", "interface", "arcs", "largest difference", "arc", "view / flat",
                                  "over"], summary_rows(results, args.tolerance), [8, 16, 8, 10, 30, 16, 8]))
            if over:
                shown = sorted(over, key=lambda r: -abs(r["difference"]))[:LISTED]
                out.write(f"\nThe {len(shown)} largest of the {len(over)} arcs over the tolerance:\n\n")
                rows = [[r["corner"], f"``{r['port']}``", r["clock"], f"{CHECK_WORDS[r['check']]} {r['edge']}",
                         f"{r['view']:.4f}", f"{r['flat']:.4f}", f"{r['difference'] * 1000:+.1f}"] for r in shown]
                out.write(list_table(["corner", "port", "clock", "arc", "view", "flat", "difference"], rows,
                                     [8, 20, 10, 14, 10, 10, 10]))
            if problems:
                out.write("\nFaults:\n\n" + "".join(f"* {problem}\n" for problem in problems))
            out.write("\nNot compared:\n\n" + "".join(f"* {item}\n" for item in sorted(skipped)))
    print("compare_views: not compared: " + ("; ".join(sorted(skipped)) or "nothing"))
    if over or problems:
        print(f"compare_views: FAIL, {len(over)} arcs over {args.tolerance * 1000:g} ps and {len(problems)} faults")
        sys.exit(1)
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
