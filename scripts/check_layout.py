#!/usr/bin/env python3
"""Fail on router violations, negative slack or slow pass-through inputs of the routed layout, unless signoff/pending lists them."""
import re
import sys
from pathlib import Path

# The pass-through's stage-1 registers take their data over about 900 um of
# wire; a slew past this at their inputs costs them power in every cycle.
PASSTHRU_SLEW_LIMIT_NS = 0.5
PASSTHRU_DATA_BITS = 192


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    flow = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    pending = pending_keys(Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"))
    # the sign-off configuration's name, which keys the pending rows of its grade
    name = sys.argv[3] if len(sys.argv) > 3 else "mwi"
    # the router's counts; an ECO layout has them from its own stage
    route_report = Path(sys.argv[4]) if len(sys.argv) > 4 else flow / "4_route.rpt"
    failures = []

    # ROUTER
    if not route_report.exists():
        failures.append(f"missing {route_report}")
    else:
        counts = {}
        for line in route_report.read_text().splitlines():
            match = re.fullmatch(r"(router|antenna) violations: (\d+)", line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
            elif line.strip():
                failures.append(f"{route_report}: unread line: {line.strip()}")
        for kind, key in (("router", f"{name}:routing"), ("antenna", f"{name}:antenna")):
            if kind not in counts:
                failures.append(f"{route_report}: no {kind} violation count")
            elif counts[kind] and key not in pending:
                failures.append(f"{counts[kind]} {kind} violations")
            print(f"{kind} violations: {counts.get(kind, 'missing')}")

    # SLACK
    modes_report = flow / "5_finish.modes.rpt"
    if not modes_report.exists():
        failures.append(f"missing {modes_report}")
    else:
        rows = 0
        for line in modes_report.read_text().splitlines():
            words = line.split()
            if len(words) == 8 and words[0] in ("func", "shift"):
                rows += 1
                mode, corner = words[0], words[1]
                setup, hold = float(words[2]), float(words[5])
                print(f"{mode} {corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
                for kind, value in (("setup", setup), ("hold", hold)):
                    key = f"{name}:slack:{kind}/{mode}/{corner}"
                    if value < 0 and key not in pending and f"{name}:slack" not in pending:
                        failures.append(f"{kind} slack {value:+.3f} ns in {mode} at {corner}")
        if rows != 4:
            failures.append(f"{modes_report}: {rows} of 4 mode and corner rows read")

    # PASS-THROUGH INPUT SLEW
    # The stage-1 register inputs and the far end of each port buffer's net, at
    # the slow corner.
    slew_report = flow / "5_finish.passthru_slew.rpt"
    if not slew_report.exists():
        failures.append(f"missing {slew_report}")
    else:
        data_bits = set()
        valid_pins = 0
        pins = []
        for line in slew_report.read_text().splitlines()[1:]:
            pin, slew, driver = line.split("\t")
            pins.append((float(slew), pin, driver))
            match = re.search(r"stage1_data\[(\d+)\]", pin)
            if match:
                data_bits.add(int(match.group(1)))
            elif "stage1_valid" in pin:
                valid_pins += 1
        if data_bits != set(range(PASSTHRU_DATA_BITS)) or valid_pins != 1:
            failures.append(f"{slew_report}: {len(data_bits)} of {PASSTHRU_DATA_BITS} data bits and "
                            f"{valid_pins} of 1 valid pin read")
        if pins:
            slew, pin, driver = max(pins)
            over = [entry for entry in pins if entry[0] >= PASSTHRU_SLEW_LIMIT_NS]
            print(f"pass-through stage-1 slew, slow corner: worst {slew:.3f} ns at {pin} ({driver}), "
                  f"{len(over)} of {len(pins)} pins at or over {PASSTHRU_SLEW_LIMIT_NS} ns")
            if over and f"{name}.passthru_slew" not in pending:
                failures.append(f"{len(over)} pass-through stage-1 pins at or over {PASSTHRU_SLEW_LIMIT_NS} ns "
                                f"of slew, worst {slew:.3f} ns at {pin} ({driver})")

    for failure in failures:
        print(f"check_layout: FAIL {failure}")
    if failures:
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
