#!/usr/bin/env python3
"""Sort the failing setup endpoints of a sign-off timing run into path classes."""

import argparse
import re
import sys

# first match wins: name, start pattern, end pattern
CLASSES = {
    "zdec_lane": [
        ("tile bank read into the lift", r"^u_tiles\.g_bank\[\d+\]\.u_ram", r"^u_lift\."),
        ("tile bank read into restore", r"^u_tiles\.g_bank\[\d+\]\.u_ram", r"^u_restore\."),
        ("lift into the tile write data", r"^u_(lift|tiles)\.", r"^u_tiles\.tile_write_data"),
        ("group-test step loop", r"^u_front\.(u_group_test|decode_minexp)", r"^u_front\.u_group_test"),
        ("staging read buffer into group test", r"^u_front\.u_staging", r"^u_front\.u_group_test"),
        ("group test into plane build", r"^u_front\.u_group_test", r"^u_front\.u_plane_build"),
        ("plane build", r"^u_front\.u_plane_build", r"^u_front\.u_plane_build"),
        ("deposit array broadcast and read", r"^u_front\.", r"^u_front\.u_deposit"),
        ("deposit array into the tile banks", r"^u_front\.u_deposit", r"^u_tiles\."),
        ("lane link ports", r"^(in_|out_|rst_n|scan_)", r""),
        ("lane link ports", r"", r"^(in_|out_|scan_)"),
    ],
    "zdec": [
        ("lane link ports", r"^u_lane|^g_lane", r""),
        ("lane link ports", r"", r"^u_lane|^g_lane"),
        ("output merge", r"", r"^u_collect\.u_output_merge|^u_collect\.u_output_slice"),
        ("output assembly", r"", r"^u_collect\."),
        ("input stream and cutter", r"", r"^u_(input_slice|chunk_parser|block_cutter|offset_table)"),
        ("dispatch and link credits", r"", r"^u_dispatch\."),
        ("control and counters", r"", r"^u_control\.|^u_counters\."),
        ("stream ports", r"^(s_axis|m_axis)", r""),
        ("stream ports", r"", r"^(s_axis|m_axis)"),
    ],
}


def endpoints(path, mode):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
            continue
        if len(fields) < 7:
            raise ValueError("unparsed slack line: " + line.strip())
        rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path} holds no setup slack of mode {mode}")
    return rows


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLASSES))
    parser.add_argument("facts", help="sta.tsv of one mode and corner of a sign-off timing run")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    classes = {}
    for slack, end, start in endpoints(arguments.facts, arguments.mode):
        if slack >= 0:
            continue
        name = classify(arguments.level, start, end)
        count, worst, path = classes.get(name, (0, 0.0, ""))
        if slack < worst:
            worst, path = slack, f"{start} to {end}"
        classes[name] = (count + 1, worst, path)

    print(f"{'class':<36} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, (count, worst, path) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:<36} {count:>9} {worst * 1000:>9.1f}  {path}")
    print(f"{'all':<36} {sum(c for c, _, _ in classes.values()):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
