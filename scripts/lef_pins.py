#!/usr/bin/env python3
"""Fail unless two LEF abstracts have the same outline and the same pins: names, direction, use, layers and shapes.

Antenna figures follow each layout's own wiring and are left out."""
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.S | re.M)


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_pins: no SIZE in {path}")
    pins = {}
    for match in PIN.finditer(text):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines()]
        pins[match.group(1)] = [line for line in lines if line and not line.startswith("ANTENNA")]
    if not pins:
        sys.exit(f"lef_pins: no PIN in {path}")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py BASE.lef OTHER.lef")
    base_size, base = read(sys.argv[1])
    other_size, other = read(sys.argv[2])
    failures = []
    if base_size != other_size:
        failures.append(f"outline {' x '.join(other_size)} against {' x '.join(base_size)}")
    for name in sorted(set(base) | set(other)):
        if name not in other:
            failures.append(f"pin {name} missing")
        elif name not in base:
            failures.append(f"pin {name} added")
        elif base[name] != other[name]:
            failures.append(f"pin {name} differs")
    for failure in failures[:20]:
        print(f"lef_pins: FAIL {sys.argv[2]}: {failure}")
    if failures:
        print(f"lef_pins: {len(failures)} differences")
        return 1
    print(f"lef_pins: PASS, {len(base)} pins and the {' x '.join(base_size)} outline of {sys.argv[2]} equal those of {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
