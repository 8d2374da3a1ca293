#!/usr/bin/env python3
"""Compare the routed wires of the metal-only revision with its base, net by net."""

import argparse
import re
import sys

def net_routes(path):
    """Each net's routing, from its ROUTED statement on, as one normalized string."""
    routes = {}
    name = None
    body = []
    in_nets = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                body = [stripped]
            elif name is not None:
                body.append(stripped)
            if name is not None and stripped.endswith(";"):
                text = " ".join(body)
                start = text.find("+ ROUTED")
                routes[name] = " ".join(sorted(text[start:].split(" NEW "))) if start >= 0 else ""
                name = None
    if not routes:
        raise SystemExit("no NETS section in %s" % path)
    return routes


def layers(route):
    found = set()
    for word in route.replace("(", " ").replace(")", " ").split():
        if re.fullmatch(r"M\d+", word):
            found.add(word)
        elif word.startswith("VIA") or re.match(r"V\d", word) or "via" in word.lower():
            found.add("vias")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--changed", required=True, help="nets that the stage connected anew, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    base = net_routes(arguments.base)
    revision = net_routes(arguments.revision)
    with open(arguments.changed) as changed_file:
        changed = {line.split()[0] for line in changed_file if line.strip()}

    added = sorted(set(revision) - set(base))
    removed = sorted(set(base) - set(revision))
    rerouted = sorted(name for name in set(base) & set(revision) if base[name] != revision[name])
    unexpected = [name for name in rerouted + added + removed if name not in changed]
    unrouted = [name for name in changed if revision.get(name, "") == "" and name in revision]
    touched = set()
    for name in rerouted + added:
        touched |= layers(revision[name]) | layers(base.get(name, ""))

    with open(arguments.report, "w") as report:
        report.write("nets_base %d\n" % len(base))
        report.write("nets_revision %d\n" % len(revision))
        report.write("nets_added %d\n" % len(added))
        report.write("nets_removed %d\n" % len(removed))
        report.write("nets_rerouted %d\n" % len(rerouted))
        report.write("nets_changed_by_the_stage %d\n" % len(changed))
        report.write("nets_changed_outside_the_stage %d\n" % len(unexpected))
        report.write("layers_touched %s\n" % " ".join(sorted(touched)))
        for name in unexpected:
            report.write("outside %s\n" % name)
        for name in unrouted:
            report.write("unrouted %s\n" % name)
    print(open(arguments.report).read().split("outside")[0].strip())
    if unexpected or unrouted:
        print("FAIL: %d nets outside the change differ from the base, %d changed nets have no wire"
              % (len(unexpected), len(unrouted)))
        return 1
    print("PASS: only the changed nets differ from the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
