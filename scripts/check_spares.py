#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

# ODB orientations as DEF writes them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NAME = re.compile(r"^spare_(.+)_([a-z]+?)(\d*)$")
SPARE = re.compile(r"^\s*- spare_")


def read_settings(level, grade):
    script = "source flow/%s/settings.tcl\n" % level
    if grade:
        script += "source flow/%s/settings_%s.tcl\n" % (level, grade)
    script += (
        "source flow/common/spares.tcl\n"
        "foreach {role master count level} $spare_mix { puts \"mix $role $master $count\" }\n"
        "foreach {role master pin} $spare_ties { puts \"mix $role $master 1\" }\n"
        "foreach box $spare_keepouts { puts \"keepout $box\" }\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    wanted = {}
    keepouts = []
    for line in text.splitlines():
        words = line.split()
        if words[0] == "mix":
            role, master, count = words[1], words[2], int(words[3])
            if role.startswith("tie"):
                wanted[role] = master
            else:
                for number in range(count):
                    wanted["%s%d" % (role, number)] = master
        elif words[0] == "keepout":
            keepouts.append(tuple(float(value) for value in words[1:5]))
    return wanted, keepouts


def read_record(path):
    record = {"cells": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("stage", "units"):
            record[words[0]] = words[1]
        elif words[0] == "cell":
            name, master, x, y, orientation = words[1:6]
            record["cells"][name] = (master, int(x), int(y), ORIENTATIONS.get(orientation, orientation))
    return record


def read_spares(path, renamed=None):
    """Spare components by name; a spare that a metal-only revision renamed counts under its spare name."""
    renamed = renamed or {}
    spares = {}
    units = None
    inside = False
    for line in open(path):
        words = line.split()
        if inside and len(words) > 1 and words[0] == "-" and words[1] in renamed:
            line = line.replace(words[1], renamed[words[1]], 1)
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and SPARE.match(line):
            match = COMPONENT.match(line)
            if match:
                name, master, status, x, y, orientation = match.groups()
                spares[name] = (master, int(x), int(y), orientation, status)
            else:
                name = line.split()[1]
                spares[name] = (line.split()[2], None, None, None, "UNPLACED")
    return spares, units


def main():
    parser = argparse.ArgumentParser(description="Check a stage's spare cells against the record of detailed placement.")
    parser.add_argument("level", choices=["zdec_lane", "zdec"])
    parser.add_argument("def_file")
    parser.add_argument("--record", required=True, help="spares.txt written by the level's placement")
    parser.add_argument("--grade", default="")
    parser.add_argument("--unplaced", action="store_true", help="the DEF is from before legalization: places are not held")
    parser.add_argument("--renamed", help="spares_used.txt of a metal-only revision, whose used flops carry their register's name")
    args = parser.parse_args()

    renamed = {}
    if args.renamed:
        for line in open(args.renamed):
            words = line.split()
            if words and "=" in words[0]:
                spare, register = words[0].split("=", 1)
                renamed[register.replace("[", "\\[").replace("]", "\\]")] = spare
                renamed[register] = spare

    wanted, keepouts = read_settings(args.level, args.grade)
    record = read_record(args.record)
    spares, units = read_spares(args.def_file, renamed)
    hold_places = not args.unplaced and record.get("stage") == "detail_place"
    faults = []

    islands = {}
    for name, entry in spares.items():
        match = NAME.match(name)
        if not match:
            faults.append("%s is not named spare_ISLAND_ROLE" % name)
            continue
        island = match.group(1)
        role = match.group(2) + match.group(3)
        islands.setdefault(island, {})[role] = entry[0]
    for island, cells in sorted(islands.items()):
        if cells != wanted:
            missing = sorted(set(wanted) - set(cells))
            extra = sorted(set(cells) - set(wanted))
            other = sorted(role for role in set(cells) & set(wanted) if cells[role] != wanted[role])
            faults.append("island %s differs from the mix: missing %s, extra %s, other masters %s"
                          % (island, missing or "none", extra or "none", other or "none"))

    for name, (master, x, y, orientation) in sorted(record["cells"].items()):
        if name not in spares:
            faults.append("%s is missing" % name)
            continue
        found_master, found_x, found_y, found_orientation, status = spares[name]
        if found_master != master:
            faults.append("%s is %s, recorded %s" % (name, found_master, master))
        if hold_places:
            if (found_x, found_y, found_orientation) != (x, y, orientation):
                faults.append("%s is at (%s, %s) %s, recorded (%d, %d) %s"
                              % (name, found_x, found_y, found_orientation, x, y, orientation))
            if status != "FIXED":
                faults.append("%s is %s, not FIXED" % (name, status))
    for name in sorted(set(spares) - set(record["cells"])):
        faults.append("%s is not in the record" % name)

    for name, (master, x, y, orientation, status) in sorted(spares.items()):
        if x is None:
            continue
        for x1, y1, x2, y2 in keepouts:
            if x1 * units <= x < x2 * units and y1 * units <= y < y2 * units:
                faults.append("%s lies in the keep-out (%g, %g, %g, %g)" % (name, x1, y1, x2, y2))

    kinds = {}
    for name, entry in spares.items():
        match = NAME.match(name)
        if match:
            kinds[match.group(2)] = kinds.get(match.group(2), 0) + 1
    print("%s: %d spares in %d islands (%s)%s" % (
        args.def_file, len(spares), len(islands), ", ".join("%s %d" % item for item in sorted(kinds.items())),
        "" if hold_places else ", places not held"))
    for fault in faults:
        print("    " + fault)
    if faults or not spares:
        print("FAIL spares: %d faults" % len(faults) if spares else "FAIL spares: none found")
        return 1
    print("PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
