#!/usr/bin/env python3
# ============================================================================
# check_signal_layers.py : signal wiring of a routed DEF on allowed layers
# ============================================================================

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top-layer", default="Metal5")
arguments = parser.parse_args()

if arguments.top_layer not in ROUTING_LAYERS:
    sys.exit(f"unknown layer {arguments.top_layer}")
allowed = ROUTING_LAYERS[: ROUTING_LAYERS.index(arguments.top_layer) + 1]

# ---------------------------------------------------------------- routed signal nets
# Supply wiring lies in SPECIALNETS and is not read. Every routing statement
# of NETS names a layer after ROUTED, FIXED, COVER or NEW, and vias name their
# layers in their own names.
layer_word = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
via_word = re.compile(r"\b(Via\d\w*|TopVia\d\w*)\b")
in_nets = False
net = None
nets = 0
statements = 0
faults = {}
with open(arguments.def_file) as definition:
    for line in definition:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            net = line.split()[1]
            nets += 1
        for layer in layer_word.findall(line):
            statements += 1
            if layer not in allowed:
                faults.setdefault(net, set()).add(layer)
        for via in via_word.findall(line):
            if via.startswith("TopVia") and "TopMetal1" not in allowed:
                faults.setdefault(net, set()).add(via)

if nets == 0 or statements == 0:
    sys.exit(f"{arguments.def_file}: no routed signal nets read")

print(f"{nets} signal nets, {statements} routing statements, layers allowed up to {arguments.top_layer}")
for name in sorted(faults)[:20]:
    print(f"FAULT {name} on {', '.join(sorted(faults[name]))}")
if faults:
    sys.exit(f"{len(faults)} signal nets above {arguments.top_layer}")
print("Signal layer check passed")
