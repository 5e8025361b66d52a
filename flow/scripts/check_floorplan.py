#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
DIE_ASPECT = 1.5
CORE_MARGIN = 20.0
CHANNEL = 80.0
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAMS_PER_ENGINE = 7
COLUMN_ORIENT = {0: "N", 1: "FN"}  # R0 west, MY east
COLUMN_SIDE = {0: "west", 1: "east"}
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopMetal2"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = r"^u_reset_sync\."
PLAIN_FLOP_COUNT = 2
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.05
BAND_REGISTERS = r"^(u_dispatch|u_packer)\."
WEST_LOW_PINS = r"^(rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT_NAMES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
FLOP = re.compile(r"^sg13g2_s?df")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}" + (f"  ({detail})" if detail else ""))
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pin_y = []
            for pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if "USE SIGNAL" in pin_body[1]:
                    pin_y += [(float(y1) + float(y2)) / 2 for y1, y2 in
                              re.findall(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin_body[1])]
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": "CLASS BLOCK" in body, "pin_y": pin_y}
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[unescape(match.group(1))] = {
            "x": float(place.group(1)) / scale if place else None,
            "y": float(place.group(2)) / scale if place else None,
            "layers": {layer for layer, *_ in layers},
            "special": "+ SPECIAL" in entry,
        }
    regions = {}
    for name, x1, y1, x2, y2 in re.findall(r"-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                                           section(text, "REGIONS")):
        regions[name] = [float(v) / scale for v in (x1, y1, x2, y2)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "SPECIALNETS")))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "regions": regions,
            "special_layers": special_layers, "nets": nets}


# Follows each scan_in port through buffers, inverters and delay cells to scan data pins, flop by flop, to a scan_out port.
def trace_chains(design):
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    chains = []
    for chain in range(SCAN_CHAINS):
        flops = []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = None
        while net is not None and end is None and len(flops) <= len(components):
            reached = []
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design["nets"][current]:
                    if inst == "PIN" and pin.startswith("scan_out["):
                        end = pin
                    elif inst in components and pin == "SCD":
                        reached.append(inst)
                    elif inst in components and re.match(r"^sg13g2_(buf|inv|dlygate4sd\d)_", components[inst]["master"]) and pin == "A":
                        output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                        if output:
                            pending.append(output)
            if end is not None or len(reached) != 1:
                break
            flops.append(reached[0])
            net = net_of.get((reached[0], "Q"))
        chains.append((flops, end))
    return chains


def read_settings(folder):
    settings = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as script:
                for key, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", script.read(), re.M):
                    settings[key] = value.strip("{}")
    return settings


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and the scan flop swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--flow", default="flow/tpd")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    lef_files = args.lef or [f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{SRAM_MASTER}.lef"]

    report = Report()
    masters = read_lef(lef_files)
    settings = read_settings(args.flow)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    row_height = 3.78

    # SETTINGS
    report.check(abs(float(settings.get("utilization", 0)) - UTILIZATION) < 1e-6, "utilization setting is 62%",
                 settings.get("utilization", "missing"))
    report.check(float(settings.get("channel_height", 0)) >= CHANNEL, "SRAM channel setting at least 80 um",
                 settings.get("channel_height", "missing"))
    report.check(float(settings.get("macro_halo", 0)) > 0, "SRAM keep-out set", settings.get("macro_halo", "missing"))
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    report.check(signal_top == SIGNAL_TOP_LAYER, "signals route up to Metal5", settings.get("signal_layers", "missing"))
    report.check(settings.get("supply_layer") == SUPPLY_LAYER, "supply pins on TopMetal1", settings.get("supply_layer", "missing"))
    orient = dict(zip(*[iter(settings.get("column_orient", "").split())] * 2))
    report.check({int(k): ORIENT_NAMES.get(v) for k, v in orient.items()} == COLUMN_ORIENT,
                 "columns set R0 west and MY east", settings.get("column_orient", "missing"))

    # OUTLINE
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = core_box(placed["rows"])
    report.check(abs(die_width / die_height - DIE_ASPECT) < 0.005, "die is 3:2", f"{die_width:.2f} x {die_height:.2f} um")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3] - row_height)
    report.check(min(margins) >= CORE_MARGIN, "core at least 20 um inside the die",
                 "west {:.2f} south {:.2f} east {:.2f} north {:.2f}".format(*margins))

    # UTILIZATION AT FLOORPLAN, SCAN FLOPS IN PLACE
    fp_core = core_box(floorplan["rows"])
    fp_core_area = (fp_core[2] - fp_core[0]) * (fp_core[3] + row_height - fp_core[1])
    area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in floorplan["components"].values())
    utilization = area / fp_core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan 62% +-1",
                 f"{100 * utilization:.2f}%")

    # SCAN FLOPS
    for stage, design in (("floorplan", floorplan), ("placement", placed)):
        flops = {n: c["master"] for n, c in design["components"].items() if FLOP.match(c["master"])}
        plain = {n for n, m in flops.items() if not SCAN_FLOPS.match(m)}
        report.check(len(flops) > len(plain) and len(plain) == PLAIN_FLOP_COUNT
                     and all(re.match(PLAIN_FLOPS, n) for n in plain),
                     f"every flop but the reset synchronizer's is a scan flop at {stage}",
                     f"{len(flops) - len(plain)} scan flops, plain: {', '.join(sorted(plain)) or 'none'}")

    # SCAN CHAINS
    chains = trace_chains(placed)
    ends = [end == f"scan_out[{chain}]" for chain, (_, end) in enumerate(chains)]
    report.check(all(ends), "16 chains, each from scan_in[i] to scan_out[i]",
                 f"{sum(ends)} complete")
    lengths = [len(flops) for flops, _ in chains]
    chained = [flop for flops, _ in chains for flop in flops]
    scan_flops = {n for n, c in placed["components"].items() if SCAN_FLOPS.match(c["master"])}
    report.check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
                 "every scan flop in exactly one chain", f"{len(set(chained))} of {len(scan_flops)}")
    mean = sum(lengths) / len(lengths)
    report.check(mean > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * mean, "chains balanced within 5%",
                 f"{min(lengths)} to {max(lengths)} flops")

    # SRAM COLUMNS
    srams = {n: c for n, c in placed["components"].items() if c["master"] == SRAM_MASTER}
    report.check(len(srams) == 2 * SRAMS_PER_ENGINE, "14 SRAMs", str(len(srams)))
    sram = masters[SRAM_MASTER]
    pins_at_bottom = all(y < sram["height"] / 2 for y in sram["pin_y"])
    for engine in (0, 1):
        column = sorted(((n, c) for n, c in srams.items() if re.match(rf"gen_engine\[{engine}\]\.", n)),
                        key=lambda item: -item[1]["y"])
        name = f"engine {engine} column"
        report.check(len(column) == SRAMS_PER_ENGINE, f"{name} holds 7 SRAMs", str(len(column)))
        if not column:
            continue
        report.check(all(c["status"] == "FIXED" for _, c in column), f"{name} fixed")
        facing = [c["orient"] in ("N", "FN") if pins_at_bottom else c["orient"] in ("S", "FS") for _, c in column]
        report.check(all(c["orient"] == COLUMN_ORIENT[engine] for _, c in column) and all(facing),
                     f"{name} oriented {COLUMN_ORIENT[engine]} with pins facing south",
                     ", ".join(sorted({c["orient"] for _, c in column})))
        if COLUMN_SIDE[engine] == "west":
            edge_ok = all(abs(c["x"] - core[0]) < 0.5 for _, c in column)
        else:
            edge_ok = all(abs(c["x"] + sram["width"] - core[2]) < 0.5 for _, c in column)
        report.check(edge_ok, f"{name} on the {COLUMN_SIDE[engine]} edge of the core")
        top = column[0][1]["y"] + sram["height"]
        report.check(core[3] + row_height - top < row_height, f"{name} starts at the north edge",
                     f"{core[3] + row_height - top:.2f} um below it")
        gaps = [column[i][1]["y"] - (column[i + 1][1]["y"] + sram["height"]) for i in range(len(column) - 1)]
        gaps.append(column[-1][1]["y"] - core[1])
        report.check(min(gaps) >= CHANNEL, f"{name} has a channel of 80 um below each SRAM", f"least {min(gaps):.2f} um")
        lowest = [re.search(r"u_(\w+?)_sram", n).group(1) for n, _ in column[-3:]]
        report.check(lowest == ["ch"] * 3, f"{name} has the channel SRAMs lowest", ", ".join(n for n, _ in column[-3:]))

    # KEEP-OUT
    halo = float(settings.get("macro_halo", 0))
    boxes = [(c["x"] - halo, c["y"] - halo, c["x"] + sram["width"] + halo, c["y"] + sram["height"] + halo)
             for c in srams.values()]
    rows_in = sum(1 for r in placed["rows"] for b in boxes if overlaps((r[0], r[1], r[2], r[1] + row_height), b))
    report.check(rows_in == 0, "no row within the SRAM keep-out", f"{rows_in} rows")
    cells_in = 0
    for c in placed["components"].values():
        if c["master"] == SRAM_MASTER or c["x"] is None:
            continue
        box = (c["x"], c["y"], c["x"] + masters[c["master"]]["width"], c["y"] + masters[c["master"]]["height"])
        cells_in += any(overlaps(box, b) for b in boxes)
    report.check(cells_in == 0, "no cell within the SRAM keep-out", f"{cells_in} cells")
    unplaced = sum(1 for c in placed["components"].values() if c["status"] == "UNPLACED")
    report.check(unplaced == 0, "every cell placed", f"{unplaced} unplaced")

    # PINS
    pins = placed["pins"]
    with open(os.path.join(args.flow, "pins_south.txt")) as order_file:
        order = [line.split("#")[0].strip() for line in order_file if line.split("#")[0].strip()]
    stream = sorted(p for p in pins if re.match(r"^(in|out)_", p))
    report.check(sorted(order) == stream, "pins_south.txt lists every stream port once", f"{len(order)} of {len(stream)}")
    south = [p for p in order if p in pins and pins[p]["y"] is not None and pins[p]["y"] - die[1] < 1.0]
    report.check(south == order, "stream pins on the south edge", f"{len(south)} of {len(order)}")
    xs = [pins[p]["x"] for p in south]
    report.check(xs == sorted(xs) and len(set(xs)) == len(xs), "stream pins in the frozen order, west to east")
    west = {p: pins[p] for p in pins if not pins[p]["special"] and not re.match(r"^(in|out)_", p)}
    report.check(all(p["x"] - die[0] < 1.0 for p in west.values()), "clock, reset, test and scan pins on the west edge",
                 ", ".join(sorted(n for n, p in west.items() if p["x"] - die[0] >= 1.0)))
    column_bottom = min(c["y"] for c in srams.values()) - CHANNEL if srams else 0
    low = [n for n in west if re.match(WEST_LOW_PINS, n)]
    report.check(len(low) == 35 and all(west[n]["y"] < column_bottom for n in low),
                 "reset, test and scan pins below the SRAM column", f"{len(low)} pins")
    if "clk" in west:
        clock_y = west["clk"]["y"]
        facing_sram = any(c["y"] - halo < clock_y < c["y"] + sram["height"] + halo
                          for n, c in srams.items() if n.startswith("gen_engine[0]"))
        report.check(abs(clock_y - (die[1] + die_height / 2)) < (sram["height"] + CHANNEL) and not facing_sram,
                     "clock pin near mid-height of the west edge, in a channel", f"y {clock_y:.2f} um")
    else:
        report.check(False, "clock pin on the west edge", "missing")

    # LAYERS
    signal_layers = set().union(*(p["layers"] for p in pins.values() if not p["special"]))
    report.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(SIGNAL_TOP_LAYER) for layer in signal_layers),
                 "signal pins on Metal5 or below", ", ".join(sorted(signal_layers)))
    supply_pins = [p for p in pins.values() if p["special"]]
    report.check(supply_pins and all(p["layers"] == {SUPPLY_LAYER} for p in supply_pins), "supply pins on TopMetal1")
    report.check(not (placed["special_layers"] & CHIP_LAYERS), "nothing on TopMetal2",
                 ", ".join(sorted(placed["special_layers"])))

    # SOUTH BAND
    band = placed["regions"].get("south_band")
    registers = [c for n, c in placed["components"].items() if re.match(BAND_REGISTERS, n) and FLOP.match(c["master"])]
    inside = [c for c in registers if band and band[0] <= c["x"] <= band[2] and band[1] <= c["y"] <= band[3]]
    report.check(band is not None and registers and len(inside) == len(registers),
                 "dispatcher and packer registers in the south band", f"{len(inside)} of {len(registers)}")

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
