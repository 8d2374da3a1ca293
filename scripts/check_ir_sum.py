#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")

# the items print five decimals, so the figure may differ from the worst rail by rounding
ROUNDING_PCT = 1e-4


class ReportError(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ReportError(f"{where} is not a drop in percent: {value!r}")
    return float(value)


# worst static drop of a level, overall and per rail
def read_drops(path, level):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise ReportError(f"{path}: not a sign-off report")
    if report.get("top") != level:
        raise ReportError(f"{path}: report of {report.get('top')!r}, expected {level}")

    figures = report.get("figures")
    if not isinstance(figures, dict) or "ir_drop_pct" not in figures:
        raise ReportError(f"{path}: no figure ir_drop_pct")
    worst = number(figures["ir_drop_pct"], f"{path}: figure ir_drop_pct")

    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise ReportError(f"{path}: no items in check ir")
    rails = {}
    for item in check["items"]:
        match = DROP_ITEM.match(str(item.get("name", ""))) if isinstance(item, dict) else None
        if not match:
            continue
        drop = DROP_TEXT.match(str(item.get("text", "")))
        if not drop:
            raise ReportError(f"{path}: item {item['name']} gives no drop in percent: {item.get('text')!r}")
        rails[match.group(1)] = number(float(drop.group(1)), f"{path}: item {item['name']}")
    if not rails:
        raise ReportError(f"{path}: check ir has no drop/<rail> items")

    if abs(max(rails.values()) - worst) > ROUNDING_PCT:
        raise ReportError(f"{path}: figure ir_drop_pct {worst:.5f} is not the worst rail "
                          f"({max(rails.values()):.5f})")
    return rails


# worst drop a rail over the cells of a level, from the sign-off run's voltage tables, leaving out the
# instances that match a pattern (hardened blocks, whose current that run puts into one node)
def read_cell_drops(folder, rails, supply, exclude):
    drops = {}
    for rail in rails:
        path = f"{folder}/{rail}.voltage.csv"
        try:
            with open(path) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise ReportError(str(error))
        if not lines or lines[0].split(",")[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location",
                                                    "Voltage"]:
            raise ReportError(f"{path}: not a voltage table")
        voltages = []
        for number_, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            try:
                voltage = float(fields[5])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number_}: cannot read {line!r}")
            if not re.search(exclude, fields[0]):
                voltages.append(voltage)
        if not voltages:
            raise ReportError(f"{path}: no cell outside {exclude!r}")
        ground = sorted(voltages)[len(voltages) // 2] < supply / 2
        worst = max(voltages) if ground else supply - min(voltages)
        drops[rail] = 100.0 * worst / supply
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/zdec_lane/report.json",
                        help="sign-off report of zdec_lane")
    parser.add_argument("--top", default="build/signoff/zdec/report.json", help="sign-off report of zdec")
    parser.add_argument("--limit", type=float, default=2.0, help="summed drop a rail, percent")
    parser.add_argument("--top-cells", metavar="FOLDER",
                        help="take the top's drop at its own cells from the voltage tables in FOLDER")
    parser.add_argument("--exclude", default=r"u_lane$", help="instances left out with --top-cells")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, volts")
    arguments = parser.parse_args()

    try:
        lane = read_drops(arguments.lane, "zdec_lane")
        top = read_drops(arguments.top, "zdec")
        if arguments.top_cells:
            top = read_cell_drops(arguments.top_cells, sorted(top), arguments.supply, arguments.exclude)
            print(f"top: worst drop at its own cells, from {arguments.top_cells}, without {arguments.exclude!r}")
    except ReportError as error:
        print(f"IR FAIL: {error}")
        return 1

    rails = sorted(set(lane) | set(top))
    missing = [f"{rail} in the {level}" for rail in rails
               for level, drops in (("lane", lane), ("top", top)) if rail not in drops]
    if missing:
        print(f"IR FAIL: no drop for {', '.join(missing)}")
        return 1

    print(f"{'rail':<8}{'lane':>9}{'top':>9}{'sum':>9}  {'limit':>6}")
    passed = True
    for rail in rails:
        total = lane[rail] + top[rail]
        verdict = "ok" if total <= arguments.limit else "FAIL"
        passed = passed and total <= arguments.limit
        print(f"{rail:<8}{lane[rail]:8.4f}%{top[rail]:8.4f}%{total:8.4f}%  {arguments.limit:5.2f}%  {verdict}")
    if passed:
        print(f"IR PASS: lane and top drops add to at most {arguments.limit:.2f}% on every rail")
        return 0
    print(f"IR FAIL: summed drop above {arguments.limit:.2f}% on a rail")
    return 1


if __name__ == "__main__":
    sys.exit(main())
