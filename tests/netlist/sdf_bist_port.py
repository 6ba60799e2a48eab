#!/usr/bin/env python3
# ============================================================================
# sdf_bist_port.py : BIST port read delays of the SRAM macros
# ============================================================================
"""The macros' Liberty has no arc from the BIST port clock to the read data,
so an SDF of the layout leaves that path of the SRAM models at their own
default. This writes an SDF that gives each macro's A_BIST_CLK to A_DOUT
path the delays of its A_CLK to A_DOUT arc, read from the layout's SDF."""

import argparse
import re
import sys

CELL_TYPE = re.compile(r'\(CELLTYPE "(RM_\w+)"\)')
INSTANCE = re.compile(r"\(INSTANCE (\S+)\)")
READ_ARC = re.compile(r"\(IOPATH A_CLK (A_DOUT\[\d+\]) (\([^)]*\)) (\([^)]*\))\)")
HEADER = re.compile(r"\((DIVIDER|TIMESCALE) [^)]*\)")


def read_macros(path):
    header = []
    macros = []
    cell_type = None
    with open(path) as sdf:
        for line in sdf:
            if len(header) < 2:
                header += [match.group(0) for match in HEADER.finditer(line)]
            match = CELL_TYPE.search(line)
            if match:
                cell_type = match.group(1)
                continue
            if line.lstrip().startswith("(CELLTYPE"):
                cell_type = None
                continue
            if cell_type is None:
                continue
            match = INSTANCE.search(line)
            if match:
                macros.append((cell_type, match.group(1), []))
                continue
            match = READ_ARC.search(line)
            if match:
                macros[-1][2].append(match.groups())
    return header, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="SDF of the layout")
    parser.add_argument("--output", required=True, help="SDF of the BIST port paths")
    args = parser.parse_args()

    header, macros = read_macros(args.sdf)
    if len(header) != 2:
        sys.exit(f"{args.sdf}: no DIVIDER or TIMESCALE in the header")
    if not macros:
        sys.exit(f"{args.sdf}: no SRAM macro")
    with open(args.output, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "narmada_chip")\n')
        for entry in header:
            out.write(f" {entry}\n")
        for cell_type, instance, arcs in macros:
            if not arcs:
                sys.exit(f"{args.sdf}: {instance} has no A_CLK to A_DOUT arc")
            out.write(f' (CELL\n  (CELLTYPE "{cell_type}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n')
            for pin, rise, fall in arcs:
                out.write(f"    (IOPATH A_BIST_CLK {pin} {rise} {fall})\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")
    print(f"{args.output}: A_BIST_CLK to A_DOUT of {len(macros)} macros, "
          f"{sum(len(arcs) for _, _, arcs in macros)} paths")


if __name__ == "__main__":
    main()
