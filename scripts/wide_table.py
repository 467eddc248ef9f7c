"""The 2048-wide derivative against the 160 MHz grade: records of two layouts, and their table.

    wide_table.py collect --layout NAME FOLDER SRAM_FOLDER SIGNOFF_FOLDER SIGNOFF_RUN [--layout ...]
                          --liberty TYPICAL.lib [--liberty ...] --units UNITS.tsv --srams SRAMS.tsv
                          --layouts LAYOUTS.tsv --generator COMMAND
        from each finished layout in FOLDER and the sign-off run of its DEF in
        SIGNOFF_FOLDER: cells, area and workload power by unit (the routed
        netlist, the typical Liberty's areas of the cells and SRAMs, and each
        cell's power at sign-off), each SRAM's clock lead after the tree (the
        clock-tree stage's report) and after routing (the flow's SRAM reports in
        SRAM_FOLDER, 5_finish.srams.CORNER.rpt) with the sign-off slack of its
        read-data registers and inputs (scripts/sram_slacks.py), and the global
        route's overflow and the routing checks (4_route.log,
        4_route.congestion.rpt, 4_route.rpt)
    wide_table.py table --base FIGURES.tsv SPARES.tsv --new FIGURES.tsv SPARES.tsv --units UNITS.tsv
                        --srams SRAMS.tsv --layouts LAYOUTS.tsv --out OUT.inc --generator COMMAND
        reStructuredText tables of the two layouts side by side, from committed
        records alone: the sign-off figures (scripts/release_table.py extract),
        the spare-cell records (scripts/spare_table.py) and the three records
        of collect
"""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (buffer_tree, clock_tree, is_gate, purpose_of, read_areas,  # noqa: E402
                             read_instances, read_netlist, unit_of)
from release_table import formatted, list_table, read_congestion, read_figures  # noqa: E402

SPARE = re.compile(r"^spare_\d+_\d+_")
EDGES = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
ROUTE_CHECKS = re.compile(r"^(router|antenna) violations: (\d+)$")
PLACED = re.compile(r"^utilization: ([\d.]+)% \(cells (\d+) um2, SRAMs (\d+) um2, core (\d+) um2\)$")
SRAM_ROW = re.compile(r"^(u_\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\d+)$")
TREE_LEAD = re.compile(r"^(u_\S+): clock early by ([\d.]+) ns \(planned ([\d.]+)\)")
SRAM_INSTANCE = re.compile(r"^(u_bank_ctl\.g_bank\[(\d+)\]|u_window\.g_half\[(\d+)\])\.u_sram\.(u_macro\w*)$")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def fail(message):
    sys.exit(f"wide_table: {message}")


def sram_label(instance):
    """B0 to B4 for the banks, P0 and P1 for the halves, with low or high for a half's two macros."""
    match = SRAM_INSTANCE.match(instance)
    if not match:
        fail(f"SRAM instance {instance} is neither a bank's nor a half's")
    if match.group(2) is not None:
        return f"B{match.group(2)}"
    part = {"u_macro": "", "u_macro_low": " low", "u_macro_high": " high"}.get(match.group(4))
    if part is None:
        fail(f"SRAM instance {instance} has an unknown macro name")
    return f"P{match.group(3)}{part}"


# COLLECT
def unit_cells(netlist, areas, power):
    """Group -> [cells, area, mW]: units by instance name, the flow's cells by purpose, spare cells and SRAMs."""
    tree = clock_tree(netlist, ["clk", "fab_clk"])
    structure = {name: "scan enable" for name in buffer_tree(netlist, ["scan_en", "test_mode"])}
    structure.update({name: "clock tree" for name in tree if not is_gate(netlist[name][0])})
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, _) in netlist.items():
        if master not in areas:
            fail(f"{name}: master {master} has no area in the Liberty")
        if name not in power:
            fail(f"{name}: no power in the sign-off run")
        if master.startswith("RM_"):
            group = "SRAMs"
        elif SPARE.match(name):
            group = "flow: spare cells"
        elif master == "sg13g2_antennanp":
            group = "flow: antenna diodes"
        else:
            purpose = purpose_of(name, master, structure)
            group = f"flow: {purpose}" if purpose else unit_of(name)
        groups[group][0] += 1
        groups[group][1] += areas[master]
        groups[group][2] += power[name][3] * 1e3
    return groups


def sram_report(path):
    """Instance -> (lead, read setup, read hold, input setup, input hold) of the flow's SRAM report."""
    rows = {}
    with open(path) as lines:
        for line in lines:
            match = SRAM_ROW.match(line.strip())
            if match:
                rows[match.group(1)] = tuple(float(match.group(index)) for index in range(2, 7))
    if not rows:
        fail(f"{path} has no SRAM rows")
    return rows


def tree_leads(path):
    """Instance -> (lead, planned lead) after the tree, on estimated wires, from the clock-tree stage's report."""
    leads = {}
    with open(path) as lines:
        for line in lines:
            match = TREE_LEAD.match(line.strip())
            if match:
                leads[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not leads:
        fail(f"{path} gives no SRAM clock lead")
    return leads


def signoff_sram_slacks(folder):
    """(corner, instance, side, check) -> (slack, pin) from scripts/sram_slacks.py on a sign-off run."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_slacks.py")
    with tempfile.TemporaryDirectory() as work:
        table = os.path.join(work, "slacks.tsv")
        result = subprocess.run([sys.executable, script, "--signoff", folder, "--out", table],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"sram_slacks.py on {folder} failed: {result.stderr.strip()}")
        slacks = {}
        with open(table) as lines:
            for line in lines:
                if line.startswith("#") or line.startswith("corner\t"):
                    continue
                corner, sram, side, check, slack, pin = line.rstrip("\n").split("\t")
                # sram_slacks.py names a macro by its wrapper's parent, without .u_sram
                instance = re.sub(r"^(u_bank_ctl\.g_bank\[\d+\]|u_window\.g_half\[\d+\])\.", r"\1.u_sram.", sram)
                slacks[(corner, instance, side, check)] = (float(slack), pin)
    if not slacks:
        fail(f"no SRAM slack in the sign-off run {folder}")
    return slacks


def route_figures(folder):
    figures = {}
    with open(os.path.join(folder, "4_route.log")) as lines:
        found = [tuple(int(value) for value in match.groups()) for match in map(EDGES.search, lines) if match]
    if len(found) != 2:
        fail(f"{folder}/4_route.log gives {len(found)} overflow lines, not 2 (global route and its repair)")
    figures["global_route_edges_over"], figures["global_route_tracks_over"] = found[0]
    figures["repaired_route_edges_over"], figures["repaired_route_tracks_over"] = found[1]
    gcells, tracks = read_congestion(os.path.join(folder, "4_route.congestion.rpt"))
    figures["repaired_route_gcells_over"] = gcells
    figures["repaired_route_gcell_tracks_over"] = tracks
    with open(os.path.join(folder, "4_route.rpt")) as lines:
        for line in lines:
            match = ROUTE_CHECKS.match(line.strip())
            if match:
                figures[f"{match.group(1)}_violations"] = int(match.group(2))
    if "router_violations" not in figures or "antenna_violations" not in figures:
        fail(f"{folder}/4_route.rpt lacks the router or the antenna count")
    with open(os.path.join(folder, "2_place.rpt")) as lines:
        placed = [match for match in map(PLACED.match, (line.strip() for line in lines)) if match]
    if len(placed) != 1:
        fail(f"{folder}/2_place.rpt has no utilization line")
    figures["placed_utilisation_pct"] = float(placed[0].group(1))
    figures["placed_cell_area_um2"] = int(placed[0].group(2))
    with open(os.path.join(folder, "5_finish.def"), "rb") as handle:
        figures["def_sha256"] = hashlib.sha256(handle.read()).hexdigest()
    return figures


def collect(args):
    areas = {}
    for path in args.liberty:
        areas.update(read_areas(path))
    unit_lines = ["layout\tgroup\tcells\tarea_um2\tpower_mw"]
    sram_lines = ["layout\tsignoff_run\tsram\tinstance\tmaster\tlead_tree_ns\tlead_slow_ns\tlead_fast_ns\tread_setup_slow_ns"
                  "\tread_hold_fast_ns\tinput_setup_slow_ns\tinput_setup_pin\tinput_hold_fast_ns\tinput_hold_pin"]
    layout_lines = ["layout\tfigure\tvalue"]
    for name, folder, sram_folder, signoff_folder, signoff_run in args.layout:
        # The sign-off run must be of this layout's finished DEF
        route = route_figures(folder)
        with open(os.path.join(signoff_folder, "report.json")) as handle:
            inputs = json.load(handle).get("inputs", {})
        signed = [digest for path, digest in inputs.items() if path.endswith("5_finish.def")]
        if signed != [route["def_sha256"]]:
            fail(f"sign-off run {signoff_run} ({signoff_folder}) is not of the DEF of {folder}")

        netlist = read_netlist(os.path.join(folder, "5_finish.v"))
        power = read_instances(os.path.join(signoff_folder, "power", "instances.tsv"))
        for group, (cells, area, milliwatts) in sorted(unit_cells(netlist, areas, power).items()):
            unit_lines.append(f"{name}\t{group}\t{cells}\t{area:.2f}\t{milliwatts:.4f}")

        leads = {corner: sram_report(os.path.join(sram_folder, f"5_finish.srams.{corner}.rpt")) for corner in CORNERS}
        tree = tree_leads(os.path.join(folder, "3_cts.rpt"))
        slacks = signoff_sram_slacks(signoff_folder)
        macros = {instance: master for instance, (master, _) in netlist.items() if master.startswith("RM_")}
        for report in (leads["slow"], leads["fast"], tree):
            if sorted(report) != sorted(macros):
                fail(f"{name}: an SRAM report of {folder} or {sram_folder} does not name the netlist's "
                     f"{len(macros)} macros")
        planned = {lead for _, lead in tree.values()}
        if len(planned) != 1:
            fail(f"{name}: the clock-tree report plans the SRAMs' leads at {sorted(planned)}")
        route["planned_sram_lead_ns"] = planned.pop()
        for instance in sorted(macros, key=lambda instance: sram_label(instance).replace("low", "a")):
            def slack(corner, side, check):
                key = (CORNERS[corner], instance, side, check)
                if key not in slacks:
                    fail(f"{name}: sign-off run {signoff_run} has no {corner} {side} {check} slack of {instance}")
                return slacks[key]
            read_setup = slack("slow", "read", "setup")[0]
            read_hold = slack("fast", "read", "hold")[0]
            input_setup, setup_pin = slack("slow", "input", "setup")
            input_hold, hold_pin = slack("fast", "input", "hold")
            sram_lines.append(f"{name}\t{signoff_run}\t{sram_label(instance)}\t{instance}\t{macros[instance]}"
                              f"\t{tree[instance][0]:.3f}\t{leads['slow'][instance][0]:.3f}\t{leads['fast'][instance][0]:.3f}"
                              f"\t{read_setup:.3f}\t{read_hold:.3f}\t{input_setup:.3f}\t{setup_pin}"
                              f"\t{input_hold:.3f}\t{hold_pin}")

        for figure, value in route.items():
            layout_lines.append(f"{name}\t{figure}\t{value}")

    header = f"# generated by scripts/wide_table.py collect ({args.generator})"
    for path, lines in ((args.units, unit_lines), (args.srams, sram_lines), (args.layouts, layout_lines)):
        with open(path, "w") as out:
            out.write(header + "\n" + "\n".join(lines) + "\n")


# TABLE
def read_records(path, header):
    """Rows of a collect record as dictionaries, with the record's header checked."""
    with open(path) as lines:
        if not lines.readline().startswith("# generated by scripts/wide_table.py collect"):
            fail(f"{path} is not a record of wide_table.py collect")
        if lines.readline().rstrip("\n").split("\t") != header:
            fail(f"{path} has an unexpected header")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in lines if line.strip()]


def read_spares(path):
    with open(path) as lines:
        run = lines.readline().split("layout ")[-1].strip()
        if lines.readline().rstrip("\n").split("\t") != ["table", "item", "count", "area_um2", "leakage_nw", "value"]:
            fail(f"{path} is not a spare-cell table")
        return run, {tuple(line.split("\t")[:2]): line.rstrip("\n").split("\t")[2:] for line in lines}


FIGURES = [
    ("Outline and size", [
        ("die_width_um", "die width (um)", "{:.2f}"),
        ("die_height_um", "die height (um)", "{:.2f}"),
        ("die_area_um2", "die area (um2)", "{:,.0f}"),
        ("core_area_um2", "core area (um2)", "{:,.0f}"),
        ("macro_area_um2", "SRAM area (um2)", "{:,.0f}"),
        ("utilisation_pct", "utilization, finished (%)", "{:.1f}"),
        ("synth_cells", "synthesized cells", "{:,.0f}"),
        ("placed_cells", "placed cells", "{:,.0f}"),
        ("registers", "registers", "{:,.0f}"),
        ("cell_area_um2", "standard-cell area, LEF sizes (um2)", "{:,.0f}"),
    ]),
    ("Timing", [
        ("period_ns", "compute clock period (ns)", "{:.3f}"),
        ("setup_slack_func_slow_1p08V_125C_ns", "setup slack, func, slow (ns)", "{:+.3f}"),
        ("setup_slack_shift_slow_1p08V_125C_ns", "setup slack, shift, slow (ns)", "{:+.3f}"),
        ("hold_slack_func_fast_1p32V_m40C_ns", "hold slack, func, fast (ns)", "{:+.3f}"),
        ("hold_slack_func_slow_1p08V_125C_ns", "hold slack, func, slow (ns)", "{:+.3f}"),
        ("hold_slack_ns", "hold slack, worst (ns)", "{:+.3f}"),
        ("clock_arrival_clk_func_slow_1p08V_125C_ns", "clk mean arrival at registers, slow (ns)", "{:.3f}"),
        ("clock_arrival_clk_func_fast_1p32V_m40C_ns", "clk mean arrival at registers, fast (ns)", "{:.3f}"),
        ("clock_skew_ns", "clock skew (ns)", "{:.3f}"),
        ("port_skew_ns", "port registers from the mean arrival, largest (ns)", "{:.3f}"),
    ]),
    ("Power, typical corner, workload", [
        ("power_mw", "workload power (mW)", "{:.2f}"),
        ("sequential_power_mw", "registers (mW)", "{:.2f}"),
        ("clock_power_mw", "clock network (mW)", "{:.2f}"),
        ("combinational_power_mw", "combinational (mW)", "{:.2f}"),
        ("macro_power_mw", "SRAMs (mW)", "{:.2f}"),
        ("internal_power_mw", "internal (mW)", "{:.2f}"),
        ("switching_power_mw", "switching (mW)", "{:.2f}"),
        ("leakage_power_mw", "leakage (mW)", "{:.3f}"),
        ("workload_energy_nj", "workload energy (nJ)", "{:,.0f}"),
        ("ir_drop_mv", "static IR drop, worst rail (mV)", "{:.2f}"),
        ("ir_drop_pct", "static IR drop, worst rail (%)", "{:.3f}"),
    ]),
    ("Wires", [
        ("wire_length_um", "signal wire length (um)", "{:,.0f}"),
        ("wire_length_Metal2_um", "on Metal2 (um)", "{:,.0f}"),
        ("wire_length_Metal3_um", "on Metal3 (um)", "{:,.0f}"),
        ("wire_length_Metal4_um", "on Metal4 (um)", "{:,.0f}"),
        ("wire_length_Metal5_um", "on Metal5 (um)", "{:,.0f}"),
        ("vias", "vias", "{:,.0f}"),
    ]),
]

UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", "vertical", "window", "receiver", "parser", "configuration",
              "bank control", "bounding box", "output buffer", "beat delay", "pass-through", "reset synchroniser",
              "top level"]


def difference(old, new, style):
    return style.format(new - old) if old is not None and new is not None else "-"


def table(args):
    base_figures_path, base_spares_path = args.base
    new_figures_path, new_spares_path = args.new
    base_run, base = read_figures(base_figures_path)
    new_run, new = read_figures(new_figures_path)
    base_layout, base_spares = read_spares(base_spares_path)
    new_layout, new_spares = read_spares(new_spares_path)
    layouts = {}
    for row in read_records(args.layouts, ["layout", "figure", "value"]):
        layouts.setdefault(row["layout"], {})[row["figure"]] = row["value"]
    for layout in (base_layout, new_layout):
        if layout not in layouts:
            fail(f"{args.layouts} has no figures of layout {layout}")

    columns = ["figure", f"{base_run} ({base_layout})", f"{new_run} ({new_layout})", "difference"]
    lines = [f".. generated by scripts/wide_table.py table ({args.generator}); do not edit", ""]
    for title, figures in FIGURES:
        body = []
        for name, label, style in figures:
            if name not in base or name not in new:
                fail(f"figure {name} is missing from {base_run if name not in base else new_run}")
            old, now = float(base[name]), float(new[name])
            body.append([label, formatted(old, style), formatted(now, style),
                         difference(old, now, style.replace("{:", "{:+") if "+" not in style else style)])
        if title == "Outline and size":
            for label, item, field in (("spare cells", ("kind", "total"), 0),
                                       ("spare-cell clusters", ("distance", "clusters"), 0)):
                old, now = int(base_spares[item][field]), int(new_spares[item][field])
                body.append([label, f"{old:,}", f"{now:,}", f"{now - old:+,}"])
            for label, item in (("distance from a site to the nearest cluster, 99% within (um)",
                                 ("distance", "all sites, 99th percentile, um")),
                                ("the same, farthest site (um)", ("distance", "all sites, largest, um"))):
                old, now = float(base_spares[item][3]), float(new_spares[item][3])
                body.append([label, f"{old:.0f}", f"{now:.0f}", f"{now - old:+.0f}"])
            old, now = float(layouts[base_layout]["placed_utilisation_pct"]), float(layouts[new_layout]["placed_utilisation_pct"])
            body.append(["utilization after placement and repair, the freeze's count (%)", f"{old:.1f}", f"{now:.1f}",
                         f"{now - old:+.1f}"])
        if title == "Wires":
            for label, edges, tracks in (
                    ("global route over adjusted capacity, edges / tracks", "global_route_edges_over",
                     "global_route_tracks_over"),
                    ("the same after its repair", "repaired_route_edges_over", "repaired_route_tracks_over"),
                    ("gcells over capacity after the repair / their tracks over", "repaired_route_gcells_over",
                     "repaired_route_gcell_tracks_over")):
                body.append([label, f"{layouts[base_layout][edges]} / {layouts[base_layout][tracks]}",
                             f"{layouts[new_layout][edges]} / {layouts[new_layout][tracks]}", "-"])
            body.append(["router / antenna violations",
                         f"{layouts[base_layout]['router_violations']} / {layouts[base_layout]['antenna_violations']}",
                         f"{layouts[new_layout]['router_violations']} / {layouts[new_layout]['antenna_violations']}", "-"])
        lines += [f".. rubric:: {title}", ""] + list_table(columns, body)

    # SRAMs: the lead after routing and the sign-off slacks
    srams = collections.defaultdict(list)
    header = ["layout", "signoff_run", "sram", "instance", "master", "lead_tree_ns", "lead_slow_ns", "lead_fast_ns",
              "read_setup_slow_ns", "read_hold_fast_ns", "input_setup_slow_ns", "input_setup_pin",
              "input_hold_fast_ns", "input_hold_pin"]
    for row in read_records(args.srams, header):
        srams[row["layout"]].append(row)
    for layout in (base_layout, new_layout):
        if not srams[layout]:
            fail(f"{args.srams} has no SRAM of layout {layout}")

    def span(layout, field):
        values = [float(row[field]) for row in srams[layout]]
        return f"{min(values):.2f} to {max(values):.2f}"

    def worst(layout, field):
        return f"{min(float(row[field]) for row in srams[layout]):+.3f}"

    masters = {layout: collections.Counter(row["master"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", "")
                                           for row in srams[layout]) for layout in (base_layout, new_layout)}
    body = [["macros", *(", ".join(f"{count} x {master}" for master, count in masters[layout].most_common())
                         for layout in (base_layout, new_layout))],
            ["clock lead planned in the clock-tree stage (ns)", f"{float(layouts[base_layout]['planned_sram_lead_ns']):.2f}",
             f"{float(layouts[new_layout]['planned_sram_lead_ns']):.2f}"],
            ["clock lead after the tree, estimated wires, slow corner (ns)", span(base_layout, "lead_tree_ns"),
             span(new_layout, "lead_tree_ns")],
            ["clock lead after routing, slow corner, shortest to longest (ns)", span(base_layout, "lead_slow_ns"),
             span(new_layout, "lead_slow_ns")],
            ["the same, fast corner (ns)", span(base_layout, "lead_fast_ns"), span(new_layout, "lead_fast_ns")],
            ["read-data setup slack at sign-off, slow, worst (ns)", worst(base_layout, "read_setup_slow_ns"),
             worst(new_layout, "read_setup_slow_ns")],
            ["read-data hold slack at sign-off, fast, worst (ns)", worst(base_layout, "read_hold_fast_ns"),
             worst(new_layout, "read_hold_fast_ns")],
            ["SRAM input setup slack at sign-off, slow, worst (ns)", worst(base_layout, "input_setup_slow_ns"),
             worst(new_layout, "input_setup_slow_ns")],
            ["SRAM input hold slack at sign-off, fast, worst (ns)", worst(base_layout, "input_hold_fast_ns"),
             worst(new_layout, "input_hold_fast_ns")]]
    lines += [".. rubric:: SRAMs", ""] + list_table(["figure", columns[1], columns[2]], body)
    for layout in (base_layout, new_layout):
        body = [[row["sram"], row["master"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                 row["lead_tree_ns"], row["lead_slow_ns"], row["lead_fast_ns"], f"{float(row['read_setup_slow_ns']):+.3f}",
                 f"{float(row['read_hold_fast_ns']):+.3f}",
                 f"{float(row['input_setup_slow_ns']):+.3f} (``{row['input_setup_pin']}``)",
                 f"{float(row['input_hold_fast_ns']):+.3f} (``{row['input_hold_pin']}``)"] for row in srams[layout]]
        run = srams[layout][0]["signoff_run"]
        lines += [f".. rubric:: Each SRAM of layout {layout}: clock lead (the flow's reports) and sign-off "
                  f"slack (run {run}), ns", ""]
        lines += list_table(["SRAM", "macro", "lead after the tree, slow", "lead after routing, slow",
                             "lead after routing, fast", "read setup, slow", "read hold, fast",
                             "input setup, slow", "input hold, fast"], body)

    # Cells, area and power by unit
    units = collections.defaultdict(dict)
    for row in read_records(args.units, ["layout", "group", "cells", "area_um2", "power_mw"]):
        units[row["layout"]][row["group"]] = (int(row["cells"]), float(row["area_um2"]), float(row["power_mw"]))
    # The unit record must be of the layout and the power run of the sign-off figures
    for layout, run, figures in ((base_layout, base_run, base), (new_layout, new_run, new)):
        if not units[layout]:
            fail(f"{args.units} has no unit of layout {layout}")
        cells = sum(count for group, (count, _, _) in units[layout].items() if group != "SRAMs")
        if cells != int(float(figures["placed_cells"])):
            fail(f"{args.units} gives layout {layout} {cells} standard cells, sign-off run {run} "
                 f"{int(float(figures['placed_cells']))}")
        power = sum(milliwatts for _, _, milliwatts in units[layout].values())
        if abs(power - float(figures["power_mw"])) > 0.005:
            fail(f"{args.units} gives layout {layout} {power:.3f} mW, sign-off run {run} {float(figures['power_mw']):.3f} mW")
    groups = [unit for unit in UNIT_ORDER if unit in units[base_layout] or unit in units[new_layout]]
    groups += sorted(group for group in set(units[base_layout]) | set(units[new_layout])
                     if group not in groups and group != "SRAMs")
    groups.append("SRAMs")
    body = []
    for group in groups + ["total"]:
        if group == "total":
            old, now = [[sum(values[index] for values in units[layout].values()) for index in range(3)]
                        for layout in (base_layout, new_layout)]
        else:
            old = units[base_layout].get(group)
            now = units[new_layout].get(group)
        body.append([group, f"{old[0]:,}" if old else "-", f"{now[0]:,}" if now else "-",
                     f"{old[1]:,.0f}" if old else "-", f"{now[1]:,.0f}" if now else "-",
                     difference(old[1] if old else None, now[1] if now else None, "{:+,.0f}"),
                     f"{old[2]:.2f}" if old else "-", f"{now[2]:.2f}" if now else "-",
                     difference(old[2] if old else None, now[2] if now else None, "{:+.2f}")])
    lines += [".. rubric:: Cells, area and workload power by unit: routed netlist, typical Liberty areas of the cells "
              "and SRAMs, power of each cell at sign-off (typical corner)", ""]
    lines += list_table(["unit", f"cells, {base_layout}", f"cells, {new_layout}", f"um2, {base_layout}",
                         f"um2, {new_layout}", "um2, difference", f"mW, {base_layout}", f"mW, {new_layout}",
                         "mW, difference"], body)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    modes = parser.add_subparsers(dest="mode", required=True)
    gather = modes.add_parser("collect")
    gather.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("NAME", "FOLDER", "SRAM_FOLDER", "SIGNOFF_FOLDER", "SIGNOFF_RUN"))
    gather.add_argument("--liberty", required=True, action="append",
                        help="typical Liberty of the cells and of each SRAM, for their areas")
    gather.add_argument("--generator", required=True, help="command written into the records' header")
    for record in ("units", "srams", "layouts"):
        gather.add_argument(f"--{record}", required=True)
    tables = modes.add_parser("table")
    tables.add_argument("--base", nargs=2, required=True, metavar=("FIGURES", "SPARES"))
    tables.add_argument("--new", nargs=2, required=True, metavar=("FIGURES", "SPARES"))
    tables.add_argument("--generator", required=True, help="command written into the table's header")
    for record in ("units", "srams", "layouts", "out"):
        tables.add_argument(f"--{record}", required=True)
    args = parser.parse_args()
    collect(args) if args.mode == "collect" else table(args)


if __name__ == "__main__":
    main()
