#!/usr/bin/env python3
import argparse
import os
import sys

# LIMITS
# Insertion delay of the clock tree at the slow corner (review row M1), and the lead of the SRAMs' clock pins
# ahead of the earliest register clock pin at the slow corner: the read clocks at least 0.75 ns for the read
# captures, the write clocks 0.25 to 0.45 ns, for their input hold and for the live write data's setup
MAX_INSERTION_NS = 3.0
MIN_READ_LEAD_NS = 0.75
WRITE_LEAD_NS = (0.25, 0.45)
FIGURES = ("clock_insertion_slow_ns", "sram_read_clock_lead_slow_ns", "sram_write_clock_lead_slow_ns",
           "clock_register_max_slow_ns", "clock_sram_max_slow_ns")


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[parts[0]] = parts[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Fails on a clock tree over its insertion delay or SRAM lead.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--figures", help="another figures file, in place of the stage's")
    args = parser.parse_args()

    path = args.figures or os.path.join(args.build, "reports", f"{args.stage}.rpt")
    if not os.path.exists(path):
        print(f"FAIL  {path} is missing")
        return 1
    try:
        figures = read_figures(path)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1
    if figures.get("clocks") != "propagated":
        print(f"FAIL  {path}: the clocks are not propagated, so there is no tree to judge")
        return 1
    values = {}
    for name in FIGURES:
        try:
            values[name] = float(figures[name])
        except KeyError:
            print(f"FAIL  {path} has no figure {name}")
            return 1
        except ValueError:
            print(f"FAIL  {path}: {name} is not a number ({figures[name]})")
            return 1

    failed = 0
    insertion = values["clock_insertion_slow_ns"]
    verdict = "pass" if insertion <= MAX_INSERTION_NS else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict:5} insertion delay at slow {insertion:.3f} ns (latest register "
          f"{values['clock_register_max_slow_ns']:.3f}, latest SRAM {values['clock_sram_max_slow_ns']:.3f}), "
          f"limit {MAX_INSERTION_NS:.1f} ns")
    lead = values["sram_read_clock_lead_slow_ns"]
    verdict = "pass" if lead >= MIN_READ_LEAD_NS else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict:5} SRAM read clock lead at slow {lead:.3f} ns, at least {MIN_READ_LEAD_NS:.2f} ns")
    lead = values["sram_write_clock_lead_slow_ns"]
    verdict = "pass" if WRITE_LEAD_NS[0] <= lead <= WRITE_LEAD_NS[1] else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict:5} SRAM write clock lead at slow {lead:.3f} ns, {WRITE_LEAD_NS[0]:.2f} to "
          f"{WRITE_LEAD_NS[1]:.2f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
