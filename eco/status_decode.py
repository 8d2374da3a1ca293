#!/usr/bin/env python3
"""Name the gate of a routed top whose output is the read decode of STATUS (paddr == 0x00C).

Synthesis names the gate anew for every base, so the metal-only revision's stage takes it from here.
Every gate's cone is evaluated over all 4,096 addresses, with its other inputs drawn at random, and a
gate qualifies only if its output is 1 exactly at 0x00C on every draw.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys

STATUS_ADDRESS = 0x00C
ADDRESS_BITS = 12
DRAWS = 4
LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# output pin functions of every combinational cell, in Liberty's syntax
def read_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*"))):
        cell = None
        pin = None
        for line in open_text(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if found and cell and pin:
                functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def tokens(text):
    return re.findall(r"\w+|[!()*+^&|']", text)


# recursive descent over !, *, ^ and +, on integers used as bit vectors
def evaluate(text, values, mask):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return mask ^ primary()
        if token == "(":
            value = expression()
            take()
            return value
        if token in ("0", "1"):
            return mask if token == "1" else 0
        return values[token]

    def product():
        value = primary()
        while peek() in ("*", "&"):
            take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return expression()


def read_netlist(path, functions):
    text = open(path).read()
    module = re.search(r"\bmodule\s+zdec\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"status_decode: no module zdec in {path}")
    gates = {}
    drivers = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.S | re.M):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins))
        connections = {pin: net.strip() for pin, net in connections.items()}
        if cell not in functions:
            continue
        outputs = [pin for pin in functions[cell] if pin in connections]
        if len(outputs) != 1:
            continue
        output = outputs[0]
        inputs = {pin: net for pin, net in connections.items() if pin != output}
        # a register's function names its own state, so its output stays a free input
        if not all(token in inputs or token in "01!()*+^&|'" for token in tokens(functions[cell][output])):
            continue
        gates[name] = (cell, output, inputs, connections[output])
        drivers[connections[output]] = name
    return gates, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=LIBERTY)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    gates, drivers = read_netlist(arguments.netlist, functions)
    count = 1 << ADDRESS_BITS
    mask = (1 << (count * DRAWS)) - 1

    # address bits as patterns over every address, repeated for each draw
    patterns = {}
    for bit in range(ADDRESS_BITS):
        one = sum(1 << address for address in range(count) if address >> bit & 1)
        patterns[f"paddr[{bit}]"] = sum(one << (draw * count) for draw in range(DRAWS))
    wanted = sum(1 << (draw * count + STATUS_ADDRESS) for draw in range(DRAWS))

    generator = random.Random(1)
    values = dict(patterns)

    def value_of(net, stack):
        if net in values:
            return values[net]
        gate = drivers.get(net)
        if gate is None or net in stack:
            values[net] = sum(generator.getrandbits(1) * (((1 << count) - 1) << (draw * count))
                              for draw in range(DRAWS))
            return values[net]
        stack.add(net)
        cell, output, inputs, _ = gates[gate]
        pins = {pin: value_of(inputs[pin], stack) for pin in inputs}
        stack.discard(net)
        values[net] = evaluate(functions[cell][output], pins, mask)
        return values[net]

    # gates reached from the address bits that take part in the decode
    reached = set()
    frontier = set(patterns)
    loads = {}
    for name, (cell, output, inputs, out_net) in gates.items():
        for net in inputs.values():
            loads.setdefault(net, []).append(name)
    for _ in range(8):
        next_frontier = set()
        for net in frontier:
            for name in loads.get(net, []):
                if name not in reached:
                    reached.add(name)
                    next_frontier.add(gates[name][3])
        frontier = next_frontier

    sys.setrecursionlimit(100000)
    found = sorted(name for name in reached if value_of(gates[name][3], set()) == wanted)
    if len(found) == 0:
        print("status_decode: no gate decodes STATUS", file=sys.stderr)
        return 1
    if len(found) > 1:
        print(f"status_decode: {len(found)} gates decode STATUS: {' '.join(found)}", file=sys.stderr)
        return 1
    print(found[0].lstrip("\\"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
