#!/usr/bin/env python3
import argparse
import os
import re
import sys

# PURPOSES
# Bus bits take their bus's purpose, with {bit} for the bit number.
PURPOSES = {
    "VDD": "core supply, also the SRAMs' array supply",
    "VSS": "ground",
    "clk": "core clock (168.96 MHz), scan clock in shift (25 MHz)",
    "rst_n": "asynchronous reset, active low",
    "test_mode": "test mode (reset bypass, SRAM enables held low)",
    "scan_en": "scan shift enable",
    "scan_in": "scan chain {bit} input",
    "scan_out": "scan chain {bit} output",
    "in_data": "input stream data, bit {bit}",
    "in_valid": "input stream valid",
    "in_ready": "input stream ready",
    "in_sop": "first beat of a packet",
    "in_eop": "last beat of a packet",
    "in_cfg": "configuration packet",
    "out_data": "output stream data, bit {bit}",
    "out_valid": "output stream valid",
    "out_ready": "output stream ready",
    "out_sop": "first word of a packet",
    "out_eop": "last word of a packet",
    "out_status": "status packet",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SIDE_ORDER = ["south", "west", "north", "east", "core", "over core"]

# DEF PINS
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(INPUT|OUTPUT|INOUT)\b")
LAYER = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
PLACED = re.compile(r"^\s*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;\s*$")
PORT = re.compile(r"^\s*\+\s+PORT\s*$")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    units = None
    die = None
    pins = []
    current = None
    section = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"line {number}: only a rectangular die is read: {line.strip()}")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            start = PIN_START.match(line)
            if start:
                name, rest = start.groups()
                direction = DIRECTION.search(rest)
                if not direction:
                    fail(f"line {number}: pin {name} has no direction")
                current = {"name": name, "direction": DIRECTIONS[direction.group(1)], "shapes": [], "place": None}
                pins.append(current)
                continue
            if current is None:
                fail(f"line {number}: unparsed line in PINS: {line.strip()}")
            layer = LAYER.match(line)
            placed = PLACED.match(line)
            if layer:
                current["shapes"].append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
            elif placed:
                if placed.group(4) != "N":
                    fail(f"line {number}: pin {current['name']} is placed {placed.group(4)}; only N is read")
                current["place"] = (int(placed.group(2)), int(placed.group(3)))
            elif not PORT.match(line):
                fail(f"line {number}: unparsed line in pin {current['name']}: {line.strip()}")
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    for pin in pins:
        if not pin["shapes"] or pin["place"] is None:
            fail(f"pin {pin['name']} has no shape or no placement")
    return units, die, pins


def purpose_of(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in PURPOSES:
        return None
    return PURPOSES[match.group(1)].format(bit=match.group(2))


def side_of(box, die):
    llx, lly, urx, ury = box
    die_llx, die_lly, die_urx, die_ury = die
    if lly <= die_lly:
        return "south"
    if llx <= die_llx:
        return "west"
    if ury >= die_ury:
        return "north"
    if urx >= die_urx:
        return "east"
    return "core"


def rows_of(units, die, pins):
    rows = []
    for pin in pins:
        purpose = purpose_of(pin["name"])
        if purpose is None:
            fail(f"pin {pin['name']} has no purpose in this script")
        x0, y0 = pin["place"]
        boxes = [(layer, x0 + llx, y0 + lly, x0 + urx, y0 + ury) for layer, llx, lly, urx, ury in pin["shapes"]]
        layers = sorted({box[0] for box in boxes})
        if len(layers) != 1:
            fail(f"pin {pin['name']} has shapes on {', '.join(layers)}")
        if len(boxes) == 1:
            _, llx, lly, urx, ury = boxes[0]
            side = side_of((llx, lly, urx, ury), die)
            x = f"{(llx + urx) / 2 / units:.2f}"
            y = f"{(lly + ury) / 2 / units:.2f}"
            key = (SIDE_ORDER.index(side), (llx + urx) if side in ("south", "north") else -(lly + ury))
        else:
            # Supply straps: the span of their centres and their pitch
            centres = sorted((llx + urx) / 2 / units for _, llx, _, urx, _ in boxes)
            pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
            widths = {(urx - llx) / units for _, llx, _, urx, _ in boxes}
            side = "over core"
            pitch = f", {pitches.pop():g} um pitch" if len(pitches) == 1 else ""
            x = f"{centres[0]:.2f} to {centres[-1]:.2f}"
            y = f"{min(box[2] for box in boxes) / units:.2f} to {max(box[4] for box in boxes) / units:.2f}"
            width = "/".join(f"{width:g}" for width in sorted(widths))
            purpose += f" ({len(boxes)} straps, {width} um wide{pitch})"
            key = (SIDE_ORDER.index(side), pin["name"])
        rows.append((key, [pin["name"], pin["direction"], side, layers[0], x, y, purpose]))
    return [row for _, row in sorted(rows, key=lambda entry: entry[0])]


def table(rows):
    header = ["Port", "Dir", "Side", "Layer", "x (um)", "y (um)", "Purpose"]
    cells = [[f"``{row[0]}``"] + row[1:] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="reStructuredText table of the block's pins from a DEF.")
    parser.add_argument("--def", dest="layout", default="build/tpd/6_final.def")
    parser.add_argument("--output", help="file to write; standard output by default")
    parser.add_argument("--pins", type=int, default=104, help="pins expected, supplies included")
    args = parser.parse_args()

    units, die, pins = read_def(args.layout)
    if len(pins) != args.pins:
        fail(f"{len(pins)} pins in {args.layout}, {args.pins} expected")
    text = table(rows_of(units, die, pins))
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
