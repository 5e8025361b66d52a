#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Sign-off's corner names against the flow's
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}


def signoff_slacks(report):
    with open(report) as file:
        checks = json.load(file)["checks"]
    if "slack" not in checks:
        sys.exit(f"compare_signoff: {report} has no slack check")
    slacks = {}
    for item in checks["slack"]["items"]:
        match = re.fullmatch(r"(\w+)/(\w+)/(\S+)", item["name"])
        if match is None:
            continue
        kind, mode, corner = match.groups()
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item["text"])
        if value is None:
            sys.exit(f"compare_signoff: unparsed item {item['name']}: {item['text']}")
        path = item["text"].split(", ", 1)[1] if ", " in item["text"] else ""
        slacks[(kind, mode, corner)] = (float(value.group(1)), path)
    return slacks


def flow_slacks(path):
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    for key in ("setup_wns_ns", "hold_wns_ns", "worst_max_path", "worst_min_path"):
        if key not in figures:
            sys.exit(f"compare_signoff: {path} has no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold of the flow's reports against sign-off's.")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with the slack check")
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()

    slacks = signoff_slacks(args.signoff)
    print(f"{'mode':6} {'corner':6} {'side':6} {'flow ns':>9} {'sign-off ns':>12} {'diff ps':>8}  sign-off's worst path")
    apart = 0
    for mode in args.modes:
        for corner in args.corners:
            flow = flow_slacks(f"{args.reports}/{args.stage}.{mode}.{corner}.rpt")
            for side, kinds in SIDES.items():
                found = [slacks[(kind, mode, CORNERS[corner])] for kind in kinds if (kind, mode, CORNERS[corner]) in slacks]
                if not found:
                    sys.exit(f"compare_signoff: sign-off has no {side} slack in {mode} at {corner}")
                worst, path = min(found)
                mine = float(flow[f"{side}_wns_ns"])
                difference = (mine - worst) * 1000
                apart += abs(difference) > args.limit_ps
                print(f"{mode:6} {corner:6} {side:6} {mine:9.4f} {worst:12.4f} {difference:8.1f}  {path}")
    print(f"compare_signoff: {apart} figures more than {args.limit_ps:g} ps apart")
    return 1 if apart else 0


if __name__ == "__main__":
    sys.exit(main())
