#!/usr/bin/env python3
"""Compares register clock arrivals written by scripts/clock_estimates.tcl.

Usage: clock_estimates.py REFERENCE ESTIMATE [ESTIMATE ...]

For each estimate, over the register clock pins present in both files with a
reference arrival above 300 ps (the clk registers; reg_clk's are earlier):
count, mean and standard deviation of reference minus estimate, its extremes,
and the correlation of the two. A study aid, not a check: it fails only when
a file has no usable line or the two share no pin.
"""
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"{path}: no arrivals")
    return arrivals


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    reference = load(argv[1])
    for path in argv[2:]:
        estimate = load(path)
        pins = [pin for pin in estimate if pin in reference and reference[pin] > 300.0]
        if len(pins) < 2:
            sys.exit(f"{path}: fewer than two clk register pins shared with {argv[1]}")
        ref = [reference[pin] for pin in pins]
        est = [estimate[pin] for pin in pins]
        errors = [r - e for r, e in zip(ref, est)]
        print(f"{path}: {len(pins)} pins, estimate {min(est):.1f} to {max(est):.1f} ps, "
              f"reference {min(ref):.1f} to {max(ref):.1f} ps, error mean {statistics.mean(errors):.1f} "
              f"sd {statistics.pstdev(errors):.1f} min {min(errors):.1f} max {max(errors):.1f} ps, "
              f"correlation {statistics.correlation(est, ref):.3f}")


if __name__ == "__main__":
    main(sys.argv)
