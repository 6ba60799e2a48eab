#!/usr/bin/env python3
# ============================================================================
# shift_toggles.py : scan flop toggles of each stagger group
# ============================================================================
"""Sum the Q toggles of the scan flops of each group in the shift activity."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain list: chain, position, instance, group")
parser.add_argument("--saif", required=True, help="pin activity of the random-fill shift window")
parser.add_argument("--limit", type=float, default=5.0, help="largest share off a quarter, in percent")
arguments = parser.parse_args()

# ---------------------------------------------------------------- chain list
group_of = {}
with open(arguments.chains) as chains:
    for line in chains:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0].isdigit():
            group_of[fields[2]] = int(fields[3])
if not group_of:
    sys.exit("ERROR no scan flops in " + arguments.chains)

# ---------------------------------------------------------------- activity
# Instance names are escaped in the activity file.
toggles = {group: 0 for group in range(4)}
flops_seen = {group: 0 for group in range(4)}
instance = None
with open(arguments.saif) as saif:
    for line in saif:
        opened = re.match(r"\(INSTANCE (\S+)", line)
        if opened:
            instance = re.sub(r"\\(.)", r"\1", opened.group(1))
            continue
        pin = re.match(r"\(Q \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", line)
        if pin and instance in group_of:
            toggles[group_of[instance]] += int(pin.group(1))
            flops_seen[group_of[instance]] += 1

missing = len(group_of) - sum(flops_seen.values())
if missing:
    sys.exit(f"ERROR {missing} of {len(group_of)} scan flops have no Q activity in {arguments.saif}")

# ---------------------------------------------------------------- shares
total = sum(toggles.values())
if total == 0:
    sys.exit("ERROR no scan flop toggles in " + arguments.saif)
failed = False
print("group  flops  toggles   share")
for group in range(4):
    share = 100.0 * toggles[group] / total
    print(f"{group:5d}  {flops_seen[group]:5d}  {toggles[group]:8d}  {share:5.2f} %")
    if abs(share - 25.0) > 25.0 * arguments.limit / 100.0:
        print(f"FAULT group {group} makes {share:.2f} % of the flop toggles, over {arguments.limit} % off a quarter")
        failed = True
print("TOGGLES " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
