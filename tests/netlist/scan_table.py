#!/usr/bin/env python3
# ============================================================================
# scan_table.py : scan chain list checked and turned into bench files
# ============================================================================
"""Reads the chain list of a layout (chain, position, instance, group), holds
it against the scan flops of the netlist and the chain rules of the
specification, and writes the peek include and the flop table of the shift
bench."""

import argparse
import re
import sys

CHAINS = 8
GROUPS = 4
SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def verilog_name(name):
    """The instance name as written in the netlist, from either spelling."""
    plain = name.strip().replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        return plain
    return "\\" + plain + " "


def shown(name):
    """The instance name as reports print it."""
    return name.strip().lstrip("\\")


def read_chains(path):
    rows = []
    header_seen = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header_seen:
                if [field.strip() for field in fields] != ["chain", "position", "instance", "group"]:
                    sys.exit(f"{path}:{number}: header is not chain, position, instance, group")
                header_seen = True
                continue
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: {len(fields)} fields, not 4")
            try:
                chain, position, group = int(fields[0]), int(fields[1]), int(fields[3])
            except ValueError:
                sys.exit(f"{path}:{number}: chain, position and group must be numbers")
            rows.append((chain, position, fields[2].strip(), group))
    if not header_seen:
        sys.exit(f"{path}: no header line")
    return rows


def scan_flops(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_CELL.match(line)
            if match:
                names.add(verilog_name(match.group(2)))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list (TSV)")
    parser.add_argument("--netlist", required=True, help="netlist that the bench runs")
    parser.add_argument("--include", required=True, help="peek include to write")
    parser.add_argument("--table", required=True, help="flop table to write")
    parser.add_argument("--activity-from", help="file to take the start of the activity window in ns")
    options = parser.parse_args()

    rows = read_chains(options.chains)
    faults = []

    # ---------------------------------------------------------------- chains
    chains = {chain: {} for chain in range(CHAINS)}
    seen = {}
    for chain, position, instance, group in rows:
        name = verilog_name(instance)
        if chain not in chains:
            faults.append(f"chain {chain} of {instance} is not 0 to {CHAINS - 1}")
            continue
        if group not in range(GROUPS):
            faults.append(f"group {group} of {instance} is not 0 to {GROUPS - 1}")
        if name in seen:
            faults.append(f"{instance} is listed twice")
        seen[name] = chain
        if position in chains[chain]:
            faults.append(f"chain {chain} lists position {position} twice")
        chains[chain][position] = (name, group)
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            faults.append(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
        if not flops:
            faults.append(f"chain {chain} is empty")

    # ---------------------------------------------------------------- against the netlist
    listed = set(seen)
    present = scan_flops(options.netlist)
    for name in sorted(present - listed)[:10]:
        faults.append(f"scan flop {shown(name)} of the netlist is in no chain")
    for name in sorted(listed - present)[:10]:
        faults.append(f"listed flop {shown(name)} is no scan flop of the netlist")
    if present != listed:
        faults.append(f"{len(present)} scan flops in the netlist, {len(listed)} listed")

    # ---------------------------------------------------------------- chain rules
    # The rules are held only against a list that is whole.
    for chain, flops in (() if faults else chains.items()):
        order = [flops[position] for position in range(len(flops))]
        own = chain // 2
        head = order[0][1]
        if head < own:
            faults.append(f"chain {chain} begins in group {head}, which shifts before its own group {own}")
        if order[-1][1] != own:
            faults.append(f"chain {chain} ends in group {order[-1][1]}, not in its own group {own}")
        segments = []
        for position, (name, group) in enumerate(order):
            if segments and segments[-1][0] == group:
                segments[-1][1] += 1
                continue
            if segments and segments[-1][0] < group:
                faults.append(f"chain {chain} runs from group {segments[-1][0]} into the later "
                              f"group {group} at position {position} ({shown(name)})")
            segments.append([group, 1])
        print(f"chain {chain}: {len(order)} flops, "
              + ", then ".join(f"group {group} x {count}" for group, count in segments))

    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        sys.exit(f"{options.chains}: {len(faults)} faults")

    # ---------------------------------------------------------------- bench files
    index = 0
    with open(options.include, "w") as include, open(options.table, "w") as table:
        include.write(f"// generated by tests/netlist/scan_table.py from {options.chains}\n")
        include.write(f"localparam int flop_count = {len(listed)};\n")
        include.write(f"localparam int chain_length [{CHAINS}] = "
                      f"'{{{', '.join(str(len(chains[chain])) for chain in range(CHAINS))}}};\n")
        include.write("logic flop_q [flop_count];\n")
        table.write(f"# generated by tests/netlist/scan_table.py from {options.chains}\n")
        for chain in range(CHAINS):
            for position in range(len(chains[chain])):
                name, group = chains[chain][position]
                include.write(f"assign flop_q[{index}] = dut.{name}.Q;\n")
                table.write(f"{chain} {position} {group} {shown(name)}\n")
                index += 1
    print(f"{options.chains}: {index} flops in {CHAINS} chains")

    # The bench loads the longest chain, then peeks for about 50 rounds of
    # 40 ns after its 200 ns reset. The activity window opens 100 rounds
    # after the load, and the bench fails if its checks run into it.
    if options.activity_from:
        longest = max(len(flops) for flops in chains.values())
        with open(options.activity_from, "w") as start:
            start.write(f"{200 + 40 * (longest + 100)}\n")


if __name__ == "__main__":
    main()
