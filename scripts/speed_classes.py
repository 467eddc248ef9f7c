#!/usr/bin/env python3
"""Setup endpoints of a sign-off run by path class, and the worst paths of each class split into cell and wire delay."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# CLASSES
# The first rule that matches a path names its class; a path is given by its
# check, its startpoint pin and its endpoint pin.
CLASSES = [
    ("reset recovery", lambda check, start, end: check == "recovery"),
    ("ports", lambda check, start, end: check == "output setup" or "/" not in start or "/" not in end),
    ("SRAM read", lambda check, start, end: "u_macro/" in start),
    ("SRAM inputs", lambda check, start, end: "u_macro/" in end),
    ("weight load", lambda check, start, end: ".weights_q[" in end),
    ("lane multiply, weights", lambda check, start, end: "g_lane[" in start and ".weights_q[" in start),
    ("lane multiply, columns", lambda check, start, end: "g_lane[" in start and ".cols_q[" in start),
    ("lane product and sum", lambda check, start, end: "g_lane[" in start and "g_lane[" in end),
    ("window and column copy", lambda check, start, end: "u_window." in end or ".cols_q[" in end),
    ("vertical multiply, weights", lambda check, start, end: start.startswith("u_vertical.weights_q[")),
    ("vertical multiply and sum", lambda check, start, end: start.startswith("u_vertical.") and end.startswith("u_vertical.")),
]
OTHER = "other"

# LANE PIPELINE STAGES
# The registers that end each cycle of the lanes' pipeline (the specification's
# pipeline table), found by the endpoint's name.
STAGES = [
    ("1 operands: weights", re.compile(r"^g_lane\[\d+\]\.u_lane\.weights_q\[")),
    ("1 operands: columns", re.compile(r"^g_lane\[\d+\]\.u_lane\.cols_q\[")),
    ("2 partial products", re.compile(r"^g_lane\[\d+\]\.u_lane\.g_tap\[\d+\]\.u_mul_[xy]\.partial_(low|high)_q\[")),
    ("3 products", re.compile(r"^g_lane\[\d+\]\.u_lane\.g_tap\[\d+\]\.u_mul_[xy]\.product\[")),
    ("4 4-tap sums", re.compile(r"^g_lane\[\d+\]\.u_lane\.sum_[xy]_q\[")),
    ("5 rounded and saturated", re.compile(r"^g_lane\[\d+\]\.u_lane\.res\[")),
    ("6 output input register", re.compile(r"^u_outbuf\.input_beat\[")),
]
CLASS_NAMES = [name for name, _ in CLASSES] + [OTHER]

PIN_LINE = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")


def classify(check, start, end):
    for name, rule in CLASSES:
        if rule(check, start, end):
            return name
    return OTHER


def read_endpoints(tsv):
    """Setup-side rows of the sign-off's facts: (check, slack, endpoint, startpoint)."""
    rows = []
    for line in tsv.read_text().splitlines():
        words = line.split("\t")
        if words[:2] != ["slack", "max"]:
            continue
        if len(words) != 7:
            sys.exit(f"speed_classes: unread slack row: {line}")
        rows.append((words[2], float(words[4]), words[5], words[6]))
    if not rows:
        sys.exit(f"speed_classes: no setup rows in {tsv}")
    return rows


def parse_paths(text):
    """Split a report of full paths into launch, data and capture figures."""
    paths = {}
    for block in text.split("\nPATH ")[1:]:
        header, _, body = block.partition("\n")
        start, end = header.split()
        lines = body.splitlines()
        pins = []
        required_at = None
        figures = {"uncertainty": 0.0, "crpr": 0.0, "setup": None, "slack": None}
        for index, line in enumerate(lines):
            if "data arrival time" in line and required_at is None:
                required_at = len(pins)
            match = PIN_LINE.match(line)
            if match:
                pins.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
                continue
            match = SLACK_LINE.match(line)
            if match:
                figures["slack"] = float(match.group(1))
                continue
            match = VALUE_LINE.match(line)
            if match:
                label = match.group(3)
                if label == "clock uncertainty":
                    figures["uncertainty"] = float(match.group(1))
                elif label == "clock reconvergence pessimism":
                    figures["crpr"] = float(match.group(1))
                elif label.startswith("library setup time") or label.startswith("library recovery time"):
                    figures["setup"] = -float(match.group(1))
                elif label.startswith("output external delay"):
                    figures["setup"] = -float(match.group(1))
        names = [pin[2] for pin in pins]
        if start not in names or required_at is None or figures["slack"] is None:
            sys.exit(f"speed_classes: path {start} to {end} not read from the report")
        first = names.index(start)
        launch = pins[first - 1][1] if first > 0 and names[first - 1].endswith(("/CLK", "/A_CLK")) else 0.0
        data = pins[first:required_at]
        clock_to_output = data[0][0]
        cell = sum(pin[0] for number, pin in enumerate(data[1:], start=1) if number % 2 == 0)
        wire = sum(pin[0] for number, pin in enumerate(data[1:], start=1) if number % 2 == 1)
        cells = len([number for number in range(1, len(data)) if number % 2 == 0])
        capture_pins = pins[required_at:]
        end_instance = end.rsplit("/", 1)[0]
        capture = [pin for pin in capture_pins if pin[2].rsplit("/", 1)[0] == end_instance and pin[2] != end]
        period = capture_pins[0][1] - capture_pins[0][0] if capture_pins else 0.0
        paths[(start, end)] = {
            "launch": launch,
            "capture": capture[-1][1] - period if capture else 0.0,
            "clock_to_output": clock_to_output,
            "cells": cells,
            "cell": cell,
            "wire": wire,
            **figures,
        }
    return paths


def full_paths(args, signoff, timing, classes, chosen, stages, wns):
    """Report the worst paths of the chosen classes and of each stage in a session on the sign-off run's layout."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pairs = []
    for name in chosen:
        pairs += [(start, end) for _, start, end, _ in classes[name][:args.paths]]
    pairs += [(entries[0][1], entries[0][2]) for entries in stages.values() if entries]
    pairs = list(dict.fromkeys(pairs))
    (work / "pairs.txt").write_text("".join(f"{start} {end}\n" for start, end in pairs))
    config = (timing / "sta.tcl").read_text()
    libraries = re.search(r'set ::so::libs \[list (.*)\]', config).group(1).replace('"', "").split()
    env = dict(os.environ, PATHS_THREADS=args.threads, PATHS_LIBERTY=" ".join(libraries),
               PATHS_ODB=str(signoff / "layout" / "final.odb"),
               PATHS_SPEF=str(signoff / "parasitics" / f"{args.corner}.spef"),
               PATHS_SDC=args.sdc, PATHS_LIST=str(work / "pairs.txt"))
    script = Path(__file__).with_name("path_report.tcl")
    with open(work / "paths.rpt", "w") as report:
        status = subprocess.run([args.openroad, "-no_splash", "-exit", str(script)], env=env,
                                stdout=report, stderr=subprocess.STDOUT).returncode
    text = (work / "paths.rpt").read_text()
    if status != 0:
        sys.exit(f"speed_classes: path session failed, see {work / 'paths.rpt'}")
    match = re.search(r"worst setup slack: (-?\d+\.\d+)", text)
    if not match or abs(float(match.group(1)) - wns) > 0.002:
        sys.exit(f"speed_classes: the path session's worst slack {match and match.group(1)} is not the run's {wns:.4f}")
    return parse_paths(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off run folder: its endpoints, and full paths of the worst")
    parser.add_argument("--endpoints", help="endpoint rows of the flow's timer (flow/endpoint_slacks.tcl), without full paths")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--sdc", help="the mode's constraints, as the sign-off run read them")
    parser.add_argument("--run", required=True, help="name of the run in the record")
    parser.add_argument("--paths", type=int, default=10, help="worst paths reported for each class")
    parser.add_argument("--classes", type=int, default=4, help="classes with full paths, worst first")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--work", help="folder for the path session")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--generator", default="")
    args = parser.parse_args()

    if bool(args.signoff) == bool(args.endpoints):
        sys.exit("speed_classes: give either --signoff or --endpoints")
    if args.signoff:
        signoff = Path(args.signoff)
        timing = signoff / "timing" / args.mode / args.corner
        rows = read_endpoints(timing / "sta.tsv")
        if not args.sdc or not args.work:
            sys.exit("speed_classes: --signoff needs --sdc and --work")
    else:
        rows = read_endpoints(Path(args.endpoints))

    # ENDPOINTS BY CLASS
    classes = {name: [] for name in CLASS_NAMES}
    for check, slack, end, start in rows:
        classes[classify(check, start, end)].append((slack, start, end, check))
    for entries in classes.values():
        entries.sort()
    stages = {name: [] for name, _ in STAGES}
    for check, slack, end, start in rows:
        for name, pattern in STAGES:
            if check == "setup" and pattern.match(end):
                stages[name].append((slack, start, end, check))
    for entries in stages.values():
        entries.sort()
    wns = min(slack for _, slack, _, _ in rows)
    tns = sum(slack for _, slack, _, _ in rows if slack < 0)
    failing = sum(1 for _, slack, _, _ in rows if slack < 0)

    # FULL PATHS
    ranked = sorted((entries[0][0], name) for name, entries in classes.items() if entries)
    chosen = [name for _, name in ranked[:args.classes]] if args.signoff else []
    paths = {}
    if chosen:
        paths = full_paths(args, signoff, timing, classes, chosen, stages, wns)

    where = f"mode {args.mode}, corner {args.corner}" if args.signoff else "the flow's timer with placement parasitics, slow corner"

    # RECORD
    out = []
    if args.generator:
        out.append(f".. Generated by {args.generator}; do not edit.")
        out.append("")
    out.append(f"Run {args.run}, {where}: worst setup slack {wns:+.3f} ns, "
               f"total {tns:.3f} ns, {failing} of {len(rows)} setup, recovery and output endpoints failing.")
    out.append("")
    out += [".. list-table:: Setup endpoints by class",
            "   :header-rows: 1",
            "",
            "   * - class", "     - endpoints", "     - failing", "     - worst slack (ns)", "     - total negative (ns)"]
    for name in CLASS_NAMES:
        entries = classes[name]
        if not entries:
            continue
        negative = [slack for slack, _, _, _ in entries if slack < 0]
        out += [f"   * - {name}", f"     - {len(entries)}", f"     - {len(negative)}",
                f"     - {entries[0][0]:+.3f}", f"     - {sum(negative):.3f}"]
    out.append("")
    out += [".. list-table:: Lane pipeline stages: each stage's worst path (ns)",
            "   :header-rows: 1",
            "",
            "   * - cycle and register", "     - endpoints", "     - worst slack"]
    if paths:
        out += ["     - skew", "     - clock to Q", "     - cells", "     - logic and wire", "     - setup"]
    for name, _ in STAGES:
        entries = stages[name]
        if not entries:
            continue
        out += [f"   * - {name}", f"     - {len(entries)}", f"     - {entries[0][0]:+.3f}"]
        if paths:
            path = paths[(entries[0][1], entries[0][2])]
            out += [f"     - {path['capture'] - path['launch'] + path['crpr']:+.3f}",
                    f"     - {path['clock_to_output']:.3f}", f"     - {path['cells']}",
                    f"     - {path['cell'] + path['wire']:.3f}", f"     - {path['setup']:.3f}"]
    out.append("")
    for name in chosen:
        out += [f".. list-table:: {name}: the {args.paths} worst paths (ns; skew is capture less launch clock arrival)",
                "   :header-rows: 1",
                "",
                "   * - startpoint", "     - endpoint", "     - slack", "     - skew", "     - clock to Q",
                "     - cells", "     - cell delay", "     - wire delay", "     - setup"]
        for slack, start, end, _ in classes[name][:args.paths]:
            path = paths[(start, end)]
            out += [f"   * - ``{start}``", f"     - ``{end}``", f"     - {path['slack']:+.3f}",
                    f"     - {path['capture'] - path['launch'] + path['crpr']:+.3f}",
                    f"     - {path['clock_to_output']:.3f}", f"     - {path['cells']}",
                    f"     - {path['cell']:.3f}", f"     - {path['wire']:.3f}",
                    f"     - {path['setup']:.3f}" if path["setup"] is not None else "     - none"]
        out.append("")
    Path(args.rst).write_text("\n".join(out))
    print("\n".join(out[:40]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
