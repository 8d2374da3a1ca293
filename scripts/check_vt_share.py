#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# standard cells of a DEF by threshold flavour, and its blocks by master
def count_cells(path):
    flavours = Counter()
    blocks = Counter()
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside or words[0] != "-":
            continue
        master = words[2]
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            blocks[master] += 1
        elif not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return flavours, blocks


def row(name, flavours, limit):
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 1.0
    verdict = "ok" if share <= limit else "FAIL"
    counts = "  ".join(f"{flavours[flavour]:>8}" for flavour in FLAVOURS)
    print(f"{name:<14}{counts}  {total:>8}  {100 * share:6.2f}%  {verdict}")
    return share <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="placed or final DEF of zdec_lane")
    parser.add_argument("--top", required=True, help="placed or final DEF of zdec")
    parser.add_argument("--limit", type=float, default=0.28)
    arguments = parser.parse_args()

    lane, _ = count_cells(arguments.lane)
    top, blocks = count_cells(arguments.top)
    lanes = blocks["zdec_lane"]
    if lanes == 0:
        print(f"VT FAIL: {arguments.top} holds no zdec_lane")
        return 1
    design = Counter()
    for flavour in FLAVOURS:
        design[flavour] = lanes * lane[flavour] + top[flavour]

    print(f"{'level':<14}" + "  ".join(f"{flavour + 'VT':>8}" for flavour in FLAVOURS) + f"  {'cells':>8}  {'share':>7}")
    results = [
        row("zdec_lane", lane, arguments.limit),
        row("zdec", top, arguments.limit),
        row(f"design ({lanes}+1)", design, arguments.limit),
    ]
    if all(results):
        print(f"VT PASS: SLVT at most {100 * arguments.limit:.0f}% of the cells at every level")
        return 0
    print(f"VT FAIL: SLVT above {100 * arguments.limit:.0f}% of the cells")
    return 1


if __name__ == "__main__":
    sys.exit(main())
