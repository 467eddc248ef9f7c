#!/usr/bin/env python3
"""Merge each register copy of a routed netlist back into its original.

A copy made by the layout's cloning step is named ORIGINAL_copy_GROUP. The
copy is merged only when it is the same kind of flip-flop as its original and
its data, clock, reset and scan-enable pins are driven by the same source as
the original's, through buffers and an even number of inverters alone. The
two registers then start equal at reset and load the same value at every
edge, so the netlist with the copy's output net joined to the original's is
equivalent to the routed one. Any copy that fails this fails the script.
"""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
COPY = re.compile(r"^(.*)_copy_(u_mul_[xy])$")
# Pins that decide the next state of a scan flip-flop with scan_en held at 0
COMPARED_PINS = ("D", "CLK", "RESET_B", "SCE")


def net_name(text):
    return text.strip()


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.strip().lstrip("\\")
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = {"master": master, "pins": pins, "span": match.span()}
    return instances


def repeater_kind(master):
    if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master):
        return "X", 0
    if re.match(r"sg13g2_inv_\d+$", master):
        return "Y", 1
    return None


def source_of(net, drivers, instances):
    """The first driver of a net that is no buffer or inverter, and the parity of the inverters passed."""
    parity = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name = drivers[net]
        kind = repeater_kind(instances[name]["master"])
        if kind is None:
            return net, parity
        parity ^= kind[1]
        net = instances[name]["pins"].get("A")
        if net is None:
            return None, parity
    return net, parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    instances = read_instances(text)
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK") or pin.startswith("A_DOUT"):
                drivers[net] = name

    copies = sorted(name for name in instances if COPY.match(name))
    failures = []
    renames = {}
    removed = []
    for copy in copies:
        original = COPY.match(copy).group(1)
        if original not in instances:
            failures.append(f"{copy}: no original {original}")
            continue
        copy_cell = instances[copy]
        original_cell = instances[original]
        if re.sub(r"_\d+$", "", copy_cell["master"]) != re.sub(r"_\d+$", "", original_cell["master"]):
            failures.append(f"{copy}: {copy_cell['master']} against {original_cell['master']}")
            continue
        for pin in COMPARED_PINS:
            copy_source = source_of(copy_cell["pins"].get(pin), drivers, instances)
            original_source = source_of(original_cell["pins"].get(pin), drivers, instances)
            if copy_source[0] is None or copy_source != original_source:
                failures.append(f"{copy}: pin {pin} from {copy_source} against {original_source}")
        renames[copy_cell["pins"]["Q"]] = original_cell["pins"]["Q"]
        removed.append(copy_cell["span"])

    print(f"merge_clones: {len(copies)} copies, {len(failures)} failures")
    for failure in failures:
        print(f"  {failure}")
    if not copies:
        print("merge_clones: the netlist has no register copy")
    if failures:
        return 1

    # MERGED NETLIST
    pieces = []
    position = 0
    for start, end in sorted(removed):
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    merged = "".join(pieces)
    for copy_net, original_net in renames.items():
        pattern = re.compile(r"\((\s*)" + re.escape(copy_net) + r"(\s*)\)")
        merged, count = pattern.subn(lambda match: "(" + match.group(1) + original_net + " " + match.group(2) + ")", merged)
        if count == 0:
            print(f"merge_clones: no load of {copy_net}")
            return 1
    Path(arguments.out).write_text(merged)
    print(f"merge_clones: wrote {arguments.out} without the {len(removed)} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
