#!/usr/bin/env python3
import argparse
import math
import os

FIGURES = ("setup_wns_ps", "hold_wns_ps", "setup_tns_ps", "hold_tns_ps",
           "link_setup_ps", "link_hold_ps", "lane_setup_ps", "lane_hold_ps")
COUNTS = ("unconstrained", "seconds")
SLACKS = ("setup_wns_ps", "hold_wns_ps")
WAIVER = "flat_timing"


# one session's line: mode, corner, then names and values
def read_summary(path):
    if not os.path.exists(path):
        raise ValueError("no summary, so the session did not finish")
    lines = [line for line in open(path) if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{len(lines)} lines, expected one")
    words = lines[0].split()
    if len(words) < 2 or len(words) % 2:
        raise ValueError("not a mode, a corner and pairs of names and values")
    session = {"mode": words[0], "corner": words[1]}
    session.update(zip(words[2::2], words[3::2]))

    for name in FIGURES:
        try:
            value = float(session[name])
        except (KeyError, ValueError):
            raise ValueError(f"figure {name} is missing or not a number")
        if not math.isfinite(value) or abs(value) >= 1e29:
            raise ValueError(f"figure {name} is {session[name]}, so no path was timed")
        session[name] = value
    for name in COUNTS:
        if not session.get(name, "").isdigit():
            raise ValueError(f"count {name} is missing")
        session[name] = int(session[name])
    if session.get("top_parasitics") != "yes":
        raise ValueError("timed without the top's parasitics")
    return session


# keys of signoff/pending are the first word of each row; the project's own have no colon
def waived(path, key):
    if not os.path.exists(path):
        return False
    for line in open(path):
        words = line.split()
        if words and words[0] == key:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default=WAIVER, help="key of the pending row that lists a miss")
    parser.add_argument("summaries", nargs="+", help="summary.txt of each session")
    arguments = parser.parse_args()

    failures = []
    violations = []
    print(f"{'session':<12}" + "".join(f"{name:>15}" for name in FIGURES + COUNTS))
    for path in arguments.summaries:
        name = os.path.basename(os.path.dirname(path))
        try:
            session = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"{name:<12}  {error}")
            failures.append(f"{path}: {error}")
            continue
        label = f"{session['mode']} {session['corner']}"
        print(f"{label:<12}" + "".join(f"{session[figure]:>15.1f}" for figure in FIGURES)
              + "".join(f"{session[count]:>15d}" for count in COUNTS))
        for slack in SLACKS:
            if session[slack] < 0:
                violations.append(f"{label} {slack} {session[slack]:.1f}")

    open_row = bool(violations) and waived(arguments.pending, arguments.key)
    if violations and not open_row:
        failures.append(f"negative slack with no {arguments.key} row in {arguments.pending}: " + ", ".join(violations))

    if failures:
        for failure in failures:
            print(f"FLAT TIMING FAIL: {failure}")
        return 1
    if open_row:
        print(f"FLAT TIMING PASS: {len(arguments.summaries)} sessions, with negative slack left open by the "
              f"{arguments.key} row of {arguments.pending}: " + ", ".join(violations))
    else:
        print(f"FLAT TIMING PASS: {len(arguments.summaries)} sessions")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
