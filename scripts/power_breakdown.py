#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_area  # noqa: E402

# CELLS
FLOP = unit_area.FLOP
CLOCK_GATE = unit_area.CLOCK_GATE
SRAM = unit_area.SRAM
BUFFER = re.compile(r"^sg13g2_(?:buf|inv)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(?:fill|decap|antenna|tap)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

UNIT_NAMES = dict(unit_area.ENGINE_UNITS)
UNIT_NAMES["rest"] = "result buffer and engine glue (tpd_engine)"
BLOCK_NAMES = dict(unit_area.BLOCK_UNITS)
BLOCK_NAMES["dispatch"] = "dispatcher and parser (tpd_dispatch, tpd_parser)"
KINDS = ["flop clock pins", "flop data", "logic", "wire", "clock tree", "reset trees", "SRAM"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# Instances of a flat netlist written by the layout tools: name, master, nets driven, nets read
def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    body = text[text.find(");", text.find("module ")) + 2:text.rfind("endmodule")]
    instances = {}
    ports = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for part in body.split(";"):
        part = part.strip()
        if not part:
            continue
        words = part.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            for name in words[1].split("]")[-1].split(","):
                ports[name.strip().lstrip("\\")] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            continue
        found = statement.match(part)
        if not found:
            fail(f"unparsed statement in {path}: {part[:80]}")
        master, name, pins = found.groups()
        if master not in masters:
            fail(f"unknown master {master} of {name}")
        name = name[1:] if name.startswith("\\") else name
        current = {"master": master, "drives": [], "reads": []}
        for pin_name, expression in pin.findall(pins):
            if not expression.strip():
                continue
            side = "drives" if pin_name in masters[master]["outputs"] else "reads"
            current[side] += unit_area.net_names(expression, 0)
        instances[name] = current
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: unparsed power")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        fail(f"no instances in {path}")
    return power


# Toggle rate (per second) and high share of each pin, as the sign-off's activity file gives them.
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    activity = {}
    with open(path) as annotate:
        for line in annotate:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name, rate, high = found.groups()
                activity[name.replace("\\", "")] = (float(rate), float(high))
    if "clk" not in activity:
        fail(f"no activity for clk in {path}")
    return activity


# Mean internal energy of a cell's clock pin a transition (pJ), from the Liberty tables that give a clock pin's
# power with the output steady, averaged over the slew index.
def clock_pin_energy(liberty, cells):
    if not os.path.isfile(liberty):
        fail(f"no Liberty file {liberty}")
    text = open(liberty).read()
    energy = {}
    for cell in cells:
        found = re.search(r'\n\s*cell \(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
        start = found.start() if found else -1
        if start < 0:
            fail(f"no cell {cell} in {liberty}")
        following = re.compile(r"\n\s*cell \(").search(text, start + 10)
        end = following.start() if following else -1
        body = text[start:end if end > 0 else len(text)]
        found = re.search(r'pin \(\s*"?CLK"?\s*\)', body)
        pin = found.start() if found else -1
        if pin < 0:
            fail(f"no CLK pin of {cell} in {liberty}")
        following = re.compile(r"\n\s*pin \(").search(body, pin + 10)
        close = following.start() if following else -1
        pin_body = body[pin:close if close > 0 else len(body)]
        values = []
        for table in re.finditer(r'(rise|fall)_power \(\w+\) \{[^}]*?values \( \\\s*"([^"]+)"', pin_body):
            numbers = [float(value) for value in table.group(2).split(",")]
            values.append(sum(numbers) / len(numbers))
        if not values:
            fail(f"no clock pin power tables of {cell} in {liberty}")
        # Rise and fall tables of each 'when' condition: one clock transition of each direction per table pair.
        energy[cell] = sum(values) / len(values)
    return energy


# Clock and reset trees: cells reached from the clock port through buffers and gates, and from the reset
# registers through buffers, up to the flops' clock and reset pins.
def trees(instances, ports):
    loads = defaultdict(list)
    for name, instance in instances.items():
        for net in instance["reads"]:
            loads[net].append(name)

    def follow(start_nets, passes):
        seen = set()
        nets = list(start_nets)
        while nets:
            net = nets.pop()
            for load in loads[net]:
                if load in seen or not passes(instances[load]["master"]):
                    continue
                seen.add(load)
                nets.extend(instances[load]["drives"])
        return seen

    clock = follow(["clk"], lambda master: bool(BUFFER.match(master) or CLOCK_GATE.match(master)))
    reset_registers = [name for name, instance in instances.items()
                       if re.search(r"reset_pipe|u_reset_sync\.sync_stage2", name) and FLOP.match(instance["master"])]
    if len(reset_registers) < 2:
        fail(f"found {len(reset_registers)} reset registers")
    reset = follow([net for name in reset_registers for net in instances[name]["drives"]],
                   lambda master: bool(BUFFER.match(master) or re.match(r"^sg13g2_mux2_", master)))
    return clock, reset


# Register bank of a flop: its register name without bit indices.
def bank_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    base = re.sub(r"\[\d+\]", "", base)
    base = re.sub(r"^gen_engine\.u_engine\.", "engine.", base)
    base = re.sub(r"\.g_\w+\.", ".", base)
    return base


def main():
    parser = argparse.ArgumentParser(description="Power of a tpd layout by unit and by kind, from the sign-off "
                                     "power run's instance table and activity.")
    parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--liberty", help="typical Liberty of the cells (default: the platform's)")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list, largest first")
    args = parser.parse_args()

    liberty = args.liberty or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lib/" \
        "sg13g2_stdcell_typ_1p20V_25C.lib"
    lef_files = [
        f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
        f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    ]
    power = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    masters = unit_area.read_lef(lef_files)
    instances, ports = read_netlist(f"{args.run}/layout/final.v", masters)
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, e.g. {missing[0]}")
    clock_rate, _ = activity["clk"]
    cycle_rate = clock_rate / 2
    # Cells that the layout tools added (buffers, repair and tie cells) take the unit of their neighbours, as
    # cells that synthesis named do.
    unit_area.MADE_UP = re.compile(r"^(?!gen_engine\[|u_dispatch\.|u_packer\.|u_clock_buffer|u_reset_sync)")
    unit, _ = unit_area.attribute(instances, ports)
    clock_tree, reset_tree = trees(instances, ports)
    flop_cells = sorted({instance["master"] for instance in instances.values() if FLOP.match(instance["master"])})
    energy = clock_pin_energy(liberty, flop_cells)

    # SPLIT
    by_unit = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: {"flops": 0, "clock": 0.0, "q": 0.0, "power": 0.0, "clock_power": 0.0})
    total = 0.0
    for name, instance in instances.items():
        master = instance["master"]
        cell = power[name]
        total += cell["total"]
        if PHYSICAL.match(master):
            key = ("physical",)
            by_unit[key]["logic"] += cell["total"]
            continue
        if SRAM.match(master):
            by_unit[("sram",)]["SRAM"] += cell["total"]
            continue
        if name in clock_tree:
            by_unit[("clock",)]["clock tree"] += cell["total"]
            continue
        if name in reset_tree:
            by_unit[("reset",)]["reset trees"] += cell["total"]
            continue
        key = unit[name]
        if FLOP.match(master):
            clock_pin = f"{name}.CLK"
            if clock_pin not in activity:
                fail(f"no activity for {clock_pin}")
            rate, _ = activity[clock_pin]
            clock_power = min(energy[master] * 1e-12 * rate, cell["internal"])
            by_unit[key]["flop clock pins"] += clock_power
            by_unit[key]["flop data"] += cell["internal"] - clock_power + cell["leakage"]
            by_unit[key]["wire"] += cell["switching"]
            q_rate = activity.get(f"{name}.Q", (0.0, 0.0))[0]
            bank = banks[(key, bank_of(name))]
            bank["flops"] += 1
            bank["clock"] += rate / clock_rate
            bank["q"] += q_rate / cycle_rate
            bank["power"] += cell["total"]
            bank["clock_power"] += clock_power
            continue
        by_unit[key]["logic"] += cell["internal"] + cell["leakage"]
        by_unit[key]["wire"] += cell["switching"]
    extra = set(power) - set(instances)
    for name in extra:
        total += power[name]["total"]
        by_unit[("physical",)]["logic"] += power[name]["total"]

    # TABLES
    def label(key):
        if isinstance(key[0], int):
            return f"engine {key[0]} {UNIT_NAMES[key[1]]}"
        return {"clock": "clock tree", "reset": "reset trees", "sram": "SRAM macros",
                "physical": "fill, tap and antenna cells"}.get(key[0], BLOCK_NAMES.get(key[0], key[0]))

    def order(key):
        if isinstance(key[0], int):
            return (0, key[0], [k for k, _ in unit_area.ENGINE_UNITS].index(key[1]))
        return (1, ["dispatch", "parser", "packer", "top", "clock", "reset", "sram", "physical"].index(key[0]), 0)

    print(f"total {total * 1e3:.2f} mW over {len(power)} instances; clock {cycle_rate / 1e6:.1f} MHz; "
          f"{len(clock_tree)} clock tree cells, {len(reset_tree)} reset tree cells")
    print()
    print(f"{'unit':58s} {'mW':>8s} {'share':>6s}  " + "  ".join(f"{kind:>15s}" for kind in KINDS))
    kind_total = defaultdict(float)
    for key in sorted(by_unit, key=order):
        row = by_unit[key]
        value = sum(row.values())
        for kind in KINDS:
            kind_total[kind] += row[kind]
        print(f"{label(key):58s} {value * 1e3:8.2f} {100 * value / total:5.1f}%  "
              + "  ".join(f"{row[kind] * 1e3:15.2f}" for kind in KINDS))
    print(f"{'all units':58s} {total * 1e3:8.2f} {100.0:5.1f}%  "
          + "  ".join(f"{kind_total[kind] * 1e3:15.2f}" for kind in KINDS))
    if not math.isclose(sum(kind_total.values()), total, rel_tol=1e-6):
        fail(f"kinds add up to {sum(kind_total.values()) * 1e3:.3f} mW against {total * 1e3:.3f}")
    print()
    print("register banks, largest power first: flops, share of cycles with a clock edge, mean Q changes a cycle, "
          "mW, of which clock pins")
    for (key, bank), row in sorted(banks.items(), key=lambda item: -item[1]["power"])[:args.banks]:
        flops = row["flops"]
        print(f"  {label(key)[:32]:32s} {bank[:44]:44s} {flops:6d} {row['clock'] / flops:6.3f} "
              f"{row['q'] / flops:6.3f} {row['power'] * 1e3:8.2f} {row['clock_power'] * 1e3:8.2f}")


if __name__ == "__main__":
    main()
