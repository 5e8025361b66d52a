#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_instances(netlist):
    # Flat structural Verilog: "  master name (" on one line, names escaped or plain.
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def main():
    parser = argparse.ArgumentParser(
        description="Die and core of a block from its netlist, sized for a utilization with scan flops counted.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flop", action="append", required=True, help="flop master (pattern)")
    parser.add_argument("--scan-flop", required=True, help="master that every flop becomes")
    parser.add_argument("--no-scan", action="append", default=[], help="instances left unswapped (pattern)")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, default=1.5, help="die width over height")
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="core to die edge, um")
    parser.add_argument("--site", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen core, in place of the one that the utilization gives")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    cells = macros = flops = swapped = 0
    scan_width, scan_height, _ = sizes[args.scan_flop]
    scan_extra = 0.0
    unknown = set()
    for master, name in read_instances(args.netlist):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macros += 1
            macro_area += width * height
            continue
        cells += 1
        cell_area += width * height
        if any(fnmatch.fnmatchcase(master, flop) for flop in args.flop):
            flops += 1
            if not any(fnmatch.fnmatchcase(name, keep) for keep in args.no_scan):
                swapped += 1
                scan_extra += scan_width * scan_height - width * height
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(sorted(unknown))}")
    if not cells or not flops:
        sys.exit(f"outline: {args.netlist} holds {cells} cells and {flops} flops")

    needed = cell_area + scan_extra + macro_area
    core_target = needed / args.utilization

    # Solve (aspect * H - 2 mx)(H - 2 my) = core area for the die height H, then put the core on rows and sites.
    site_width, row_height = args.site
    mx, my = args.margin
    a = args.aspect
    b = -2 * (mx + a * my)
    c = 4 * mx * my - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = round((die_height - 2 * my) / row_height) * row_height
    core_width = round((a * (core_height + 2 * my) - 2 * mx) / site_width) * site_width
    if args.core:
        core_width, core_height = args.core
        if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 or \
                abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
            sys.exit(f"outline: the core {core_width} x {core_height} is not on whole sites and rows")
    die = (core_width + 2 * mx, core_height + 2 * my)
    core = (mx, my, mx + core_width, my + core_height)

    figures = {
        "cells": cells,
        "cell_area": cell_area,
        "flops": flops,
        "scan_flops": swapped,
        "scan_extra_area": scan_extra,
        "macros": macros,
        "macro_area": macro_area,
        "core_width": core_width,
        "core_height": core_height,
        "die_width": die[0],
        "die_height": die[1],
        "utilization": needed / (core_width * core_height),
        "aspect": die[0] / die[1],
    }
    for key, value in figures.items():
        print(f"set outline({key}) {value:.4f}" if isinstance(value, float) else f"set outline({key}) {value}")
    print(f"set outline(die_area) {{0 0 {die[0]:.3f} {die[1]:.3f}}}")
    print(f"set outline(core_area) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")


if __name__ == "__main__":
    main()
