#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# LAYERS
# The block's metal ends at TopMetal1, which also carries the supply pins. TopMetal2 belongs to the chip.
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK = "clk"
DESIGN = "tpd"

# In functional mode the shift enable is held low, so the scan inputs have an input delay but reach no register.
UNTIMED_INPUTS = re.compile(r"scan_in\[\d+\]$")

# Commands that a hand-off SDC may hold
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate",
                "set_max_delay", "set_false_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
                "set_clock_groups", "set_units"}

class Unparsed(Exception):
    pass


def microns(value, units):
    return round(int(value) / units, 4)


# DEF
def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    points = [(x1, y1), (x2, y2)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise Unparsed(f"orientation {orient}")
    points = [turns[orient](x, y) for x, y in points]
    xs = sorted(p[0] + origin[0] for p in points)
    ys = sorted(p[1] + origin[1] for p in points)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as file:
        text = ""
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unparsed(f"{path}: die area: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                for pin_line in file:
                    if pin_line.startswith("END PINS"):
                        break
                    text += pin_line
                break
    if units is None or die is None or not text:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: pin statement {' '.join(words[:4])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unparsed(f"{path}: pin {name}: {word}")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                port = []
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                numbers = words[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise Unparsed(f"{path}: pin {name}: layer shape")
                port.append((layer, (int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6]))))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[index + 3]), int(words[index + 4]))
                orient = words[index + 6]
                for layer, rect in port:
                    pin["shapes"].append((layer, tuple(microns(v, units) for v in transform(rect, origin, orient))))
                port = []
                index += 7
            else:
                raise Unparsed(f"{path}: pin {name}: + {key}")
        if port:
            raise Unparsed(f"{path}: pin {name} has shapes without a place")
        pins[name] = pin
    if len(pins) != count:
        raise Unparsed(f"{path}: PINS {count} but {len(pins)} pins read")
    return {"size": (microns(die[2] - die[0], units), microns(die[3] - die[1], units)),
            "origin": (die[0], die[1]), "pins": pins}


# LEF
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}
TOP_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS",
             "SIZE", "ORIGIN", "SYMMETRY", "PIN", "OBS", "LAYER", "RECT"}


def read_lef(path):
    macro = None
    size = None
    origin = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            word = words[0]
            if pin is not None:
                if word.startswith("ANTENNA"):
                    continue
                if word not in PIN_WORDS:
                    raise Unparsed(f"{path}:{number}: {line.strip()}")
                if word == "DIRECTION":
                    pin["direction"] = words[1]
                elif word == "USE":
                    pin["use"] = words[1]
                elif word == "LAYER":
                    layer = words[1]
                elif word == "RECT":
                    pin["shapes"].append((layer, tuple(round(float(v), 4) for v in words[1:5])))
                elif word == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                continue
            if word not in TOP_WORDS:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            if word == "MACRO":
                macro = words[1]
            elif word == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif word == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif word == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                in_obs = False
            elif word == "OBS":
                in_obs = True
            elif word == "LAYER" and in_obs:
                layer = words[1]
                obstructions.setdefault(layer, 0)
            elif word == "RECT" and in_obs:
                obstructions[layer] += 1
            elif word == "END" and in_obs:
                in_obs = False
    if macro is None or size is None:
        raise Unparsed(f"{path}: no MACRO or SIZE")
    return {"macro": macro, "size": size, "origin": origin or (0.0, 0.0), "pins": pins,
            "obstructions": obstructions}


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_group(tokens, head):
    group = {"head": head, "attributes": {}, "groups": []}
    for token in tokens:
        if token == "}":
            return group
        name = token
        following = next(tokens)
        if following == ":":
            value = []
            for token in tokens:
                if token == ";":
                    break
                value.append(token)
            group["attributes"][name] = " ".join(value).strip('"')
        elif following == "(":
            arguments = []
            for token in tokens:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            closing = next(tokens)
            if closing == "{":
                group["groups"].append(parse_group(tokens, (name, arguments)))
            elif closing != ";":
                raise Unparsed(f"after {name}(...): {closing}")
        else:
            raise Unparsed(f"after {name}: {following}")
    raise Unparsed(f"group {head} is not closed")


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = liberty_tokens(text)
    if next(tokens) != "library" or next(tokens) != "(":
        raise Unparsed(f"{path}: no library group")
    name = next(tokens).strip('"')
    if next(tokens) != ")" or next(tokens) != "{":
        raise Unparsed(f"{path}: library head")
    library = parse_group(tokens, ("library", [name]))
    rest = list(tokens)
    if rest:
        raise Unparsed(f"{path}: text after the library: {rest[:3]}")
    types = {g["head"][1][0]: int(g["attributes"]["bit_width"]) for g in library["groups"] if g["head"][0] == "type"}
    cells = [g for g in library["groups"] if g["head"] == ("cell", [DESIGN])]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells named {DESIGN}")
    ports = {}
    timing = {}
    supplies = set()

    def add_pin(group, direction):
        name = group["head"][1][0]
        ports[name] = group["attributes"].get("direction", direction)
        timing[name] = [(t["attributes"].get("related_pin"), t["attributes"].get("timing_type"))
                        for t in group["groups"] if t["head"][0] == "timing"]
        return name

    for group in cells[0]["groups"]:
        kind = group["head"][0]
        if kind == "pin":
            add_pin(group, None)
        elif kind == "bus":
            bus = group["head"][1][0]
            width = types.get(group["attributes"].get("bus_type"))
            if width is None:
                raise Unparsed(f"{path}: bus {bus} without a known type")
            bits = [add_pin(g, group["attributes"].get("direction")) for g in group["groups"] if g["head"][0] == "pin"]
            if len(bits) != width:
                raise Unparsed(f"{path}: bus {bus} has {len(bits)} of {width} bits")
        elif kind == "pg_pin":
            supplies.add(group["head"][1][0])
    return {"name": name, "ports": ports, "timing": timing, "supplies": supplies}


# VERILOG
def read_netlist(path, want_instances=False):
    ports = {}
    instances = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(")
    found = False
    current = None
    with open(path) as file:
        for line in file:
            if not found:
                if re.match(rf"^\s*module\s+{DESIGN}\b", line):
                    found = True
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if line.strip().startswith("endmodule"):
                break
            if not want_instances:
                if instance.match(line) and not line.split()[0] in ("wire", "assign"):
                    break
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("wire", "assign", "module"):
                current = match.group(2)
                if current.startswith("\\"):
                    current = current[1:]
                instances[current] = set()
            if current is not None:
                instances[current].update(connection.findall(line))
    if not found:
        raise Unparsed(f"{path}: no module {DESIGN}")
    return {"ports": ports, "instances": instances}


# SDC
def read_sdc(path):
    commands = []
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        objects = {}
        found = re.findall(r"\[(get_\w+)\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)
        if len(found) != line.count("[get_"):
            raise Unparsed(f"{path}:{number}: object list: {line[:80]}")
        for kind, braced, plain in found:
            objects.setdefault(kind, []).extend((braced or plain).split())
        commands.append((number, command, line, objects))
    return commands


# GDS
def read_layer_map(path):
    layers = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                layers[(int(words[2]), int(words[3]))] = words[1][:-4]
    if not layers:
        raise Unparsed(f"{path}: no NAME .../PIN lines")
    return layers


def read_gds_labels(path, layer_map):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    script = ("import sys, klayout.db as db\n"
              "layout = db.Layout()\n"
              "options = db.LoadLayoutOptions()\n"
              "layout.read(sys.argv[1], options)\n"
              "top = layout.top_cells()\n"
              "print('top', ' '.join(c.name for c in top))\n"
              "print('dbu', layout.dbu)\n"
              "for index in layout.layer_indexes():\n"
              "    info = layout.get_info(index)\n"
              "    for shape in top[0].shapes(index).each(db.Shapes.STexts):\n"
              "        text = shape.text\n"
              "        print('text', info.layer, info.datatype, text.x, text.y, text.string)\n")
    result = subprocess.run([python, "-c", script, path], capture_output=True, text=True)
    if result.returncode != 0:
        raise Unparsed(f"{path}: klayout: {result.stderr.strip()[-300:]}")
    top = None
    dbu = None
    labels = {}
    for line in result.stdout.splitlines():
        words = line.split(None, 6)
        if words[0] == "top":
            top = words[1:]
        elif words[0] == "dbu":
            dbu = float(words[1])
        elif words[0] == "text":
            layer = layer_map.get((int(words[1]), int(words[2])))
            if layer is None:
                continue
            labels.setdefault(words[5], []).append((layer, round(int(words[3]) * dbu, 4),
                                                    round(int(words[4]) * dbu, 4)))
        else:
            raise Unparsed(f"{path}: {line}")
    return {"top": top, "labels": labels}


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, text, details=()):
        verdict = "pass" if ok else "FAIL"
        self.failed += not ok
        print(f"{verdict:5} {text}")
        for detail in list(details)[:8]:
            print(f"      {detail}")
        if len(details) > 8:
            print(f"      ... {len(details) - 8} more")


def same_ports(report, name, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(p for p in set(ports) & set(reference) if ports[p].upper() != reference[p].upper())
    details = [f"missing {p}" for p in missing] + [f"not in the DEF {p}" for p in extra] + \
        [f"{p} is {ports[p]}, DEF {reference[p]}" for p in turned]
    report.item(not details, f"{name}: {len(ports)} ports, names and directions as in the DEF", details)


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def shape_text(shape):
    layer, (x1, y1, x2, y2) = shape
    return f"{layer} {x2 - x1:g} x {y2 - y1:g} at ({x1:g}, {y1:g})"


def compare_abstracts(report, path, reference_path):
    try:
        lef = read_lef(path)
        reference = read_lef(reference_path)
    except (Unparsed, ValueError, IndexError, OSError) as error:
        report.item(False, f"abstracts {path} and {reference_path} read", [f"{type(error).__name__}: {error}"])
        return
    outline = [f"{key} {lef[key]}, reference {reference[key]}" for key in ("macro", "size", "origin")
               if lef[key] != reference[key]]
    report.item(not outline, f"LEF against {reference_path}: macro, SIZE and ORIGIN equal", outline)

    differences = [] if reference["pins"] else ["the reference has no pins"]
    differences += [f"{name} missing, reference has it" for name in sorted(set(reference["pins"]) - set(lef["pins"]))]
    differences += [f"{name} not in the reference" for name in sorted(set(lef["pins"]) - set(reference["pins"]))]
    for name in sorted(set(lef["pins"]) & set(reference["pins"])):
        pin = lef["pins"][name]
        old = reference["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                differences.append(f"{name}: {key.upper()} {pin[key]}, reference {old[key]}")
        shapes = sorted(pin["shapes"])
        old_shapes = sorted(old["shapes"])
        if shapes != old_shapes:
            changed = [shape_text(s) for s in shapes if s not in old_shapes]
            gone = [shape_text(s) for s in old_shapes if s not in shapes]
            differences.append(f"{name}: {'; '.join(changed[:2]) or 'no other shape'}, where the reference has "
                               f"{'; '.join(gone[:2]) or 'no other shape'}")
    report.item(not differences, f"LEF against {reference_path}: {len(lef['pins'])} pins, each with the "
                f"reference's name, direction, layers, shape sizes and places", differences)


def check(args):
    report = Report()
    views = args.views
    paths = {"lef": args.lef or os.path.join(views, "tpd.lef"), "gds": os.path.join(views, "tpd.gds"),
             "netlist": os.path.join(views, "tpd.v"), "netlist_supply": os.path.join(views, "tpd_pg.v")}
    for corner in ("slow", "fast"):
        paths[f"liberty_{corner}"] = os.path.join(views, f"tpd_{corner}.lib")
        paths[f"spef_{corner}"] = os.path.join(views, f"tpd_{corner}.spef")
    for mode in ("func", "shift"):
        paths[f"sdc_{mode}"] = os.path.join(views, f"tpd_{mode}.sdc")
    missing = [p for p in [args.def_file, args.layer_map] + list(paths.values()) if not os.path.isfile(p)]
    report.item(not missing, "every view and input exists", missing)
    if missing:
        return report

    def read(label, reader, *reader_args):
        try:
            return reader(*reader_args)
        except StopIteration:
            report.item(False, f"{label} read", ["the file ends inside a group or statement"])
            return None
        except (Unparsed, ValueError, IndexError, KeyError, OSError) as error:
            report.item(False, f"{label} read", [f"{type(error).__name__}: {error}"])
            return None

    design = read("DEF", read_def, args.def_file)
    if design is None:
        return report
    ports = {n: p["direction"] for n, p in design["pins"].items()}
    signals = {n: d for n, d in ports.items() if design["pins"][n]["use"] == "SIGNAL"}
    supplies = {n: p["use"] for n, p in design["pins"].items() if p["use"] != "SIGNAL"}
    report.item(supplies == SUPPLIES, f"DEF: {len(signals)} signal ports and supplies {sorted(supplies)}",
                [f"supplies {supplies}, expected {SUPPLIES}"] if supplies != SUPPLIES else [])

    # LEF
    lef = read("LEF", read_lef, paths["lef"])
    if lef is not None:
        same_ports(report, f"LEF {paths['lef']}", {n: p["direction"] for n, p in lef["pins"].items()}, ports)
        report.item(lef["macro"] == DESIGN and lef["size"] == design["size"] and design["origin"] == (0, 0)
                    and lef["origin"] == (0.0, 0.0),
                    f"LEF: macro {lef['macro']} of {lef['size'][0]} x {lef['size'][1]} um at origin "
                    f"{lef['origin']}, die {design['size'][0]} x {design['size'][1]} um")
        misplaced = []
        for name, pin in design["pins"].items():
            if name not in lef["pins"]:
                continue
            if sorted(pin["shapes"]) != sorted(lef["pins"][name]["shapes"]):
                misplaced.append(f"{name}: LEF {sorted(lef['pins'][name]['shapes'])[:2]}, "
                                 f"DEF {sorted(pin['shapes'])[:2]}")
        report.item(not misplaced, "LEF: every pin's shapes on the DEF's layers and places", misplaced)
        wrong = [f"{n}: USE {lef['pins'][n]['use']}, layers {sorted({s[0] for s in lef['pins'][n]['shapes']})}"
                 for n, use in SUPPLIES.items() if n in lef["pins"] and (
                     lef["pins"][n]["use"] != use or {s[0] for s in lef["pins"][n]["shapes"]} != {SUPPLY_LAYER})]
        report.item(not wrong, f"LEF: supply pins on {SUPPLY_LAYER} only", wrong)
        absent = [layer for layer in BLOCK_LAYERS if not lef["obstructions"].get(layer)]
        chip = CHIP_LAYER in lef["obstructions"] or any(s[0] == CHIP_LAYER for p in lef["pins"].values()
                                                        for s in p["shapes"])
        report.item(not absent and not chip, f"LEF: obstructions on {BLOCK_LAYERS[0]} to {BLOCK_LAYERS[-1]}, "
                    f"nothing on {CHIP_LAYER}", [f"no obstruction on {layer}" for layer in absent] +
                    ([f"shapes on {CHIP_LAYER}"] if chip else []))

    # LIBERTY
    func = read("SDC func", read_sdc, paths["sdc_func"])
    delayed_inputs = set()
    delayed_outputs = set()
    for number, command, line, objects in func or []:
        if command == "set_input_delay":
            delayed_inputs.update(objects.get("get_ports", []))
        elif command == "set_output_delay":
            delayed_outputs.update(objects.get("get_ports", []))
    for corner in ("slow", "fast"):
        liberty = read(f"Liberty {corner}", read_liberty, paths[f"liberty_{corner}"])
        if liberty is None:
            continue
        same_ports(report, f"Liberty {corner} ({liberty['name']})", liberty["ports"], signals)
        report.item(liberty["supplies"] == set(SUPPLIES), f"Liberty {corner}: supply pins {sorted(liberty['supplies'])}")
        arcs = liberty["timing"]
        lacking = []
        for port in sorted(delayed_inputs):
            if UNTIMED_INPUTS.match(port):
                continue
            for kind in ("setup_rising", "hold_rising"):
                if (CLOCK, kind) not in arcs.get(port, []):
                    lacking.append(f"{port}: no {kind} against {CLOCK}")
        for port in sorted(delayed_outputs):
            if (CLOCK, "rising_edge") not in arcs.get(port, []):
                lacking.append(f"{port}: no arc from {CLOCK}")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if not any(t == kind for r, t in arcs.get(CLOCK, [])):
                lacking.append(f"{CLOCK}: no {kind}")
        report.item(not lacking and delayed_inputs and delayed_outputs,
                    f"Liberty {corner}: checks of {len(delayed_inputs)} delayed inputs (scan inputs untimed in "
                    f"functional mode), arcs to {len(delayed_outputs)} outputs, clock insertion", lacking)

    # NETLISTS
    netlist = read("netlist", read_netlist, paths["netlist"], True)
    if netlist is not None:
        same_ports(report, "netlist tpd.v", netlist["ports"], signals)
        report.item(netlist["instances"], f"netlist tpd.v: {len(netlist['instances'])} instances")
    supply_netlist = read("netlist with supplies", read_netlist, paths["netlist_supply"])
    if supply_netlist is not None:
        same_ports(report, "netlist tpd_pg.v", supply_netlist["ports"], ports)

    # SDC
    for mode in ("func", "shift"):
        commands = func if mode == "func" else read(f"SDC {mode}", read_sdc, paths[f"sdc_{mode}"])
        if commands is None:
            continue
        problems = []
        seen = set()
        driven = set()
        loaded = set()
        for number, command, line, objects in commands:
            seen.add(command)
            if command not in SDC_COMMANDS:
                problems.append(f"line {number}: {command} is no hand-off command")
            if re.search(r"\b(source|read_\w+|file|open|exec)\b", line.split("[get_")[0]):
                problems.append(f"line {number}: reads a file: {line[:80]}")
            for port in objects.get("get_ports", []):
                if port not in ports:
                    problems.append(f"line {number}: no port {port}")
                elif command in ("set_input_delay", "set_driving_cell") and ports[port] != "INPUT":
                    problems.append(f"line {number}: {command} on {ports[port]} {port}")
                elif command in ("set_output_delay", "set_load") and ports[port] != "OUTPUT":
                    problems.append(f"line {number}: {command} on {ports[port]} {port}")
                if command in ("set_driving_cell", "set_case_analysis"):
                    driven.add(port)
                elif command == "set_load":
                    loaded.add(port)
            for pin in objects.get("get_pins", []):
                instance, _, name = pin.rpartition("/")
                if netlist is not None and name not in netlist["instances"].get(instance, ()):
                    problems.append(f"line {number}: no pin {pin} in the netlist")
            for kind in ("get_cells", "get_nets"):
                if objects.get(kind):
                    problems.append(f"line {number}: names {kind} objects")
        for needed in ("create_clock", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
                       "set_case_analysis"):
            if needed not in seen:
                problems.append(f"no {needed}")
        problems += [f"input {p} has neither a driving cell nor a constant" for p in sorted(signals) if signals[p] == "INPUT"
                     and p not in driven]
        problems += [f"output {p} has no load" for p in sorted(signals) if signals[p] == "OUTPUT"
                     and p not in loaded]
        report.item(not problems, f"SDC {mode}: {len(commands)} commands, every object in the netlist, no file "
                    f"read, every input driven or held and every output loaded", problems)

    # GDS
    layer_map = read("layer map", read_layer_map, args.layer_map)
    gds = read("GDS", read_gds_labels, paths["gds"], layer_map) if layer_map else None
    if gds is not None:
        report.item(gds["top"] == [DESIGN], f"GDS: top cell {gds['top']}")
        label_ports = {n: ports.get(n, "?") for n in gds["labels"]}
        same_ports(report, "GDS labels", label_ports, {n: ports[n] for n in ports})
        stray = []
        for name, labels in gds["labels"].items():
            shapes = design["pins"].get(name, {}).get("shapes", [])
            for layer, x, y in labels:
                if not any(layer == s[0] and inside((x, y), s[1]) for s in shapes):
                    stray.append(f"{name}: label on {layer} at ({x}, {y}) lies on no pin shape of that layer")
        report.item(not stray, "GDS: every label on its pin's layer and shape", stray)
    return report


# FAULTS
# Copies of the abstract with one pin moved by 10 um and another removed, each named after its pin
def write_faults(lef, folder, moved="in_valid", removed="out_valid"):
    with open(lef) as file:
        lines = file.readlines()
    os.makedirs(folder, exist_ok=True)
    shifted = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == moved and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(v) for v in words[1:5])
            line = f"        RECT  {x1 + 10:g} {y1:g} {x2 + 10:g} {y2:g} ;\n"
        shifted.append(line)
    dropped = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin != removed:
            dropped.append(line)
        if words[:2] == ["END", removed]:
            pin = None
    for name, text in ((f"moved_{moved}", shifted), (f"removed_{removed}", dropped)):
        if text == lines:
            print(f"fault {name}: the abstract has no pin to change")
            return 1
        with open(os.path.join(folder, f"{name}.lef"), "w") as file:
            file.writelines(text)
        print(f"wrote {os.path.join(folder, name)}.lef")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against each other and the final DEF.")
    parser.add_argument("--views", help="folder of the built views")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--layer-map", help="the platform's GDS layer map")
    parser.add_argument("--lef", help="another abstract, in place of the views'")
    parser.add_argument("--reference", metavar="LEF",
                        help="an earlier release's abstract, whose outline and pins the abstract must keep")
    parser.add_argument("--fault-lef", nargs=2, metavar=("LEF", "FOLDER"),
                        help="write faulty copies of LEF into FOLDER and stop")
    args = parser.parse_args()
    if args.fault_lef:
        return write_faults(*args.fault_lef)
    if args.lef and args.reference and not (args.views or args.def_file or args.layer_map):
        report = Report()
    elif args.views and args.def_file and args.layer_map:
        report = check(args)
    else:
        parser.error("--views, --def and --layer-map are needed, or --lef and --reference alone")
    if args.reference:
        compare_abstracts(report, args.lef or os.path.join(args.views, "tpd.lef"), args.reference)
    print(f"check_views: {report.failed} failed" if report.failed else "check_views: every check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
