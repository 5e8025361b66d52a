#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

DESIGN = "tpd"
STAGES = ["6_final", "5_3_eco", "5_2_route", "5_1_grt", "4_cts", "3_place"]
GLOBAL_ROUTED = {"5_1_grt", "5_2_route", "5_3_eco", "6_final"}
DETAIL_ROUTED = {"5_2_route", "5_3_eco", "6_final"}
CORNERS = ["slow", "fast"]
MODE = "func"


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def read_pending(path):
    rows = []
    if not path or not os.path.exists(path):
        return rows
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if not reason.strip():
                raise ValueError(f"{path}:{number}: row without a reason: {line}")
            rows.append((key, reason.strip()))
    return rows


def covered(key, rows):
    """A row covers a key that it matches, or any item under it."""
    for row, reason in rows:
        if fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key, row + ":*"):
            return row, reason
    return None


def worst_path(path):
    """Startpoint, endpoint and slack of the first path in a report_checks file."""
    with open(path) as file:
        text = file.read()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and slack):
        return None
    return start.group(1), end.group(1), float(slack.group(1))


def number(figures, name, findings, stage):
    if name not in figures:
        findings.append((f"{DESIGN}:report", f"{stage}.rpt has no figure {name}"))
        return None
    try:
        return float(figures[name])
    except ValueError:
        findings.append((f"{DESIGN}:report", f"{stage}.rpt: {name} is not a number ({figures[name]})"))
        return None


def main():
    parser = argparse.ArgumentParser(description="Fails on timing and routing faults of a layout stage.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", help="default: the last stage with figures")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = os.path.join(args.build, "reports")
    stage = args.stage
    if stage is None:
        for name in STAGES:
            if os.path.exists(os.path.join(reports, f"{name}.rpt")):
                stage = name
                break
    if stage is None:
        print(f"FAIL  no stage figures in {reports}")
        return 1
    figures_path = os.path.join(reports, f"{stage}.rpt")
    checks_path = os.path.join(reports, f"{stage}.checks.rpt")
    setup_path = os.path.join(reports, f"{stage}.setup.rpt")
    for path in (figures_path, checks_path, setup_path):
        if not os.path.exists(path):
            print(f"FAIL  {stage}: {path} is missing")
            return 1
    try:
        rows = read_pending(args.pending)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1

    figures = read_figures(figures_path)
    findings = []
    print(f"stage {stage} in {args.build}")

    # CONSTRAINED
    unconstrained = number(figures, "unconstrained_endpoints", findings, stage)
    if unconstrained:
        with open(setup_path) as file:
            endpoints = [line.split(":", 1)[1].strip() for line in file if line.startswith("no timed path:")]
        shown = ", ".join(endpoints[:3]) + (" ..." if len(endpoints) > 3 else "")
        findings.append((f"{DESIGN}:constrained", f"{int(unconstrained)} unconstrained endpoints: {shown}"))

    # SLACK
    for corner in CORNERS:
        for check, name in (("setup", f"setup_wns_{corner}_ns"), ("hold", f"hold_wns_{corner}_ns")):
            slack = number(figures, name, findings, stage)
            if slack is not None and slack < 0:
                total = figures.get(name.replace("wns", "tns"), "?")
                findings.append((f"{DESIGN}:slack:{check}/{MODE}/{corner}",
                                 f"{check} slack {slack:.3f} ns at {corner} (total {total} ns)"))
    path = worst_path(checks_path)
    if path is None:
        findings.append((f"{DESIGN}:report", f"{checks_path} holds no path"))
    elif path[2] < 0:
        print(f"      worst setup path: {path[0]} to {path[1]}, slack {path[2]:.3f} ns")

    # ROUTING
    if stage in GLOBAL_ROUTED:
        overflow = number(figures, "overflow_gcells", findings, stage) if stage == "5_1_grt" else None
        if overflow:
            findings.append((f"{DESIGN}:routing:overflow", f"global route overflows at {int(overflow)} places"))
    if stage in DETAIL_ROUTED:
        markers = number(figures, "drc_markers", findings, stage)
        if markers:
            findings.append((f"{DESIGN}:routing:rules", f"{int(markers)} router DRC markers"))
        unrouted = number(figures, "unrouted_nets", findings, stage)
        if unrouted:
            findings.append((f"{DESIGN}:routing:opens", f"{int(unrouted)} nets without wires"))

    failed = 0
    for key, text in findings:
        row = covered(key, rows)
        if row is None:
            failed += 1
            print(f"FAIL  {key}  {text}")
        else:
            print(f"pending  {key}  {text}  (listed as {row[0]}: {row[1]})")
    for row, _ in rows:
        if row.startswith(f"{DESIGN}:") and not any(covered(key, [(row, "")]) for key, _ in findings):
            print(f"note  {row} is listed as pending, but this stage shows no such fault")
    print(f"{len(findings)} findings, {failed} not pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
