#!/usr/bin/env python3
"""Fail unless a grade's design description equals the main one but for the compute clock and the flow's constraints."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_design_grades.py MAIN.json GRADE.json PERIOD_NS")
    main_design = json.load(open(sys.argv[1]))
    grade = json.load(open(sys.argv[2]))
    period = float(sys.argv[3])

    # The grade's own entries, checked and then set aside
    failures = []
    clocks = [clock for clock in grade["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or clocks[0]["period_ns"] != period or clocks[0]["target_ns"] != period:
        failures.append(f"{sys.argv[2]}: clk is not at {period} ns")
    for design in (main_design, grade):
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = clock["target_ns"] = None
        design["flow"]["sdc"] = None

    for key in sorted(set(main_design) | set(grade)):
        if main_design.get(key) != grade.get(key):
            failures.append(f"{sys.argv[2]}: {key} differs from {sys.argv[1]}")
    for failure in failures:
        print(f"check_design_grades: FAIL {failure}")
    if failures:
        return 1
    print(f"check_design_grades: PASS, {sys.argv[2]} is {sys.argv[1]} with clk at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
