"""Hold the chain lengths that the scan flush shifted to the layout's scan
description (scan_chains.tsv, written with the views).

    python3 scripts/scan_lengths.py --table scan_chains.tsv --log scan_flush.log
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    described = {}
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "clock", "flops"]:
            sys.exit(f"scan_lengths: {args.table} has no chain, clock and flops columns")
        for line in handle:
            chain, clock, flops = line.rstrip("\n").split("\t")[:3]
            described[int(chain)] = (clock, int(flops))

    shifted = {}
    pattern = re.compile(r"^SCAN chain (\d+) on (\w+): (\d+) flip-flops$")
    with open(args.log) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                shifted[int(match.group(1))] = (match.group(2), int(match.group(3)))

    if not described or not shifted:
        sys.exit(f"scan_lengths: no chains in {args.table if not described else args.log}")
    faults = []
    for chain in sorted(set(described) | set(shifted)):
        if chain not in shifted:
            faults.append(f"chain {chain} of the description was not shifted")
        elif chain not in described:
            faults.append(f"chain {chain} was shifted but is not in the description")
        elif shifted[chain] != described[chain]:
            faults.append(f"chain {chain}: shifted {shifted[chain][1]} on {shifted[chain][0]}, "
                          f"described {described[chain][1]} on {described[chain][0]}")
    for fault in faults:
        print(f"SCAN DESCRIPTION FAIL {fault}")
    if faults:
        sys.exit(1)
    total = sum(flops for clock, flops in described.values())
    print(f"SCAN DESCRIPTION PASS {len(described)} chains, {total} flip-flops, as shifted")


if __name__ == "__main__":
    main()
