#!/usr/bin/env python3
"""Compare the flow's hold or setup slack with sign-off's, endpoint by endpoint, for each mode and corner."""
import argparse
import math
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
# The flow's table and sign-off's slack lines of each check
CHECKS = {"hold": ("hold", "min"), "setup": ("setup", "max")}
# Endpoints near the worst: under an absolute sign-off slack for hold, within
# a window above sign-off's worst slack for setup
NEAR_BELOW_HOLD = 0.3
NEAR_WINDOW_SETUP = 0.3


def fail(message):
    sys.exit(f"hold_correlation: {message}")


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: {text!r} is no slack")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: slack {text!r} is not finite")
    return value


def flow_slacks(path):
    """The flow's table (flow/mode_timing.tcl): endpoint, slack, startpoint; the least slack of an endpoint."""
    lines = read_lines(path)
    if not lines or lines[0] != "endpoint\tslack_ns\tstartpoint":
        fail(f"{path} does not start with the header endpoint, slack_ns, startpoint")
    slacks = {}
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 3 or not words[0]:
            fail(f"{path}:{line_number}: cannot read the line {line[:100]!r}")
        slack = number(words[1], path, line_number)
        slacks[words[0]] = min(slack, slacks.get(words[0], slack))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def signoff_slacks(path, side):
    """Sign-off's facts (timing/MODE/CORNER/sta.tsv): lines slack, side, check, ..., slack, endpoint."""
    slacks = {}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) < 6 or words[1] not in ("min", "max") or not words[5]:
            fail(f"{path}:{line_number}: cannot read the slack line {line[:100]!r}")
        if words[1] != side:
            continue
        slack = number(words[4], path, line_number)
        slacks[words[5]] = min(slack, slacks.get(words[5], slack))
    if not slacks:
        fail(f"{path} holds no {side} slack line")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=sorted(CHECKS), default="hold",
                        help="hold: 5_finish.hold.MODE.CORNER.tsv; setup: 5_finish.setup.MODE.CORNER.tsv")
    parser.add_argument("--flow", default="build/flow", help="layout folder with the flow's tables of the check")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (with timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append",
                        help="this corner only (repeatable); default both")
    parser.add_argument("--below", type=float,
                        help="endpoints under this sign-off slack (ns) form the near set; "
                             f"default {NEAR_BELOW_HOLD} ns for hold")
    parser.add_argument("--window", type=float, default=NEAR_WINDOW_SETUP,
                        help="without --below, for setup: endpoints within this much (ns) of sign-off's worst "
                             "form the near set")
    arguments = parser.parse_args()
    table, side = CHECKS[arguments.check]
    below = arguments.below
    if below is None and arguments.check == "hold":
        below = NEAR_BELOW_HOLD

    # Sign-off's slack less the flow's: above 0 the flow reads the check worse than sign-off,
    # below 0 better, which the flow's margin has to cover.
    print(f"{arguments.check} slack, sign-off's less the flow's, ns, by endpoint "
          f"({arguments.flow} against {arguments.signoff})")
    print(f"{'mode':6} {'corner':6} {'ends':>6} {'near':>5} {'under':>6} {'mean':>7} {'sd':>6} {'p1':>7} {'p5':>7} "
          f"{'p50':>7} {'p95':>7} {'least':>7} {'near mean':>9} {'near least':>10} {'flow worst':>10} "
          f"{'signoff worst':>13}")
    for mode in MODES:
        for corner, name in CORNERS.items():
            if arguments.corner and corner not in arguments.corner:
                continue
            flow = flow_slacks(Path(arguments.flow) / f"5_finish.{table}.{mode}.{corner}.tsv")
            signoff = signoff_slacks(Path(arguments.signoff) / "timing" / mode / name / "sta.tsv", side)
            common = sorted(set(flow) & set(signoff))
            if not common:
                fail(f"{mode} {corner}: no endpoint is timed by both sides")
            threshold = below if below is not None else min(signoff.values()) + arguments.window
            differences = [signoff[end] - flow[end] for end in common]
            near = [signoff[end] - flow[end] for end in common if signoff[end] < threshold]
            print(f"{mode:6} {corner:6} {len(common):6d} {len(near):5d} {threshold:6.3f} "
                  f"{statistics.mean(differences):+7.3f} {statistics.pstdev(differences):6.3f} "
                  f"{percentile(differences, 0.01):+7.3f} {percentile(differences, 0.05):+7.3f} "
                  f"{percentile(differences, 0.50):+7.3f} {percentile(differences, 0.95):+7.3f} "
                  f"{min(differences):+7.3f} "
                  f"{statistics.mean(near) if near else math.nan:+9.3f} {min(near) if near else math.nan:+10.3f} "
                  f"{min(flow.values()):+10.3f} {min(signoff.values()):+13.3f}")
            only_flow = len(set(flow) - set(signoff))
            only_signoff = len(set(signoff) - set(flow))
            if only_flow or only_signoff:
                print(f"       endpoints timed by one side only: {only_flow} by the flow, {only_signoff} by sign-off")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
