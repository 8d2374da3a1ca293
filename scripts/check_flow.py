#!/usr/bin/env python3
import argparse
import re
import sys

FAULTS = ("unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies",
          "unrouted_nets", "router_violations")
SLACKS = tuple("%s_wns_ps_%s" % (side, corner) for side in ("setup", "hold") for corner in ("ss", "ff"))


def pending_keys(path):
    keys = set()
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_checks(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise ValueError("%s:%d: cannot read %r" % (path, number, line.strip()))
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FAULTS + SLACKS if name not in figures]
    if missing:
        raise ValueError("%s: no figure for %s" % (path, ", ".join(missing)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("checks", nargs="+", help="LEVEL=PATH of a level's flow check report")
    arguments = parser.parse_args()

    try:
        listed = pending_keys(arguments.pending)
    except OSError as error:
        print("FLOW FAIL: %s" % error)
        return 1

    failed = False
    for entry in arguments.checks:
        level, _, path = entry.partition("=")
        try:
            figures = read_checks(path)
        except (OSError, ValueError) as error:
            print("FLOW FAIL: %s" % error)
            failed = True
            continue
        for name in FAULTS + SLACKS:
            value = figures[name]
            bad = value < 0 if name in SLACKS else value > 0
            key = "flow_%s_%s" % (level, name)
            state = "ok"
            if bad:
                state = "listed" if key in listed else "FAIL"
                failed = failed or key not in listed
            print("%-10s %-26s %10g  %s" % (level, name, value, state))
    print("FLOW FAIL" if failed else "FLOW PASS: no fault or negative slack that signoff/pending does not list")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
