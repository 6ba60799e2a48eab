#!/usr/bin/env python3
# ============================================================================
# check_signal_layers.py : signal shapes of a routed DEF on allowed layers
# ============================================================================

import argparse
import fnmatch
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top-layer", default="Metal5")
parser.add_argument("--lef", action="append", default=[], help="LEF with the pad and bond pad macros")
parser.add_argument("--pad-masters", default="bondpad_*,sg13g2_IOPad*")
arguments = parser.parse_args()

if arguments.top_layer not in ROUTING_LAYERS:
    sys.exit(f"unknown layer {arguments.top_layer}")
allowed = ROUTING_LAYERS[: ROUTING_LAYERS.index(arguments.top_layer) + 1]
pad_patterns = arguments.pad_masters.split(",")

# ---------------------------------------------------------------- pad sizes
sizes = {}
for lef in arguments.lef:
    macro = None
    with open(lef) as library:
        for line in library:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
pad_sizes = {name: size for name, size in sizes.items()
             if any(fnmatch.fnmatch(name, pattern) for pattern in pad_patterns)}
if not pad_sizes:
    sys.exit("no pad or bond pad macro found in the LEF files")


def is_above(layer):
    return layer in ROUTING_LAYERS and layer not in allowed


def join_gap(boxes):
    """The space between an I/O cell and its bond pad, where they face."""
    if len(boxes) != 2:
        return None
    first, second = sorted(boxes)
    if first[2] <= second[0]:
        return (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
    low, high = sorted(boxes, key=lambda box: box[1])
    if low[3] <= high[1]:
        return (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
    return None


# ---------------------------------------------------------------- DEF sections
# Wiring of signal nets is read from NETS and from SPECIALNETS (signal nets
# there carry no wires today, but any would count). A routing statement names
# its layer after ROUTED, FIXED, COVER or NEW, and vias name their layers in
# their own names.
layer_word = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
via_word = re.compile(r"\b(Via\d\w*|TopVia\d\w*)\b")
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
port_layer = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
special_wire = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)"
                          r"(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+?)(?:\s+-?\d+)?\s*\)")
port_place = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

units = 1000
joins_above = 0
section = None
net = None
net_is_supply = False
nets = 0
statements = 0
pad_boxes = []
pad_box_of = {}
net_pads = []
pins = []
pin = None
faults = {}

with open(arguments.def_file) as definition:
    for line in definition:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            match = component_line.match(line)
            if match and match.group(2) in pad_sizes:
                name, master, x, y, orientation = match.groups()
                width, height = pad_sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                pad_boxes.append((x, y, x + width, y + height))
                pad_box_of[name] = (x, y, x + width, y + height)

        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "supply": False, "ports": []}
                pins.append(pin)
            if pin is None:
                continue
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                pin["supply"] = True
            match = port_layer.search(line)
            if match:
                pin["ports"].append([match.group(1)] + [int(value) for value in match.groups()[1:]] + [None])
            match = port_place.search(line)
            if match and pin["ports"]:
                pin["ports"][-1][5] = (int(match.group(1)), int(match.group(2)))

        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                net = words[1]
                nets += section == "NETS"
                net_is_supply = False
            if section == "SPECIALNETS" and "USE" in words \
                    and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                net_is_supply = True
            if section == "SPECIALNETS" and net in ("VDD", "VSS", "IOVDD", "IOVSS"):
                net_is_supply = True
            if words[0] == "-" and section == "SPECIALNETS":
                net_pads = [instance for instance, _ in connection.findall(line)]
            if net_is_supply:
                continue
            if section == "SPECIALNETS":
                # A signal net's special wiring above the top layer may only
                # join its I/O cell to its bond pad, inside the two cells.
                for layer, width, x0, y0, x1, y1 in special_wire.findall(line):
                    statements += 1
                    if not is_above(layer):
                        continue
                    half = int(width) / 2
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    xs = sorted((int(x0), int(x1)))
                    ys = sorted((int(y0), int(y1)))
                    if xs[0] == xs[1]:
                        xs = [xs[0] - half, xs[1] + half]
                    else:
                        ys = [ys[0] - half, ys[1] + half]
                    box = (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
                    joined = [pad_box_of[name] for name in net_pads if name in pad_box_of]
                    gap = join_gap(joined)
                    if gap and box[0] >= gap[0] - 0.001 and box[1] >= gap[1] - 0.001 \
                            and box[2] <= gap[2] + 0.001 and box[3] <= gap[3] + 0.001:
                        joins_above += 1
                        continue
                    faults.setdefault(net, set()).add(f"{layer} special wire outside its pads")
                continue
            for layer in layer_word.findall(line):
                statements += 1
                if is_above(layer):
                    faults.setdefault(net, set()).add(f"{layer} wire")
            for via in via_word.findall(line):
                if via.startswith("TopVia") and "TopMetal1" not in allowed:
                    faults.setdefault(net, set()).add(f"{via} via")

if nets == 0 or statements == 0:
    sys.exit(f"{arguments.def_file}: no routed signal nets read")
if not pad_boxes:
    sys.exit(f"{arguments.def_file}: no pad or bond pad placed")

# ---------------------------------------------------------------- signal pins
# A signal pin above the top layer must be a pin of a pad or bond pad, so its
# shape must lie inside one of them.
pins_above = 0
for pin in pins:
    if pin["supply"]:
        continue
    for layer, x0, y0, x1, y1, place in pin["ports"]:
        if not is_above(layer):
            continue
        pins_above += 1
        if place is None:
            faults.setdefault(pin["name"], set()).add(f"{layer} pin without placement")
            continue
        box = ((place[0] + x0) / units, (place[1] + y0) / units, (place[0] + x1) / units, (place[1] + y1) / units)
        inside = any(box[0] >= pad[0] - 0.001 and box[1] >= pad[1] - 0.001
                     and box[2] <= pad[2] + 0.001 and box[3] <= pad[3] + 0.001 for pad in pad_boxes)
        if not inside:
            faults.setdefault(pin["name"], set()).add(f"{layer} pin outside every pad")

print(f"{nets} signal nets, {statements} routing statements, layers allowed up to {arguments.top_layer}")
print(f"{joins_above} special wires above {arguments.top_layer} join an I/O cell to its bond pad")
print(f"{pins_above} signal pin shapes above {arguments.top_layer}, checked against {len(pad_boxes)} pads and bond pads")
for name in sorted(faults)[:20]:
    print(f"FAULT {name}: {', '.join(sorted(faults[name]))}")
if faults:
    sys.exit(f"{len(faults)} signal nets or pins above {arguments.top_layer} outside the pads")
print("Signal layer check passed")
