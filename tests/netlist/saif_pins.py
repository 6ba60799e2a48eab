#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a flat netlist turned into pin activity
# ============================================================================
"""The simulator writes the activity of the chip's nets but does not descend
into the kit's cells, while timing and power tools annotate cell pins. This
writes a SAIF with one instance for every cell of the netlist, each pin
carrying the activity of its net."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)


def plain(name):
    """A name without SAIF or Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header items and the net activity of the deepest instance scope."""
    with open(path) as saif:
        tokens = TOKEN.findall(saif.read())
    header = {}
    nets = {}
    scopes = []
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword in ("TIMESCALE", "DURATION") and depth == 1:
                close = tokens.index(")", index)
                header[keyword] = " ".join(tokens[index + 2:close])
                index = close + 1
                continue
            if keyword == "INSTANCE":
                scopes.append(plain(tokens[index + 2]))
                depth += 1
                index += 3
                continue
            if keyword == "NET":
                depth += 1
                index += 2
                continue
            if keyword not in ("SAIFILE",) and tokens[index + 2] == "(":
                name = plain(keyword)
                values = {}
                index += 2
                while tokens[index] == "(":
                    values[tokens[index + 1]] = tokens[index + 2]
                    index += 4
                nets[name] = values
                index += 1
                continue
            depth += 1
            index += 2
            continue
        if token == ")":
            depth -= 1
        index += 1
    return header, scopes, nets


def connections(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = []
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins.append((f"{pin}[{width - 1 - position}]", bit))
            elif net:
                pins.append((pin, net))
        yield plain(name), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="net activity from the simulator")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    header, scopes, nets = read_saif(options.saif)
    if "DURATION" not in header or not scopes or not nets:
        sys.exit(f"{options.saif}: no duration, scope or nets")
    with open(options.netlist) as netlist:
        text = netlist.read()

    cells = 0
    pins = 0
    missing = 0
    with open(options.output, "w") as saif:
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        saif.write("(DESIGN \"narmada_chip\")\n(PROGRAM_NAME \"tests/netlist/saif_pins.py\")\n")
        saif.write(f"(DIVIDER / )\n(TIMESCALE {header.get('TIMESCALE', '1 ps')})\n")
        saif.write(f"(DURATION {header['DURATION']})\n")
        for scope in scopes:
            saif.write(f"(INSTANCE {saif_name(scope)}\n")
        for name, connected in connections(text):
            rows = []
            for pin, net in connected:
                values = nets.get(plain(net))
                if values is None:
                    if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        missing += 1
                    continue
                rows.append(f"({saif_name(pin)} " + " ".join(f"({key} {value})" for key, value in values.items()) + ")")
            if rows:
                saif.write(f"(INSTANCE {saif_name(name)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
                cells += 1
                pins += len(rows)
        saif.write(")\n" * len(scopes))
        saif.write(")\n")
    print(f"{options.output}: {pins} pins of {cells} cells from {len(nets)} nets, {missing} pins without activity")
    if missing:
        sys.exit(f"{missing} pins are on nets that {options.saif} does not list")


if __name__ == "__main__":
    main()
