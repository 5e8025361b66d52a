#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

# UNITS AND COLOURS
# Cells whose names synthesis made up (about 135,000 gates) carry no unit, so a pixel takes the unit of the named
# cells around it and its brightness from the cell area that it holds.
UNITS = [
    ("engine 0", re.compile(r"^gen_engine\\?\[0\\?\]\."), (70, 130, 255)),
    ("engine 1", re.compile(r"^gen_engine\\?\[1\\?\]\."), (255, 150, 40)),
    ("south band", re.compile(r"^(u_dispatch|u_packer|u_parser)\."), (60, 210, 90)),
]
# The top's own cells; buffers that the layout adds carry no unit either.
TOP = re.compile(r"^(u_clock_buffer|u_reset_sync|engine_reset_pipe|port_reset_pipe)")
OTHER = (170, 170, 170)
SRAM = (120, 120, 140)
BACKGROUND = (16, 16, 24)
STREAM_PIN = (255, 40, 40)
OTHER_PIN = (255, 230, 60)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                sys.exit(f"placed_picture: no SIZE for {name} in {path}")
            sizes[name] = (float(size.group(1)), float(size.group(2)), re.search(r"CLASS\s+BLOCK", body) is not None)
    return sizes


def read_def(path):
    units = die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match is None:
                    sys.exit(f"placed_picture: unplaced or unparsed component: {line.strip()}")
                components.append((words[1], words[2], float(match.group(1)), float(match.group(2)), match.group(3)))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            elif section == "PINS" and pin is not None:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pins.append((pin, float(match.group(1)), float(match.group(2))))
                    pin = None
    if units is None or die is None or not components:
        sys.exit(f"placed_picture: {path} has no UNITS, DIEAREA or COMPONENTS")
    return units, die, components, pins


def smooth(planes, radius):
    kernel = np.ones(2 * radius + 1)
    result = np.empty_like(planes)
    for index in range(planes.shape[0]):
        padded = np.pad(planes[index], radius)
        rows = np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 1, padded)
        result[index] = np.apply_along_axis(lambda line: np.convolve(line, kernel, "valid"), 0, rows)
    return result


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed block, coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pixel", type=float, default=5.0, help="microns a pixel")
    parser.add_argument("--smooth", type=int, default=4, help="pixels each side that a pixel takes its unit from")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)
    die = (die[0] / units, die[1] / units)
    width = int(np.ceil(die[0] / args.pixel))
    height = int(np.ceil(die[1] / args.pixel))
    area = np.zeros((height, width))
    named = np.zeros((len(UNITS) + 1, height, width))
    srams = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"placed_picture: no LEF size for {master}")
        cell_width, cell_height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x /= units
        y /= units
        if block:
            srams.append((x, y, cell_width, cell_height))
            continue
        column = min(int(x / args.pixel), width - 1)
        row = min(int(y / args.pixel), height - 1)
        area[row, column] += cell_width * cell_height
        for index, (_, pattern, _) in enumerate(UNITS):
            if pattern.match(name):
                named[index, row, column] += cell_width * cell_height
                break
        else:
            if TOP.match(name):
                named[len(UNITS), row, column] += cell_width * cell_height

    # Each pixel's unit is the one with the most named cell area in its neighbourhood, or in one four times as
    # wide where the first holds none.
    near = smooth(named, args.smooth)
    far = smooth(named, 4 * args.smooth)
    choice = np.where(near.max(axis=0) > 0, np.argmax(near, axis=0), np.argmax(far, axis=0))
    colours = np.array([colour for _, _, colour in UNITS] + [OTHER], dtype=float)
    density = np.clip(area / (args.pixel * args.pixel), 0.0, 1.0)
    brightness = np.where(area > 0, 0.35 + 0.65 * density, 0.0)[..., None]
    image = (np.array(BACKGROUND, dtype=float) * (1 - brightness) + colours[choice] * brightness)

    for x, y, cell_width, cell_height in srams:
        x0, y0 = int(x / args.pixel), int(y / args.pixel)
        x1, y1 = int((x + cell_width) / args.pixel), int((y + cell_height) / args.pixel)
        image[y0:y1, x0:x1] = SRAM
        image[y0:y1, [x0, x1 - 1]] = (230, 230, 230)
        image[[y0, y1 - 1], x0:x1] = (230, 230, 230)

    for name, x, y in pins:
        if re.match(r"^(VDD|VSS)", name):
            continue
        colour = STREAM_PIN if re.match(r"^(in|out)_", name) else OTHER_PIN
        column = min(int(x / units / args.pixel), width - 1)
        row = min(int(y / units / args.pixel), height - 1)
        image[max(row - 2, 0):row + 3, max(column - 1, 0):column + 2] = colour

    # Rows of the picture run from the top of the die down.
    write_png(args.png, np.ascontiguousarray(image[::-1].round().astype(np.uint8)))
    print(f"placed_picture: {len(components)} components, {len(srams)} macros, {len(pins)} pins, {width} x {height} pixels")


if __name__ == "__main__":
    main()
