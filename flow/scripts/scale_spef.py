#!/usr/bin/env python3
import argparse
import sys


def scale(source, target, resistance, capacitance):
    section = None
    nets = 0
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    parts = line.split()
                    if len(parts) != 3:
                        raise ValueError(f"unparsed net header: {line.rstrip()}")
                    line = f"*D_NET {parts[1]} {float(parts[2]) * capacitance:.6g}\n"
                    nets += 1
                    section = None
                elif word in ("*CAP", "*RES"):
                    section = word
                elif word in ("*CONN", "*END"):
                    section = None
            elif section and line.strip():
                parts = line.split()
                if len(parts) not in (3, 4):
                    raise ValueError(f"unparsed {section} line: {line.rstrip()}")
                factor = capacitance if section == "*CAP" else resistance
                parts[-1] = f"{float(parts[-1]) * factor:.6g}"
                line = " ".join(parts) + "\n"
            out.write(line)
    if nets == 0:
        raise ValueError(f"{source} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a SPEF file with its resistance and "
                                                 "capacitance scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()
    try:
        nets = scale(args.source, args.target, args.resistance, args.capacitance)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, resistance x{args.resistance}, capacitance x{args.capacitance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
