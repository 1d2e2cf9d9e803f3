#!/usr/bin/env python3
# ============================================================================
# tree_window.py : the partition's mean tree insertion against its window
# ============================================================================
# The physical plan gives the partition's own tree, pin to sink, 2.0 to
# 2.3 ns at the slow corner, and the top pads its trunks to the means that
# the partition's view records. This reads those means (written by
# flow/dme_ant/abstract.tcl with the view) and fails on a clock outside the
# window, on a clock missing from the file, and on any line it cannot read.
#
#   python3 scripts/tree_window.py FILE --corner slow --min 2.0 --max 2.3
import argparse
import re
import sys

CLOCKS = ("clk_smp", "clk_s2", "clk_s4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("insertion")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--min", type=float, required=True)
    parser.add_argument("--max", type=float, required=True)
    args = parser.parse_args()

    failures = []
    means = {}
    try:
        lines = open(args.insertion).read().splitlines()
    except OSError as error:
        print(f"FAIL  {args.insertion} cannot be read: {error}")
        return 1
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"dict set ant_tree_insertion (\w+) (\w+) (-?[0-9.]+)", line.strip())
        if not match:
            failures.append(f"line not understood: {line}")
            continue
        corner, clock, value = match.groups()
        if corner == args.corner:
            means[clock] = float(value)

    print(f"partition tree mean insertion, {args.corner} corner, from {args.insertion}")
    print(f"window {args.min:.3f} to {args.max:.3f} ns")
    for clock in CLOCKS:
        if clock not in means:
            failures.append(f"{clock}: no mean in the file")
            continue
        ok = args.min <= means[clock] <= args.max
        print(f"{'PASS' if ok else 'FAIL'}  {clock} {means[clock]:.3f} ns")
        if not ok:
            failures.append(f"{clock} {means[clock]:.3f} ns outside {args.min:.3f} to {args.max:.3f} ns")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
