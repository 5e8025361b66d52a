#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
CHAINS = 16
BALANCE = 0.05

# CELLS
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP_OUTPUTS = {"Q": False, "Q_N": True}  # pin: inverting
PASS_CELLS = [  # cells that carry a scan bit on: pattern, input, output, inverting
    (re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]
TIE_CELLS = {"sg13g2_tiehi": True, "sg13g2_tielo": False}
DRIVER_PINS = {"X", "Y", "L_HI", "L_LO"}

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s,]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*$")


# Reads a flat netlist as written by the router. Bus connections ({...}) are only found on the SRAMs and are skipped.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    pins = {}
    loads = {}
    ports = {}
    for statement in text[text.index(";") + 1:].split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = direction
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            pins[(name, pin)] = net
            loads.setdefault(net, []).append((name, pin))
    drivers = {net: term for term, net in pins.items() if term[1] in DRIVER_PINS}
    return {"cells": cells, "pins": pins, "loads": loads, "ports": ports, "drivers": drivers}


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


# Scan data pins and scan_out ports that a net reaches through pass cells, each with its inversion
def forward(design, net, inverted):
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and design["ports"].get(current) == "output":
            reached.append(("port", current, parity))
        for inst, pin in design["loads"].get(current, []):
            cell = design["cells"][inst]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append(("flop", inst, parity))
                continue
            passing = pass_cell(cell)
            output = passing and pin == passing[0] and design["pins"].get((inst, passing[1]))
            if output:
                pending.append((output, parity ^ passing[2]))
    return reached


# Follows chain k from scan_in[k]. The inversions list has one entry more than the flops: scan_in to the first flop,
# then each flop's output to the next element.
def trace(design, chain):
    head = f"scan_in[{chain}]"
    flops = []
    inversions = []
    reached = forward(design, head, False)
    while True:
        if len(reached) != 1:
            found = ", ".join(name for _, name, _ in reached) or "nothing"
            return flops, inversions, f"after {flops[-1] if flops else head} reaches {found}"
        kind, name, parity = reached[0]
        inversions.append(parity)
        if kind == "port":
            return flops, inversions, None if name == f"scan_out[{chain}]" else f"ends at {name}"
        if name in flops:
            return flops, inversions, f"loops back to {name}"
        flops.append(name)
        reached = []
        for pin, inverting in FLOP_OUTPUTS.items():
            net = design["pins"].get((name, pin))
            if net:
                reached += forward(design, net, inverting)


# Nets that a port reaches through pass cells, each with its inversion
def fanout_tree(design, port):
    reached = {port: False}
    pending = [port]
    while pending:
        net = pending.pop()
        for inst, pin in design["loads"].get(net, []):
            passing = pass_cell(design["cells"][inst])
            output = passing and pin == passing[0] and design["pins"].get((inst, passing[1]))
            if output and output not in reached:
                reached[output] = reached[net] ^ passing[2]
                pending.append(output)
    return reached


# Flops without a reset have RESET_B on a tie cell, often behind inverter pairs that the repair added.
def reset_tied(design, net):
    inverted = False
    while net in design["drivers"]:
        inst, _ = design["drivers"][net]
        cell = design["cells"][inst]
        if cell in TIE_CELLS:
            return TIE_CELLS[cell] != inverted
        passing = pass_cell(cell)
        if not passing:
            return False
        inverted ^= passing[2]
        net = design["pins"].get((inst, passing[0]))
    return False


# Bits that leave scan_out after a reset, last flop first: 0 or 1 after the inversions downstream, x without reset
def reset_image(design, flops, inversions):
    bits = []
    downstream = False
    for index in range(len(flops) - 1, -1, -1):
        downstream ^= inversions[index + 1]
        if reset_tied(design, design["pins"].get((flops[index], "RESET_B"))):
            bits.append("x")
        else:
            bits.append("1" if downstream else "0")
    return "".join(bits)


def swap_first_scd(design):
    first = [forward(design, f"scan_in[{chain}]", False)[0][1] for chain in (0, 1)]
    nets = [design["pins"][(flop, "SCD")] for flop in first]
    for flop, old, new in zip(first, nets, reversed(nets)):
        design["pins"][(flop, "SCD")] = new
        design["loads"][old].remove((flop, "SCD"))
        design["loads"][new].append((flop, "SCD"))
    print(f"swapped the SCD nets of {first[0]} and {first[1]}")


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist from scan_in[k] to scan_out[k].")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--balance", type=float, default=BALANCE, help="largest spread of lengths over the longest")
    parser.add_argument("--image", help="write a line a chain for the shift testbench: number, length, inversion, "
                        "reset image")
    parser.add_argument("--swap-scd", action="store_true",
                        help="swap the SCD nets of the first flops of chains 0 and 1 before tracing, which must fail")
    args = parser.parse_args()

    design = read_netlist(args.netlist)
    if not design["cells"]:
        print(f"FAIL  no cells in {args.netlist}")
        return 1
    if args.swap_scd:
        swap_first_scd(design)
    failures = []

    # CHAINS
    chains = []
    owner = {}
    for chain in range(args.chains):
        flops, inversions, fault = trace(design, chain)
        if fault:
            failures.append(f"chain {chain} broken {fault}")
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop} on chains {owner[flop]} and {chain}")
            owner.setdefault(flop, chain)
        chains.append((flops, inversions))
        print(f"chain {chain:2d}  {len(flops):5d} flops  {sum(inversions)} inverters, "
              f"{'inverting' if sum(inversions) % 2 else 'non-inverting'}" + (f"  BROKEN {fault}" if fault else ""))

    # COVERAGE AND ENABLE
    scan_flops = {name for name, cell in design["cells"].items() if SCAN_FLOP.match(cell)}
    unchained = sorted(scan_flops - set(owner))
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, e.g. {unchained[0]}")
    enable = fanout_tree(design, "scan_en")
    loose = [flop for flop in owner if enable.get(design["pins"].get((flop, "SCE"))) is not False]
    if loose:
        failures.append(f"{len(loose)} chain flops whose SCE does not follow scan_en, e.g. {loose[0]}")

    # BALANCE
    lengths = [len(flops) for flops, _ in chains]
    longest = max(lengths)
    spread = (longest - min(lengths)) / longest if longest else 1.0
    if spread > args.balance:
        failures.append(f"lengths {min(lengths)} to {longest} differ by {100 * spread:.1f}%")
    print(f"{len(owner)} of {len(scan_flops)} scan flops on {args.chains} chains, "
          f"lengths {min(lengths)} to {longest} ({100 * spread:.2f}%)")

    if args.image and not failures:
        with open(args.image, "w") as image:
            for chain, (flops, inversions) in enumerate(chains):
                image.write(f"{chain} {len(flops)} {sum(inversions) % 2} {reset_image(design, flops, inversions)}\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("SCAN CHAINS FAIL" if failures else "SCAN CHAINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
