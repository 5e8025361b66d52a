#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# UNITS
# In the order of the table. The engine units repeat for each engine.
ENGINE_UNITS = [
    ("u_fht", "transform (tpd_fht)"),
    ("u_search", "search (tpd_search, tpd_top4)"),
    ("u_soft_out", "soft output (tpd_soft_out)"),
    ("u_tile_in", "corner turn in (tpd_tile_in)"),
    ("u_tile_out", "corner turn out (tpd_tile_out)"),
    ("u_iter_ctrl", "pass control (tpd_iter_ctrl)"),
    ("rest", "rest of the engine (tpd_engine)"),
]
BLOCK_UNITS = [
    ("dispatch", "dispatcher (tpd_dispatch)"),
    ("parser", "parser (tpd_parser)"),
    ("packer", "packer (tpd_packer)"),
    ("top", "top (tpd)"),
    ("sram", "SRAM macros"),
]

# CELLS
FLOP = re.compile(r"^sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SRAM = re.compile(r"^RM_IHPSG13_")
MADE_UP = re.compile(r"^(?:[\w\[\].]+\.)?_\d+_$")

# NETLIST LINES
# The synthesis writes one instance a block: a header line, one line a pin and a closing line.
MODULE = re.compile(r"^module\s+(\w+)\s*\(")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;$")
HEADER_CONTINUATION = re.compile(r"^\s+[\w\s,]*(?:\);)?$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
INSTANCE_END = re.compile(r"^\s+\);$")
NET_TOKEN = re.compile(r"\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)\s*")


def fail(message):
    print(f"unit_area: {message}", file=sys.stderr)
    sys.exit(1)


# Cell sizes and pin directions from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"area": None, "outputs": set()}
                elif master and words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
                    masters[master]["outputs"].add(pin)
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    missing = [name for name, master in masters.items() if master["area"] is None]
    if missing:
        fail(f"no SIZE for {missing[0]} in the LEF files")
    return masters


def net_names(expression, line_number):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
        parts = expression.split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        token = NET_TOKEN.fullmatch(part + " ")
        if not token:
            fail(f"line {line_number}: unparsed net '{part.strip()}'")
        name = token.group(1).strip()
        if "'" not in name:
            names.append(name[1:] if name.startswith("\\") else name)
    return names


# Instances of a flat netlist: name, master, nets driven, nets read
def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    instances = {}
    ports = {}
    current = None
    state = "outside"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("/*") or text.lstrip().startswith("//"):
                continue
            if state == "outside":
                if MODULE.match(text):
                    state = "header" if not text.rstrip().endswith(");") else "body"
                    continue
                fail(f"line {number}: unparsed line outside a module: {text.strip()[:80]}")
            if state == "header":
                if not HEADER_CONTINUATION.match(text):
                    fail(f"line {number}: unparsed module header: {text.strip()[:80]}")
                if text.rstrip().endswith(");"):
                    state = "body"
                continue
            if state == "body":
                declaration = DECLARATION.match(text)
                if declaration:
                    kind, name = declaration.groups()
                    if kind != "wire":
                        ports[name] = kind
                    continue
                instance = INSTANCE.match(text)
                if instance:
                    master, name = instance.groups()
                    if master not in masters:
                        fail(f"line {number}: unknown master {master} of {name}")
                    name = name[1:] if name.startswith("\\") else name
                    if name in instances:
                        fail(f"line {number}: instance {name} appears twice")
                    current = {"master": master, "drives": [], "reads": []}
                    instances[name] = current
                    state = "instance"
                    continue
                if text.strip() == "endmodule":
                    state = "done"
                    continue
                fail(f"line {number}: unparsed line: {text.strip()[:80]}")
            if state == "instance":
                pin = PIN.match(text)
                if pin:
                    pin_name, expression = pin.groups()
                    side = "drives" if pin_name in masters[current["master"]]["outputs"] else "reads"
                    current[side] += net_names(expression, number)
                    continue
                if INSTANCE_END.match(text):
                    state = "body"
                    continue
                fail(f"line {number}: unparsed instance line: {text.strip()[:80]}")
            if state == "done":
                fail(f"line {number}: text after endmodule: {text.strip()[:80]}")
    if state != "done":
        fail(f"{path} ends before endmodule")
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


# Unit of an instance name, or None for a name that synthesis made up
def unit_of(name):
    if MADE_UP.match(name):
        return None
    engine = re.match(r"gen_engine\[(\d+)\]\.u_engine\.(?:(u_\w+)\.)?", name)
    if engine:
        index, sub = engine.groups()
        known = [key for key, _ in ENGINE_UNITS]
        return (int(index), sub if sub in known else "rest")
    if name.startswith("u_dispatch.u_parser."):
        return ("parser",)
    if name.startswith("u_dispatch."):
        return ("dispatch",)
    if name.startswith("u_packer."):
        return ("packer",)
    return ("top",)


# Cells made up by synthesis inside a kept module belong to that module or to a unit inside it.
def scope_of(name):
    if name.startswith("u_dispatch."):
        return {("dispatch",), ("parser",)}, ("dispatch",)
    if name.startswith("u_packer."):
        return {("packer",)}, ("packer",)
    return None, None


# Units of one engine merge into the rest of that engine, and anything wider into the top.
def merge(units):
    if len(units) == 1:
        return next(iter(units))
    engines = {found[0] for found in units if isinstance(found[0], int)}
    if len(engines) == 1 and all(isinstance(found[0], int) for found in units):
        return (engines.pop(), "rest")
    if units <= {("dispatch",), ("parser",)}:
        return ("dispatch",)
    return ("top",)


# Gives each made-up cell the unit of its neighbours (loads or drivers), depth first and without recursion, since
# the netlist has chains of thousands of gates. A cell whose neighbours give no unit stays open.
def settle(instances, unit, open_cells, neighbours):
    visiting = set()
    for start in list(open_cells):
        if start in unit:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit or (not expanded and name in visiting):
                continue
            visiting.add(name)
            pending = [other for other in neighbours(name) if other in open_cells and other not in unit
                       and other not in visiting]
            if not expanded and pending:
                stack.append((name, True))
                stack.extend((other, False) for other in pending)
                continue
            found = {unit[other] for other in neighbours(name) if unit.get(other)}
            allowed, fallback = scope_of(name)
            if allowed is not None:
                found = (found & allowed) or {fallback}
            unit[name] = merge(found) if found else None
        visiting.clear()
    return [name for name in open_cells if unit.get(name) is None]


# Cells with made-up names take the unit of the logic they feed. SRAM pins give no unit, so a cell that feeds only
# SRAMs takes the unit of the logic that feeds it.
def attribute(instances, ports):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, instance in instances.items():
        for net in instance["drives"]:
            drivers[net].append(name)
        for net in instance["reads"]:
            loads[net].append(name)
    unit = {}
    open_cells = []
    ways = {"name": 0, "loads": 0, "drivers": 0}
    for name, instance in instances.items():
        found = ("sram",) if SRAM.match(instance["master"]) else unit_of(name)
        if found:
            unit[name] = found
            ways["name"] += 1
            continue
        open_cells.append(name)

    # SRAMs are set aside while the fan-out is followed.
    srams = {name: found for name, found in unit.items() if found == ("sram",)}
    for name in srams:
        unit[name] = None
    port_cells = {f"port {net}": ("top",) for net in ports}
    unit.update(port_cells)

    def fanout(name):
        nets = instances[name]["drives"]
        return [load for net in nets for load in loads[net]] + [f"port {net}" for net in nets if net in ports]

    def fanin(name):
        nets = instances[name]["reads"]
        return [driver for net in nets for driver in drivers[net]] + [f"port {net}" for net in nets if net in ports]

    remaining = settle(instances, unit, set(open_cells), fanout)
    ways["loads"] = len(open_cells) - len(remaining)
    for name in remaining:
        del unit[name]
    left = settle(instances, unit, set(remaining), fanin)
    ways["drivers"] = len(remaining) - len(left)
    if left:
        fail(f"{len(left)} cells reach no unit by their loads or drivers, e.g. {left[0]}")
    for name in port_cells:
        del unit[name]
    unit.update(srams)
    return unit, ways


def main():
    parser = argparse.ArgumentParser(description="Cells, area, flops and clock gates of each unit of a flat tpd "
                                     "netlist.")
    parser.add_argument("--netlist", default="build/tpd/1_synth.v")
    parser.add_argument("--lef", action="append", help="LEF with the cells' sizes, once a file (default: the "
                        "platform's cells and the SRAM)")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    parser.add_argument("--engine", type=int, default=0, help="engine whose units the list-table shows")
    args = parser.parse_args()

    lef_files = args.lef
    if not lef_files:
        if "FLOW_HOME" not in os.environ or "PDK_ROOT" not in os.environ:
            fail("FLOW_HOME and PDK_ROOT must be set, or LEF files given with --lef")
        lef_files = [
            f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
            f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
        ]
    masters = read_lef(lef_files)
    instances, ports = read_netlist(args.netlist, masters)
    unit, ways = attribute(instances, ports)

    # SUMS
    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "flops": 0, "gates": 0})
    for name, instance in instances.items():
        row = rows[unit[name]]
        master = instance["master"]
        row["cells"] += 1
        row["area"] += masters[master]["area"]
        row["flops"] += bool(FLOP.match(master))
        row["gates"] += bool(CLOCK_GATE.match(master))
    engines = sorted({key[0] for key in rows if isinstance(key[0], int)})
    known = {(engine, key) for engine in engines for key, _ in ENGINE_UNITS} | {(key,) for key, _ in BLOCK_UNITS}
    unknown = set(rows) - known
    if unknown:
        fail(f"cells in no known unit: {sorted(unknown)}")
    fields = ("cells", "area", "flops", "gates")
    total = {field: sum(row[field] for row in rows.values()) for field in fields}
    if total["cells"] != len(instances):
        fail(f"{total['cells']} cells in the units against {len(instances)} in the netlist")
    if args.engine not in engines:
        fail(f"no engine {args.engine} in {args.netlist}")

    # TABLE
    # Every engine's units in full, or in the table for a document those of one engine and a total for each.
    lines = []
    for engine in engines:
        units = [(f"engine {engine} {label}", rows[(engine, key)]) for key, label in ENGINE_UNITS]
        subtotal = {field: sum(row[field] for _, row in units) for field in fields}
        if not args.rst or engine == args.engine:
            lines += units
        lines.append((f"engine {engine}, all units", subtotal))
    lines += [(label, rows[(key,)]) for key, label in BLOCK_UNITS]
    lines.append(("whole block", total))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n\n   * - Unit\n     - Cells\n     - Area (um2)\n"
              "     - Flops\n     - Clock gates")
        for label, row in lines:
            label = re.sub(r"\b(tpd\w*)", r"``\1``", label[0].upper() + label[1:])
            print(f"   * - {label}\n     - {row['cells']:,}\n     - {row['area']:,.0f}\n     - {row['flops']:,}\n"
                  f"     - {row['gates']:,}")
    else:
        print(f"{'unit':44s} {'cells':>8s} {'area um2':>12s} {'flops':>7s} {'gates':>6s}")
        for label, row in lines:
            print(f"{label:44s} {row['cells']:8d} {row['area']:12.1f} {row['flops']:7d} {row['gates']:6d}")
        print(f"cells placed in a unit by their own name {ways['name']}, by their loads {ways['loads']}, "
              f"by their drivers {ways['drivers']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
