#!/usr/bin/env python3
"""Sort the setup endpoints of a sign-off timing run that miss, or lie under a margin, into path classes."""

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
        ("restore", r"^u_restore\.", r"^u_(restore|output)\."),
        ("deposit array broadcast and read", r"^u_front\.", r"^u_front\.u_deposit"),
        ("deposit array into the tile banks", r"^u_front\.u_deposit", r"^u_tiles\."),
        ("lane link ports", r"^(in_|out_|rst_n|scan_)", r""),
        ("lane link ports", r"", r"^(in_|out_|scan_)"),
    ],
    "zdec": [
        ("input stream into the input slice", r"^s_axis", r""),
        ("output stream ready into the output slice", r"^m_axis", r""),
        ("output slice to the output stream", r"", r"^m_axis"),
        ("512-bit input beat into the parser", r"^u_dispatch\.u_input_slice", r"^u_dispatch\.u_chunk_parser"),
        ("block cutter and offset table", r"^u_dispatch\.(u_block_cutter|u_offset_table|u_chunk_parser)",
         r"^u_dispatch\.(u_block_cutter|u_offset_table|u_chunk_parser)"),
        ("link credits", r"^u_dispatch\.u_link_credit|^u_dispatch\.", r"^u_dispatch\.u_link_credit|^u_dispatch\."),
        ("output merge into the output slice", r"^u_collect\.", r"^u_collect\.u_output_slice"),
        ("output assembly", r"^u_collect\.", r"^u_collect\."),
        ("lane link ports", r"^g_lane", r""),
        ("lane link ports", r"", r"^g_lane"),
        ("counters", r"^u_control\.u_counters", r"^u_control\.u_counters"),
    ],
}


def endpoints(path, mode):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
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
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with less slack than this, in ps")
    arguments = parser.parse_args()

    classes = {}
    for slack, end, start in endpoints(arguments.facts, arguments.mode):
        if slack * 1000 >= arguments.below:
            continue
        name = classify(arguments.level, start, end)
        count, worst, path = classes.get(name, (0, None, ""))
        if worst is None or slack < worst:
            worst, path = slack, f"{start} to {end}"
        classes[name] = (count + 1, worst, path)

    print(f"{'class':<42} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, (count, worst, path) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:<42} {count:>9} {worst * 1000:>9.1f}  {path}")
    print(f"{'all':<42} {sum(c for c, _, _ in classes.values()):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
