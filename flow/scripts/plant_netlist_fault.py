#!/usr/bin/env python3
"""Plants a known fault in a flat gate-level netlist, for a check that must then fail.

--invert-output PORT replaces the buffer that drives output PORT by an inverter with the same input, so the port
gives the complement of what it gave. The netlist is read as the layout writes it: one instance a statement, with
named pins. Exactly one buffer must drive the port; anything else is an error, and no file is written.
"""
import argparse
import re
import sys

BUFFER = re.compile(r"^(\s*)(sg13g2_buf_\d+)(\s+\S+\s*\()", re.S)
INVERTER = "sg13g2_inv_1"


def invert_output(text, port):
    drive = re.compile(r"\.X\(\s*" + re.escape(port) + r"\s*\)")
    statements = text.split(";")
    hits = [i for i, s in enumerate(statements) if drive.search(s)]
    if len(hits) != 1:
        sys.exit(f"plant_netlist_fault: {len(hits)} instances drive {port} from an X pin, expected 1")
    statement = statements[hits[0]]
    match = BUFFER.match(statement)
    if not match:
        sys.exit(f"plant_netlist_fault: the driver of {port} is no buffer: {statement.strip()[:120]}")
    planted = BUFFER.sub(lambda m: m.group(1) + INVERTER + m.group(3), statement, count=1)
    planted = drive.sub(f".Y({port})", planted)
    statements[hits[0]] = planted
    print(f"plant_netlist_fault: {match.group(2)} driving {port} replaced by {INVERTER}: {planted.strip()}")
    return ";".join(statements)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--invert-output", required=True, metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as f:
        text = f.read()
    planted = invert_output(text, args.invert_output)
    with open(args.output, "w") as f:
        f.write(planted)


if __name__ == "__main__":
    main()
