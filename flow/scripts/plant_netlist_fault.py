#!/usr/bin/env python3
"""Plants a known fault in a flat gate-level netlist, for a check that must then fail.

--invert-output PORT replaces the buffer that drives output PORT by an inverter with the same input, so the port
gives the complement of what it gave. --swap-registers PORT PORT swaps the D inputs of the two registers that
drive the two ports through buffers, so each register takes the other's next value. The netlist is read as the
layout writes it: one instance a statement, with named pins. Every net on the way must have exactly one driver;
anything else is an error, and no file is written.
"""
import argparse
import re
import sys

BUFFER = re.compile(r"^(\s*)(sg13g2_buf_\d+)(\s+\S+\s*\()", re.S)
INVERTER = "sg13g2_inv_1"


def pin_pattern(pin, net):
    return re.compile(r"\." + pin + r"\(\s*" + re.escape(net.strip()) + r"\s*\)")


def connection(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    return match.group(1) if match else None


def only(statements, pattern, what):
    hits = [i for i, s in enumerate(statements) if pattern.search(s)]
    if len(hits) != 1:
        sys.exit(f"plant_netlist_fault: {len(hits)} instances {what}, expected 1")
    return hits[0]


def output_buffer(statements, port):
    index = only(statements, pin_pattern("X", port), f"drive {port} from an X pin")
    match = BUFFER.match(statements[index])
    if not match:
        sys.exit(f"plant_netlist_fault: the driver of {port} is no buffer: {statements[index].strip()[:120]}")
    return index, match


def invert_output(statements, port):
    index, match = output_buffer(statements, port)
    planted = BUFFER.sub(lambda m: m.group(1) + INVERTER + m.group(3), statements[index], count=1)
    planted = pin_pattern("X", port).sub(f".Y({port})", planted)
    statements[index] = planted
    print(f"plant_netlist_fault: {match.group(2)} driving {port} replaced by {INVERTER}: {planted.strip()}")


def register_behind(statements, port):
    net = port
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = re.compile(r"\.(X|Q)\(\s*" + re.escape(net.strip()) + r"\s*\)")
        index = only(statements, driver, f"drive {net.strip()} from an X or Q pin")
        statement = statements[index]
        if driver.search(statement).group(1) == "Q":
            if connection(statement, "D") is None:
                sys.exit(f"plant_netlist_fault: the register behind {port} has no D pin: {statement.strip()[:120]}")
            return index
        if not BUFFER.match(statement):
            sys.exit(f"plant_netlist_fault: {port} is driven through no buffer or register: {statement.strip()[:120]}")
        net = connection(statement, "A")
    sys.exit(f"plant_netlist_fault: the buffers behind {port} form a loop")


def swap_registers(statements, first, second):
    registers = [register_behind(statements, port) for port in (first, second)]
    if registers[0] == registers[1]:
        sys.exit(f"plant_netlist_fault: {first} and {second} come from the same register")
    inputs = [connection(statements[i], "D") for i in registers]
    for index, old, new in zip(registers, inputs, reversed(inputs)):
        statements[index] = statements[index].replace(f".D({old})", f".D({new})", 1)
        name = statements[index].split("(")[0].split()[-1]
        print(f"plant_netlist_fault: D of {name} moved from {old.strip()} to {new.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--invert-output", metavar="PORT")
    fault.add_argument("--swap-registers", nargs=2, metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as f:
        statements = f.read().split(";")
    if args.invert_output:
        invert_output(statements, args.invert_output)
    else:
        swap_registers(statements, *args.swap_registers)
    with open(args.output, "w") as f:
        f.write(";".join(statements))


if __name__ == "__main__":
    main()
