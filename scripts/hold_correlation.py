#!/usr/bin/env python3
"""Compare the flow's hold slack with sign-off's, endpoint by endpoint, for each mode and corner."""
import argparse
import statistics
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines()[1:]:
        endpoint, slack, _ = line.split("\t")
        slacks[endpoint] = float(slack)
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[1] == "min":
            endpoint, slack = words[5], float(words[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow", help="folder of the flow's 5_finish.hold.MODE.CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (with timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--below", type=float, default=0.3, help="endpoints under this sign-off hold slack (ns) form the near set")
    arguments = parser.parse_args()

    print(f"{'mode':6} {'corner':6} {'ends':>6} {'near':>5} {'mean':>7} {'sd':>6} {'p1':>7} {'p5':>7} "
          f"{'least':>7} {'near mean':>9} {'near least':>10} {'flow worst':>10} {'signoff worst':>13}")
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            flow = flow_slacks(Path(arguments.flow) / f"5_finish.hold.{mode}.{corner}.tsv")
            signoff = signoff_slacks(Path(arguments.signoff) / "timing" / mode / name / "sta.tsv")
            common = sorted(set(flow) & set(signoff))
            # Sign-off's slack less the flow's: above 0 the flow reads hold worse than sign-off.
            differences = [signoff[end] - flow[end] for end in common]
            near = [signoff[end] - flow[end] for end in common if signoff[end] < arguments.below]
            print(f"{mode:6} {corner:6} {len(common):6d} {len(near):5d} {statistics.mean(differences):+7.3f} "
                  f"{statistics.pstdev(differences):6.3f} {percentile(differences, 0.01):+7.3f} "
                  f"{percentile(differences, 0.05):+7.3f} {min(differences):+7.3f} "
                  f"{statistics.mean(near) if near else 0:+9.3f} {min(near) if near else 0:+10.3f} "
                  f"{min(flow.values()):+10.3f} {min(signoff.values()):+13.3f}")
            missing = len(set(flow) ^ set(signoff))
            if missing:
                print(f"       {missing} endpoints timed by one side only")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
