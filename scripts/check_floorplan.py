#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]

# DEF orientation codes and how each turns a side of a master
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TURNS = {
    "R0": {},
    "MY": {"W": "E", "E": "W"},
    "MX": {"N": "S", "S": "N"},
    "R180": {"W": "E", "E": "W", "N": "S", "S": "N"},
}

CHECKS = ["utilization", "keep-outs", "pin-edges", "pin-order", "macros", "scan", "hub", "layers"]

PIN_TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def tcl_split(text):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(text[i:j])
            i = j
    return words


def read_settings(level, grade=""):
    overlay = "source flow/%s/settings_%s.tcl\n" % (level, grade) if grade else ""
    script = (
        "source flow/%s/settings.tcl\n" % level + overlay +
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc}} continue\n"
        "  set value [set ::$name]\n"
        "  puts \"$name [string length $value]\"\n"
        "  puts $value\n"
        "}\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    position = 0
    while position < len(text):
        end = text.index("\n", position)
        name, length = text[position:end].split()
        settings[name] = text[end + 1:end + 1 + int(length)]
        position = end + 2 + int(length)
    return settings


def read_lef(path, masters):
    master = None
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None and not master["pins"]:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append([float(value) for value in words[1:5]])
        elif words[0] == "END" and len(words) > 1 and words[1] in master["pins"]:
            pin = None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text).group(1)
    die = [tuple(int(v) for v in p) for p in re.findall(r"\( (-?\d+) (-?\d+) \)", points)]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = die

    def section(name):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
        for layer, x1, y1, x2, y2 in shapes:
            design["layers"].add(layer)
            if place:
                px, py = int(place.group(1)), int(place.group(2))
                turn = PIN_TURNS[place.group(3)]
                corners = [turn(int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [px + x for x, _ in corners]
                ys = [py + y for _, y in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        design["pins"][unescape(match.group(1))] = pin
    design["special"] = []
    wires = r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    for layer, width, x1, y1, x2, y2 in re.findall(wires, section("SPECIALNETS")):
        half = int(width) // 2
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        design["special"].append((layer, box))
    for name in ("SPECIALNETS", "NETS"):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)\b", section(name)):
            design["layers"].add(layer)
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in connections]
    return design


def read_pin_order(path):
    columns = ("port", "direction", "edge", "at", "layer", "order", "position", "width", "depth")
    lines = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != len(columns) or words[2] not in ("west", "east", "south", "north"):
            raise SystemExit("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        entry = dict(zip(columns, words))
        for name in ("at", "position", "width", "depth"):
            entry[name] = float(entry[name])
        entry["order"] = int(entry["order"])
        if entry["port"] in lines:
            raise SystemExit("%s:%d: a second line for %s" % (path, number, entry["port"]))
        lines[entry["port"]] = entry
    return lines


def longest_rising(values):
    tails = []
    links = []
    for index, value in enumerate(values):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if values[tails[middle]] < value:
                low = middle + 1
            else:
                high = middle
        links.append(tails[low - 1] if low else None)
        if low == len(tails):
            tails.append(index)
        else:
            tails[low] = index
    kept = []
    index = tails[-1] if tails else None
    while index is not None:
        kept.append(index)
        index = links[index]
    return kept


class Checker:
    def __init__(self, level, design, masters, settings):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.units = design["units"]
        self.results = []
        self.pin_net = {}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    self.pin_net[pin] = net

    def number(self, name):
        return float(self.settings[name])

    def report(self, name, faults, note=""):
        self.results.append((name, faults))
        state = "FAIL" if faults else "PASS"
        print("%s %s%s" % (state, name, (": " + note) if note else ""))
        for fault in faults[:10]:
            print("    " + fault)
        if len(faults) > 10:
            print("    ... %d more" % (len(faults) - 10))

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / self.units
        y = component["y"] / self.units
        return (x, y, x + width, y + height)

    def is_block(self, name):
        master = self.design["components"][name]["master"]
        return master.startswith("sram2p_") or master == "zdec_lane"

    def die_box(self):
        xs = [x / self.units for x, _ in self.design["die"]]
        ys = [y / self.units for _, y in self.design["die"]]
        return (min(xs), min(ys), max(xs), max(ys))

    def die_area(self):
        points = [(x / self.units, y / self.units) for x, y in self.design["die"]]
        area = 0.0
        for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
            area += x1 * y2 - x2 * y1
        return abs(area) / 2.0

    def core_area(self):
        if self.level == "zdec_lane":
            margin = self.number("core_margin")
            x1, y1, x2, y2 = self.die_box()
            return (x2 - x1 - 2 * margin) * (y2 - y1 - 2 * margin)
        return self.die_area()

    def check_utilization(self):
        used = 0.0
        for name, component in self.design["components"].items():
            # fill and decap are left out, as in sign-off's figure
            if self.masters[component["master"]].get("class") == "CORE SPACER":
                continue
            x1, y1, x2, y2 = self.box(name)
            used += (x2 - x1) * (y2 - y1)
        percent = 100.0 * used / self.core_area()
        faults = []
        note = "%.2f%% of the core" % percent
        if "target_utilization" in self.settings:
            target = 100.0 * self.number("target_utilization")
            tolerance = self.number("utilization_tolerance")
            note += ", target %.0f%% within %.1f points" % (target, tolerance)
            if abs(percent - target) > tolerance:
                faults.append("utilization %.1f%% is off its target of %.0f%%" % (percent, target))
        self.report("utilization", faults, note)

    def check_keepouts(self):
        halo = self.number("halo" if self.level == "zdec_lane" else "lane_halo")
        zones = []
        for name in self.design["components"]:
            if self.is_block(name):
                x1, y1, x2, y2 = self.box(name)
                zones.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
        if "notch" in self.settings:
            zones.append(("the notch", tuple(float(v) for v in tcl_split(self.settings["notch"]))))
        epsilon = 1e-3
        faults = []
        for name in self.design["components"]:
            cell = self.box(name)
            for owner, zone in zones:
                if owner == name or (self.is_block(name) and owner != "the notch"):
                    continue
                if (cell[0] < zone[2] - epsilon and zone[0] < cell[2] - epsilon
                        and cell[1] < zone[3] - epsilon and zone[1] < cell[3] - epsilon):
                    faults.append("%s lies in the keep-out of %s" % (name, owner))
        if "notch" in self.settings:
            nx1, ny1, nx2, ny2 = (float(v) for v in tcl_split(self.settings["notch"]))
            for pin, data in self.design["pins"].items():
                for _, x1, y1, x2, y2 in data["shapes"]:
                    if (x1 / self.units <= nx2 and nx1 <= x2 / self.units
                            and y1 / self.units <= ny2 and ny1 <= y2 / self.units):
                        faults.append("pin %s lies in the notch" % pin)
        if "notch" in self.settings:
            nx1, ny1, nx2, ny2 = (float(v) * self.units for v in tcl_split(self.settings["notch"]))
            for layer, (x1, y1, x2, y2) in self.design["special"]:
                if x1 < nx2 and nx1 < x2 and y1 < ny2 and ny1 < y2:
                    faults.append("supply wire on %s at (%.2f, %.2f) um lies in the notch"
                                  % (layer, x1 / self.units, y1 / self.units))
        self.report("keep-outs", faults, "%d blocks with a halo of %.1f um" % (len(zones), halo))

    def pin_edge(self, shapes):
        x1, y1, x2, y2 = self.die_box()
        px = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2 / self.units
        py = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2 / self.units
        distances = {"left": abs(px - x1), "right": abs(x2 - px), "bottom": abs(py - y1), "top": abs(y2 - py)}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            edge = "inside"
        return edge, (px, py)

    def planned_pins(self):
        x1, y1, x2, y2 = self.die_box()
        plan = []
        if self.level == "zdec_lane":
            groups = tcl_split(self.settings["pin_groups"])
            for index in range(0, len(groups), 3):
                first, last = (float(v) for v in tcl_split(groups[index + 1]))
                span = (x1 + first * (x2 - x1), x1 + last * (x2 - x1))
                plan.append((groups[index], tcl_split(groups[index + 2]), "top", span))
            return plan
        lower, upper = self.spine()
        plan.append(("west", tcl_split(self.settings["west_pins"]), "left", (lower, upper)))
        merge = tuple(float(v) for v in tcl_split(self.settings["merge_column"]))
        plan.append(("south", tcl_split(self.settings["south_pins"]), "bottom", merge))
        return plan

    def spine(self):
        notch_x = float(tcl_split(self.settings["notch"])[0])
        lower, upper = 0.0, self.die_box()[3]
        for name in self.lanes():
            x1, y1, x2, y2 = self.box(name)
            orientation = ORIENTATIONS.get(self.design["components"][name]["orient"])
            if x1 < notch_x and orientation == "R0":
                lower = max(lower, y2)
            if x1 < notch_x and orientation == "MX":
                upper = min(upper, y1)
        return lower, upper

    def check_pins(self):
        plan = self.planned_pins()
        faults = []
        count = 0
        for pin, data in sorted(self.design["pins"].items()):
            if data["use"] in ("POWER", "GROUND") or not data["shapes"]:
                continue
            count += 1
            group = next((g for g in plan if any(fnmatch.fnmatchcase(pin, p) for p in g[1])), None)
            if group is None:
                faults.append("pin %s has no planned edge" % pin)
                continue
            edge, (x, y) = self.pin_edge(data["shapes"])
            along = y if edge in ("left", "right") else x
            if edge != group[2]:
                faults.append("pin %s is on the %s edge, planned on the %s" % (pin, edge, group[2]))
            elif not group[3][0] - 0.5 <= along <= group[3][1] + 0.5:
                faults.append("pin %s at %.2f um is outside its %s span %.2f to %.2f um"
                              % (pin, along, group[0], group[3][0], group[3][1]))
        self.report("pin edges", faults, "%d signal pins" % count)

    def on_outline(self, side, box):
        x1, y1, x2, y2 = box
        segment = {"west": (x1, y1, x1, y2), "east": (x2, y1, x2, y2),
                   "south": (x1, y1, x2, y1), "north": (x1, y2, x2, y2)}[side]
        points = self.design["die"]
        found = False
        for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
            if ax == bx == segment[0] == segment[2] and min(ay, by) <= segment[1] and segment[3] <= max(ay, by):
                found = True
            if ay == by == segment[1] == segment[3] and min(ax, bx) <= segment[0] and segment[2] <= max(ax, bx):
                found = True
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        inside = False
        for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
            if (ay > y) != (by > y) and x < ax + (bx - ax) * (y - ay) / (by - ay):
                inside = not inside
        return found and inside

    # every signal pin on the edge, layer, place and order of its line, to the database unit
    def check_pin_order(self, path):
        planned = read_pin_order(path)
        pins = {name: data for name, data in self.design["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        faults = ["pin %s has no line" % name for name in sorted(set(pins) - set(planned))]
        faults += ["port %s has no pin" % name for name in sorted(set(planned) - set(pins))]
        units = self.units
        along = {}
        for name, line in sorted(planned.items()):
            data = pins.get(name)
            if data is None:
                continue
            if len(data["shapes"]) != 1:
                faults.append("pin %s has %d shapes, planned one" % (name, len(data["shapes"])))
                continue
            layer, x1, y1, x2, y2 = data["shapes"][0]
            side = line["edge"]
            vertical = side in ("west", "east")
            outer = {"west": x1, "east": x2, "south": y1, "north": y2}[side]
            reach = (x2 - x1) if vertical else (y2 - y1)
            across = (y2 - y1) if vertical else (x2 - x1)
            twice_centre = (y1 + y2) if vertical else (x1 + x2)
            if layer != line["layer"]:
                faults.append("pin %s is on %s, planned %s" % (name, layer, line["layer"]))
            if outer != round(line["at"] * units) or not self.on_outline(side, (x1, y1, x2, y2)):
                faults.append("pin %s is off the %s edge at %.3f um" % (name, side, line["at"]))
                continue
            if twice_centre != 2 * round(line["position"] * units):
                faults.append("pin %s is at %.4f um along its edge, planned %.3f"
                              % (name, twice_centre / 2 / units, line["position"]))
            if (across, reach) != (round(line["width"] * units), round(line["depth"] * units)):
                faults.append("pin %s is %.3f by %.3f um, planned %.3f by %.3f"
                              % (name, across / units, reach / units, line["width"], line["depth"]))
            for strap_layer, (sx1, sy1, sx2, sy2) in self.design["special"]:
                if strap_layer == layer and sx1 <= x2 and x1 <= sx2 and sy1 <= y2 and y1 <= sy2:
                    faults.append("pin %s touches a supply wire on %s" % (name, layer))
                    break
            along.setdefault((side, line["at"]), []).append((twice_centre, name))
        edges = {}
        for line in planned.values():
            edges.setdefault((line["edge"], line["at"]), []).append(line)
        for (side, at), lines in sorted(edges.items()):
            lines.sort(key=lambda line: line["order"])
            if [line["order"] for line in lines] != list(range(1, len(lines) + 1)):
                faults.append("%s numbers the %s edge at %.3f um other than 1 to %d" % (path, side, at, len(lines)))
            if any(a["position"] >= b["position"] for a, b in zip(lines, lines[1:])):
                faults.append("%s has positions out of order on the %s edge at %.3f um" % (path, side, at))
        for (side, at), entries in sorted(along.items()):
            actual = [name for _, name in sorted(entries)]
            wanted = sorted(actual, key=lambda name: planned[name]["order"])
            # a pin is out of place if its number differs and it is outside the longest run in planned order
            ranks = [planned[name]["order"] for name in actual]
            kept = set(longest_rising(ranks))
            for index, name in enumerate(actual):
                if index not in kept and wanted[index] != name:
                    faults.append("pin %s is number %d along the %s edge at %.3f um, planned %d"
                                  % (name, index + 1, side, at, planned[name]["order"]))
        self.report("pin order", faults, "%d pins against %s" % (len(pins), path))

    def pin_side(self, master):
        width, height = self.masters[master]["size"]
        xs, ys = [], []
        for pin in self.masters[master]["pins"].values():
            if pin["use"] == "SIGNAL":
                for x1, y1, x2, y2 in pin["rects"]:
                    xs.append((x1 + x2) / 2 / width)
                    ys.append((y1 + y2) / 2 / height)
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        distances = {"W": x, "E": 1 - x, "S": y, "N": 1 - y}
        return min(distances, key=distances.get)

    def planned_facing(self, pins, side):
        if pins in "WE" and side in "NS":
            return "E" if pins == "W" else "W"
        if pins in "NS" and side in "WE":
            return "N" if pins == "S" else "S"
        return side

    def instances(self, master):
        names = [n for n, c in self.design["components"].items() if c["master"] == master]
        key = lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]
        return sorted(names, key=key)

    def lanes(self):
        return self.instances("zdec_lane")

    def check_macros(self):
        faults = []
        if self.level == "zdec_lane":
            margin = self.number("core_margin")
            dx1, dy1, dx2, dy2 = self.die_box()
            core = (dx1 + margin, dy1 + margin, dx2 - margin, dy2 - margin)
            row = self.number("row_height")
            staging = self.instances(self.settings["staging_master"])
            banks = self.instances(self.settings["bank_master"])
            if len(staging) != 1 or len(banks) != 4:
                faults.append("expected 1 staging SRAM and 4 tile banks, found %d and %d" % (len(staging), len(banks)))
            bank_faces = tcl_split(self.settings["bank_facing"])
            plan = [(name, self.settings["staging_facing"]) for name in staging]
            if banks and self.pin_side(self.design["components"][banks[0]]["master"]) not in "WE":
                bank_faces = ["N"] * 4
            plan += list(zip(banks, bank_faces))
            for name, side in plan:
                component = self.design["components"][name]
                pins = self.pin_side(component["master"])
                orientation = ORIENTATIONS.get(component["orient"], component["orient"])
                facing = TURNS.get(orientation, {}).get(pins, pins)
                wanted = self.planned_facing(pins, side)
                if facing != wanted:
                    faults.append("%s is %s with its pins facing %s, planned %s" % (name, orientation, facing, wanted))
            for name in staging:
                x1, y1, x2, y2 = self.box(name)
                if abs(x1 - core[0]) > 0.01 or core[3] - y2 > row:
                    faults.append("%s is not in the northwest corner of the core" % name)
            for name in banks:
                if abs(self.box(name)[1] - core[1]) > 0.01:
                    faults.append("%s is not flush with the south edge of the core" % name)
            note = "%d SRAMs" % (len(staging) + len(banks))
        else:
            lanes = self.lanes()
            rows = tcl_split(self.settings["lane_rows"])
            channel = self.number("max_channel")
            widest = 0.0
            top = self.die_box()[3]
            row_height = self.number("row_height")
            for index in range(0, len(rows), 7):
                name, first, count, x_from, x_to, y, orientation = rows[index:index + 7]
                members = lanes[int(first):int(first) + int(count)]
                if len(members) != int(count):
                    faults.append("row %s expects %s lanes, found %d" % (name, count, len(members)))
                boxes = []
                for lane in members:
                    actual = ORIENTATIONS.get(self.design["components"][lane]["orient"])
                    box = self.box(lane)
                    boxes.append(box)
                    if actual != orientation:
                        faults.append("%s is %s, planned %s" % (lane, actual, orientation))
                    if box[0] < float(x_from) - 0.01 or box[2] > float(x_to) + 0.01:
                        faults.append("%s leaves its row %s" % (lane, name))
                    wanted_y = top - (box[3] - box[1]) if y == "top" else float(y)
                    if abs(box[1] - wanted_y) > row_height:
                        faults.append("%s is at y %.2f um, planned %.2f" % (lane, box[1], wanted_y))
                for left, right in zip(boxes, boxes[1:]):
                    widest = max(widest, right[0] - left[2])
                    if right[0] - left[2] > channel + 0.01:
                        faults.append("channel of %.2f um in row %s is over %.0f um" % (right[0] - left[2], name, channel))
            note = "%d lanes, channels at most %.2f um" % (len(lanes), widest)
        self.report("macros", faults, note)

    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("use") != "POWER":
                    return owner, pin
            else:
                master = self.masters.get(self.design["components"][owner]["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    return owner, pin
        return None

    def clock_root(self, name):
        net = self.net_of.get((name, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.masters[self.design["components"][owner]["master"]]
            inputs = [p for p in ("CLK", "A") if p in master["pins"]]
            if not inputs:
                return None
            net = self.net_of.get((owner, inputs[0]))
        return None

    def is_repeater(self, name):
        master = self.design["components"][name]["master"]
        return master.startswith(("BUF", "INV", "CKINV", "HB"))

    # scan inputs reached from a net through the buffers and inverters that repair put in
    def scan_loads(self, net):
        loads = []
        nets = [net]
        while nets:
            for owner, pin in self.design["nets"].get(nets.pop(), []):
                if owner == "PIN":
                    continue
                if pin == "SI":
                    loads.append(owner)
                elif pin == "A" and self.is_repeater(owner):
                    following = self.net_of.get((owner, "Y"))
                    if following is not None:
                        nets.append(following)
        return loads

    def reaches_port(self, net, port):
        nets = [net]
        while nets:
            for owner, pin in self.design["nets"].get(nets.pop(), []):
                if (owner, pin) == ("PIN", port):
                    return True
                if owner != "PIN" and pin == "A" and self.is_repeater(owner):
                    following = self.net_of.get((owner, "Y"))
                    if following is not None:
                        nets.append(following)
        return False

    def port_reaches(self, port, lane, chain):
        nets = [self.pin_net.get(port)]
        while nets:
            net = nets.pop()
            for owner, pin in self.design["nets"].get(net, []):
                if (owner, pin) == (lane, "scan_in[%d]" % chain):
                    return True
                if owner != "PIN" and pin == "A" and self.is_repeater(owner):
                    following = self.net_of.get((owner, "Y"))
                    if following is not None:
                        nets.append(following)
        return False

    def follow_chain(self, number):
        net = self.pin_net.get("scan_in[%d]" % number)
        flops = []
        seen = set()
        while net is not None:
            loads = self.scan_loads(net)
            if not loads and self.reaches_port(net, "scan_out[%d]" % number):
                return flops, None
            if len(loads) != 1:
                return flops, "net %s feeds %d scan inputs" % (net, len(loads))
            flop = loads[0]
            if flop in seen:
                return flops, "loops at %s" % flop
            seen.add(flop)
            flops.append(flop)
            net = self.net_of.get((flop, "QN"))
        return flops, "ends before scan_out[%d]" % number

    def check_scan(self):
        faults = []
        pattern = re.compile(self.settings["sync_pattern"].replace(r"\M", r"\b"))
        chains = tcl_split(self.settings["scan_chains"])
        stitched = set()
        notes = []
        for index in range(0, len(chains), 2):
            domain = chains[index]
            for number in (int(n) for n in tcl_split(chains[index + 1])):
                flops, fault = self.follow_chain(number)
                stitched.update(flops)
                notes.append("%d:%d" % (number, len(flops)))
                if fault:
                    faults.append("chain %d %s" % (number, fault))
                if not flops:
                    faults.append("chain %d has no flops" % number)
                clocks = {self.clock_root(flop) for flop in flops}
                if clocks != {domain} and flops:
                    faults.append("chain %d mixes clocks %s, planned %s" % (number, sorted(map(str, clocks)), domain))
                for flop in flops:
                    if pattern.search(flop):
                        faults.append("chain %d holds synchronizer flop %s" % (number, flop))
        if self.level == "zdec_lane" and len(chains) // 2 and sum(len(tcl_split(chains[i + 1])) for i in range(0, len(chains), 2)) != 4:
            faults.append("the lane needs exactly four chains")
        # spare flops stay off the chains until a revision uses them
        for name, component in self.design["components"].items():
            if component["master"].startswith("SDF") and name not in stitched and not name.startswith("spare_"):
                faults.append("scan flop %s is on no chain" % name)
        if self.level == "zdec":
            for lane_index, lane in enumerate(self.lanes()):
                for chain in range(4):
                    for port in ("scan_in", "scan_out"):
                        net = self.net_of.get((lane, "%s[%d]" % (port, chain)))
                        wanted = "%s[%d]" % (port, 4 * lane_index + chain)
                        if net is None or not self.reaches_port(net, wanted) and not self.port_reaches(wanted, lane, chain):
                            faults.append("%s %s[%d] does not reach port %s" % (lane, port, chain, wanted))
            notes.append("4 through each of %d lanes" % len(self.lanes()))
        self.report("scan chains", faults, "chain:flops " + " ".join(notes))

    def check_hub(self):
        x1, y1, x2, y2 = (float(v) for v in tcl_split(self.settings["hub"]))
        patterns = tcl_split(self.settings["hub_patterns"])
        faults = []
        members = 0
        for name in self.design["components"]:
            master = self.design["components"][name]["master"]
            if not master.startswith(("SDF", "DFF")):
                continue
            if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in patterns):
                members += 1
                bx1, by1, bx2, by2 = self.box(name)
                if bx1 < x1 - 1e-3 or by1 < y1 - 1e-3 or bx2 > x2 + 1e-3 or by2 > y2 + 1e-3:
                    faults.append("%s lies outside the hub" % name)
        if not members:
            faults.append("no cell matches the hub patterns")
        self.report("hub", faults, "%d registers" % members)

    def check_layers(self):
        top = int(self.settings["top_layer"][1:])
        used = sorted(self.design["layers"], key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
        faults = [layer for layer in used if not layer[1:].isdigit() or int(layer[1:]) > top]
        faults = ["layer %s is above %s" % (layer, self.settings["top_layer"]) for layer in faults]
        self.report("routing layers", faults, "used " + " ".join(used))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan settings and scan targets.")
    parser.add_argument("level", choices=["zdec_lane", "zdec"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--build", default=os.environ.get("FLOW_BUILD", "build"))
    parser.add_argument("--macros", default=os.environ.get("FLOW_MACROS", "macros"))
    parser.add_argument("--grade", default="", help="speed grade whose settings overlay the level's")
    parser.add_argument("--pins", default="pins/zdec_base.pins", help="pin-order file of the top")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only this check; may be repeated")
    args = parser.parse_args()
    chosen = args.only or CHECKS
    def_file = args.def_file or os.path.join(args.build, args.level, "placed.def")

    masters = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(KIT_LEF, name), masters)
    if args.level == "zdec_lane":
        for name in ("sram2p_128x64", "sram2p_64x64"):
            read_lef(os.path.join(args.macros, name + ".lef"), masters)
    else:
        read_lef(os.path.join(args.build, "zdec_lane", "views", "zdec_lane.lef"), masters)

    print("checking %s in %s" % (args.level, def_file))
    checker = Checker(args.level, read_def(def_file), masters, read_settings(args.level, args.grade))
    if "utilization" in chosen:
        checker.check_utilization()
    if "keep-outs" in chosen:
        checker.check_keepouts()
    if "pin-edges" in chosen:
        checker.check_pins()
    if "pin-order" in chosen and args.level == "zdec":
        checker.check_pin_order(args.pins)
    if "macros" in chosen:
        checker.check_macros()
    if "scan" in chosen:
        checker.check_scan()
    if "hub" in chosen and args.level == "zdec":
        checker.check_hub()
    if "layers" in chosen:
        checker.check_layers()

    failed = sum(1 for _, faults in checker.results if faults)
    print("%d passed, %d failed" % (len(checker.results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
