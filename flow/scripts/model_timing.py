#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Unparsed, read_netlist  # noqa: E402

CORNERS = ("slow", "fast")
GROUPS = (
    ("stream inputs", "input", re.compile(r"(in_data\[\d+\]|in_valid|in_sop|in_eop|in_cfg|out_ready)$")),
    ("stream outputs", "output", re.compile(r"(in_ready|out_data\[\d+\]|out_valid|out_sop|out_eop|out_status)$")),
    ("scan outputs", "output", re.compile(r"scan_out\[\d+\]$")),
)
INSTANCE = "u_tpd"


def write_wrapper(netlist, path):
    declarations = []
    names = []
    found = False
    with open(netlist) as file:
        for line in file:
            if not found:
                found = line.startswith("module tpd ")
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(3))
            elif line.strip() and not line.lstrip().startswith(("input", "output", "inout")) and declarations:
                break
    if not names:
        raise Unparsed(f"{netlist}: no ports of tpd")
    with open(path, "w") as out:
        out.write(f"module tpd_wrapper ({', '.join(names)});\n")
        for declaration in declarations:
            out.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{n}({n})" for n in names)
        out.write(f"  tpd {INSTANCE} (\n    {connections});\nendmodule\n")


# The hand-off constraints split in two: clocks and environment, and the port budgets, whose reference register
# becomes the model's clock pin with the insertion added. An input's late arrival and an output's hold check take
# the late insertion, the others the early one.
def split_sdc(source, clock_path, budget_path):
    reference = None
    derates = {}
    clock = []
    budgets = []
    with open(source) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "current_design":
            continue
        if words[0] == "set_timing_derate":
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derates[side] = float(words[words.index(f"-{side}") + 1])
        if words[0] not in ("set_input_delay", "set_output_delay"):
            clock.append(line)
            continue
        match = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
        if not match or ("-max" in words) == ("-min" in words):
            raise Unparsed(f"{source}: budget without one side or a reference pin: {line[:100]}")
        if reference not in (None, match.group(1)):
            raise Unparsed(f"{source}: two reference pins")
        reference = match.group(1)
        side = "max" if "-max" in words else "min"
        late = (words[0] == "set_input_delay") == (side == "max")
        sign = "+" if words[0] == "set_input_delay" else "-"
        value = f"[expr {{{words[1]} {sign} $::insertion({'late' if late else 'early'})}}]"
        line = line.replace(match.group(0), f"-reference_pin [get_pins {{{INSTANCE}/clk}}]")
        budgets.append(" ".join([words[0], value] + line.split()[2:]))
    if reference is None or set(derates) != {"early", "late"}:
        raise Unparsed(f"{source}: no reference pin or no early and late derate")
    for path, lines in ((clock_path, clock), (budget_path, budgets)):
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
    return reference, derates


def read_slacks(path):
    ports = {}
    arrivals = {}
    with open(path) as file:
        for line in file:
            words = line.rstrip("\n").split("\t")
            if words[0] == "port" and len(words) == 5:
                ports[words[1]] = (words[2], *(None if w == "none" else float(w) for w in words[3:5]))
            elif words[0] in ("arrival", "insertion") and len(words) == 4:
                arrivals[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise Unparsed(f"{path}: {line.strip()}")
    return ports, arrivals


def run(command, env, log):
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as file:
            tail = file.read()[-2000:]
        raise RuntimeError(f"{command} failed, see {log}:\n{tail}")


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compares port slacks of the Liberty models with flat timing.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--flat-command", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        wrapper = os.path.join(args.out, "tpd_wrapper.v")
        write_wrapper(os.path.join(args.views, "tpd.v"), wrapper)
        clock_sdc = os.path.join(args.out, "wrapper_clock.sdc")
        budget_sdc = os.path.join(args.out, "wrapper_budgets.sdc")
        reference, derates = split_sdc(os.path.join(args.views, "tpd_func.sdc"), clock_sdc, budget_sdc)
        netlist_ports = read_netlist(os.path.join(args.views, "tpd.v"))["ports"]
    except (OSError, Unparsed) as error:
        print(f"model_timing: {error}")
        return 1

    rows = []
    failed = False
    for corner in CORNERS:
        try:
            flat_file = os.path.join(args.out, f"flat_{corner}.tsv")
            run(args.flat_command, {"BUILD_DIR": args.build, "MODEL_CORNER": corner, "MODEL_SPEF": os.path.join(args.views, f"tpd_{corner}.spef"),
                                    "MODEL_SDC": os.path.join(args.views, "tpd_func.sdc"),
                                    "MODEL_REFERENCE": reference, "MODEL_OUTPUT": flat_file},
                os.path.join(args.out, f"flat_{corner}.log"))
            flat, arrivals = read_slacks(flat_file)
            # The flat reference without the clock port's driver, which the wrapper's clock pin already holds
            measured = [arrivals["reference"][i] - arrivals["clock_port"][i] for i in (0, 1)]
            models = {}
            for variant, insertion in (("model", "model"), ("flat reference", f"{measured[0]} {measured[1]}")):
                output = os.path.join(args.out, f"model_{corner}_{variant.replace(' ', '_')}.tsv")
                run(f"{args.sta} flow/scripts/model_timing_wrapper.tcl",
                    {"MODEL_CORNER": corner, "MODEL_LIBERTY": os.path.join(args.views, f"tpd_{corner}.lib"),
                     "MODEL_VERILOG": wrapper, "MODEL_SDC_CLOCK": clock_sdc, "MODEL_SDC_BUDGETS": budget_sdc,
                     "MODEL_INSERTION": insertion, "MODEL_DERATE_EARLY": str(derates["early"]),
                     "MODEL_DERATE_LATE": str(derates["late"]), "MODEL_OUTPUT": output, "BUILD_DIR": args.build},
                    output.replace(".tsv", ".log"))
                models[variant] = read_slacks(output)
        except (OSError, RuntimeError, Unparsed, KeyError, ValueError) as error:
            print(f"model_timing: {corner}: {error}")
            failed = True
            continue
        if set(flat) != set(netlist_ports) or any(set(m[0]) != set(flat) for m in models.values()):
            print(f"model_timing: {corner}: the sessions' ports differ from the netlist's")
            failed = True
        insertion = models["model"][1]["model"]
        rows.append((corner, "insertion (early, late)", "",
                     f"{measured[0]:.3f}, {measured[1]:.3f}", f"{insertion[0]:.3f}, {insertion[1]:.3f}", "", "", ""))
        for group, direction, pattern in GROUPS:
            names = [n for n in flat if pattern.match(n) and flat[n][0] == direction]
            if not names:
                print(f"model_timing: no port in group {group}")
                failed = True
                continue
            for check, index in (("setup", 1), ("hold", 2)):
                flat_worst = worst(flat[n][index] for n in names)
                row = [corner, group, check, number(flat_worst)]
                for variant in ("model", "flat reference"):
                    slacks = models[variant][0]
                    model_worst = worst(slacks[n][index] for n in names)
                    differences = [slacks[n][index] - flat[n][index] for n in names
                                   if slacks[n][index] is not None and flat[n][index] is not None]
                    untimed = sum((slacks[n][index] is None) != (flat[n][index] is None) for n in names)
                    spread = f"{min(differences):+.3f} to {max(differences):+.3f}" if differences else "-"
                    if untimed:
                        spread += f" ({untimed} timed in one only)"
                    row += [number(model_worst), spread]
                rows.append(tuple(row))

    header = ("corner", "ports", "check", "flat", "model", "model - flat by port",
              "model, flat insertion", "model - flat by port")
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in [header] + rows]
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "model_timing.txt"), "w") as out:
        out.write(table)
    print(table, end="")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
