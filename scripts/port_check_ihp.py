#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LAYOUT_STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place"]

# Kit cells of the wrappers: class, sky130 master, IHP master, instance name in the wrapper, and whether
# every instance of the master is one. Synthesis also uses the sky130 clock buffer as a plain buffer, so only
# the wrapper's instance of it counts.
COUNTERPARTS = [
    ("memory", re.compile(r"sky130_sram_1kbyte_1rw1r_32x256_8$"), "RM_IHPSG13_2P_256x32_c2_bm_bist", "u_macro", True),
    ("clock gate", re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$"), "sg13g2_slgcp_1", "u_cell", True),
    ("clock buffer", re.compile(r"sky130_fd_sc_hd__clkbuf_\d+$"), "sg13g2_buf_16", "u_cell", False),
]

SKY130 = re.compile(r"sky130", re.IGNORECASE)
IHP_MASTER = re.compile(r"(sg13g2_|RM_IHPSG13_)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def normal_name(name):
    # DEF escapes the bus brackets and may use / as divider, and the netlists escape the whole name.
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").replace("/", ".")


def in_wrapper(name, leaf):
    return name == leaf or name.endswith("." + leaf)


def latest_def(build):
    for stage in LAYOUT_STAGES:
        path = os.path.join(build, stage + ".def")
        if os.path.isfile(path):
            return path
    return None


def read_netlist(path):
    instances = {}
    hits = []
    with open(path, errors="replace") as netlist:
        for number, line in enumerate(netlist, 1):
            if SKY130.search(line):
                hits.append((number, line.strip()))
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[normal_name(match.group(2))] = match.group(1)
    return instances, hits


def read_def(path):
    components = {}
    hits = []
    section = "header"
    with open(path, errors="replace") as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES",
                                      "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                section = words[0]
            elif words[:1] == ["END"] and len(words) > 1:
                section = "header"
            if SKY130.search(line):
                hits.append((number, section, line.strip()[:120]))
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    components[normal_name(match.group(1))] = match.group(2)
    return components, hits


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="sky130 to IHP port check of the layout database")
    parser.add_argument("--build", default=os.path.join(root, "build", "tpd"))
    parser.add_argument("--def", dest="layout", help="IHP layout DEF (default: latest stage in the build folder)")
    parser.add_argument("--netlist", help="IHP synthesized netlist (default: BUILD/1_synth.v)")
    parser.add_argument("--sky130-netlist", help="sky130 netlist (default: BUILD/sky130/tpd.v)")
    parser.add_argument("--sdc", action="append", help="constraint file (default: constraints/*.sdc)")
    parser.add_argument("--memories", type=int, default=14, help="memories expected in each kit")
    args = parser.parse_args()

    layout = args.layout or latest_def(args.build)
    netlist = args.netlist or os.path.join(args.build, "1_synth.v")
    sky130_netlist = args.sky130_netlist or os.path.join(args.build, "sky130", "tpd.v")
    sdc_files = args.sdc or sorted(glob.glob(os.path.join(root, "constraints", "*.sdc")))

    failures = []

    # INPUTS
    missing = [path for path in [layout, netlist, sky130_netlist] + sdc_files if not path or not os.path.isfile(path)]
    if not sdc_files:
        missing.append("constraints/*.sdc")
    if missing:
        for path in missing:
            print(f"missing input: {path or 'a layout DEF in ' + args.build}")
        print("FAIL")
        return 1
    print(f"layout DEF      {layout}")
    print(f"IHP netlist     {netlist}")
    print(f"sky130 netlist  {sky130_netlist}")
    print(f"constraints     {' '.join(sdc_files)}")
    print()

    components, def_hits = read_def(layout)
    ihp_instances, netlist_hits = read_netlist(netlist)
    sky130_instances, _ = read_netlist(sky130_netlist)
    if not components:
        failures.append(f"{layout} has no components")
    if not ihp_instances:
        failures.append(f"{netlist} has no cell instances")
    if not sky130_instances:
        failures.append(f"{sky130_netlist} has no cell instances")

    # NO SKY130 NAMES
    for number, section, text in def_hits[:10]:
        failures.append(f"{os.path.basename(layout)}:{number} ({section}) names sky130: {text}")
    for number, text in netlist_hits[:10]:
        failures.append(f"{os.path.basename(netlist)}:{number} names sky130: {text[:120]}")
    sdc_hit_count = 0
    for path in sdc_files:
        with open(path, errors="replace") as sdc:
            for number, line in enumerate(sdc, 1):
                if SKY130.search(line):
                    sdc_hit_count += 1
                    failures.append(f"{os.path.basename(path)}:{number} names sky130: {line.strip()[:120]}")

    # Every master must be one of the IHP kit, which also catches a foreign cell not named sky130.
    foreign_counts = []
    for label, instances in (("DEF", components), ("netlist", ihp_instances)):
        foreign = sorted({master for master in instances.values() if not IHP_MASTER.match(master)})
        foreign_counts.append(len(foreign))
        for master in foreign[:10]:
            failures.append(f"{label} has a master outside the IHP kit: {master}")

    print(f"{'':28} {'IHP netlist':>12} {'IHP DEF':>8} {'SDC':>5}")
    print(f"{'lines naming sky130':28} {len(netlist_hits):>12} {len(def_hits):>8} {sdc_hit_count:>5}")
    print(f"{'masters outside the IHP kit':28} {foreign_counts[1]:>12} {foreign_counts[0]:>8} {'':>5}")
    print()

    # COUNTERPARTS
    print(f"{'counterparts':14} {'sky130':>13} {'IHP netlist':>12} {'IHP DEF':>8} {'paired':>7}")
    for label, sky130_master, ihp_master, leaf, every in COUNTERPARTS:
        sky130_paths = {name for name, master in sky130_instances.items()
                        if sky130_master.match(master) and (every or in_wrapper(name, leaf))}
        counts = [len(sky130_paths)]
        paired = len(sky130_paths)
        for kind, instances in (("IHP netlist", ihp_instances), ("IHP DEF", components)):
            ihp_paths = {name for name, master in instances.items()
                         if master == ihp_master and (every or in_wrapper(name, leaf))}
            counts.append(len(ihp_paths))
            for path in sorted(sky130_paths):
                if path not in instances:
                    failures.append(f"{label} {path}: no instance of that path in the {kind}")
                elif instances[path] != ihp_master:
                    failures.append(f"{label} {path}: {instances[path]} in the {kind}, not {ihp_master}")
            for path in sorted(ihp_paths - sky130_paths):
                failures.append(f"{label} {path}: {ihp_master} in the {kind} has no sky130 instance of that path")
            paired = min(paired, len(sky130_paths & ihp_paths))
        for path in sorted(sky130_paths):
            if not in_wrapper(path, leaf):
                failures.append(f"{label} {path}: sky130 instance not named {leaf}")
        if label == "memory" and counts[0] != args.memories:
            failures.append(f"{counts[0]} sky130 memories, {args.memories} expected")
        if counts[0] == 0:
            failures.append(f"no sky130 {label} found")
        print(f"{label:14} {counts[0]:>13} {counts[1]:>12} {counts[2]:>8} {paired:>7}")
    print()

    # RESULT
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
