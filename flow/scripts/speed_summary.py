#!/usr/bin/env python3
"""Sums up a speed report folder (flow/tpd/speed_report.tcl): the figures of each mode and corner, the failing
setup endpoints by unit and by register bank, and the interfaces. Fails where a report is missing or a line
can't be read."""
import argparse
import collections
import os
import re
import sys

RUNS = ["func.slow", "func.fast", "shift.slow", "shift.fast"]
INTERFACES = ["sram_read", "sram_write", "sram_write_hold", "gate_enable", "gate_enable_hold", "port_input",
              "port_input_hold", "port_output", "port_output_hold", "reset_recovery", "reset_removal"]


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not line:
                continue
            key, _, value = line.partition(" ")
            if not value:
                raise ValueError(f"{path}: unreadable line: {line}")
            figures[key] = value
    return figures


def read_rows(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "slack_ns\tstartpoint\tendpoint":
            raise ValueError(f"{path}: unexpected header: {header}")
        for number, line in enumerate(file, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            rows.append((float(parts[0]), parts[1], parts[2]))
    return rows


def instance_of(pin):
    """A pin's instance, or a port's name"""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(pin):
    """The instance path without its last level, such as gen_engine[0].u_engine.u_fht; engines are merged"""
    inst = instance_of(pin)
    if "/" not in pin:
        return "ports"
    if "." not in inst:
        return "top"
    unit = inst.rsplit(".", 1)[0]
    unit = re.sub(r"^gen_engine\[\d+\]", "gen_engine[*]", unit)
    # Generate scopes inside a unit (g_bank[3], g_quarter[1] ...) count with the unit.
    return re.sub(r"(\.g_\w+(\[\d+\])?)+$", "", unit)


def bank_of(pin):
    """The register bank: the instance's last level without indices and synthesis suffixes; an SRAM's pin class"""
    if "/" not in pin:
        return re.sub(r"\[\d+\]", "", pin)
    inst, port = pin.rsplit("/", 1)
    leaf = inst.rsplit(".", 1)[-1]
    if leaf == "u_macro":
        return "SRAM " + re.sub(r"\[\d+\]|\d+$", "", port)
    leaf = re.sub(r"\$.*$", "", leaf)
    leaf = re.sub(r"\[\d+\]", "", leaf)
    if re.match(r"^_\d+_$", leaf):
        leaf = "(unnamed cell)"
    return leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--suffix", default="", help="'.planned' for placement with the plan's arrivals")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    lines = []
    try:
        figures = {}
        for run in RUNS:
            name = f"{args.stage}.{run}{args.suffix}"
            figures[run] = read_figures(os.path.join(args.folder, f"{name}.rpt"))
        lines.append(f"stage {args.stage}{args.suffix}, clocks {figures['func.slow']['clocks']}")
        lines.append("")
        lines.append(f"{'mode.corner':<12} {'period':>7} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
                     f"{'hold WNS':>9} {'hold TNS':>9} {'failing':>8}")
        for run in RUNS:
            f = figures[run]
            lines.append(f"{run:<12} {float(f['period_ns']):7.3f} {float(f['setup_wns_ns']):10.3f} "
                         f"{float(f['setup_tns_ns']):11.2f} {int(f['setup_failing_endpoints']):8d} "
                         f"{float(f['hold_wns_ns']):9.3f} {float(f['hold_tns_ns']):9.2f} "
                         f"{int(f['hold_failing_endpoints']):8d}")

        for run in ("func.slow", "func.fast"):
            name = f"{args.stage}.{run}{args.suffix}"
            for side in ("setup", "hold"):
                rows = read_rows(os.path.join(args.folder, f"{name}.{side}_failing.tsv"))
                if len(rows) != int(figures[run][f"{side}_failing_endpoints"]):
                    raise ValueError(f"{name}: {side} failing list and figure differ")
                if not rows:
                    continue
                for title, key in (("unit", unit_of), ("register bank", lambda pin: (unit_of(pin), bank_of(pin)))):
                    groups = collections.OrderedDict()
                    for slack, start, end in rows:
                        group = key(end)
                        worst, count, total = groups.get(group, (slack, 0, 0.0))
                        groups[group] = (min(worst, slack), count + 1, total + slack)
                    lines.append("")
                    lines.append(f"{run} {side}: failing endpoints by {title} of the endpoint")
                    lines.append(f"{'worst':>8} {'TNS':>9} {'count':>6}  group")
                    ranked = sorted(groups.items(), key=lambda item: item[1][0])
                    for group, (worst, count, total) in ranked[:args.top]:
                        label = group if isinstance(group, str) else f"{group[0]}  {group[1]}"
                        lines.append(f"{worst:8.3f} {total:9.2f} {count:6d}  {label}")
                    if len(ranked) > args.top:
                        lines.append(f"({len(ranked) - args.top} more groups)")

        for run in ("func.slow", "func.fast"):
            name = f"{args.stage}.{run}{args.suffix}"
            f = figures[run]
            lines.append("")
            lines.append(f"{run} interfaces")
            lines.append(f"{'interface':<18} {'timed':>7} {'WNS':>8} {'failing':>8}")
            for tag in INTERFACES:
                rows = read_rows(os.path.join(args.folder, f"{name}.{tag}.tsv"))
                if len(rows) != int(f[f"{tag}_timed"]):
                    raise ValueError(f"{name}: {tag} list and figure differ")
                lines.append(f"{tag:<18} {int(f[tag + '_timed']):7d} {f[tag + '_wns_ns']:>8} "
                             f"{int(f[tag + '_failing']):8d}")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.folder, f"summary{args.suffix}.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
