#!/usr/bin/env python3
# ============================================================================
# ir_map.py : PNG map of static IR drop from pin voltages
# ============================================================================

import argparse
import csv
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="pin voltage CSV of one rail")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=1.2, help="V")
parser.add_argument("--area", help="x0,y0,x1,y1 in um; pins outside are left out")
parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
parser.add_argument("--pixels", type=int, default=2, help="pixels per bin edge")
parser.add_argument("--scale-mv", type=float, default=0.0,
                    help="top of the colour scale, raised to the worst drop where that is higher")
parser.add_argument("--title", default="")
parser.add_argument("--output", "-o", required=True)
arguments = parser.parse_args()

if arguments.bin <= 0 or arguments.pixels < 1:
    sys.exit("bin and pixels must be positive")

# ---------------------------------------------------------------- pin voltages
area = None
if arguments.area:
    try:
        area = [float(value) for value in arguments.area.split(",")]
    except ValueError:
        area = []
    if len(area) != 4 or area[0] >= area[2] or area[1] >= area[3]:
        sys.exit(f"--area {arguments.area}: expected x0,y0,x1,y1 with x0 < x1 and y0 < y1")

if not os.path.isfile(arguments.voltages):
    sys.exit(f"{arguments.voltages}: no such file")

pins = []
with open(arguments.voltages, newline="") as source:
    reader = csv.reader(source)
    header = [name.strip() for name in next(reader, [])]
    if header[: len(COLUMNS)] != COLUMNS:
        sys.exit(f"{arguments.voltages}: header {header} is not {COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if not row:
            continue
        try:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            sys.exit(f"{arguments.voltages}:{number}: unreadable row {row}")
        if area and not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
            continue
        drop = arguments.supply - voltage if arguments.net == "VDD" else voltage
        pins.append((x, y, 1000.0 * drop, row[0]))

if not pins:
    sys.exit(f"{arguments.voltages}: no pin voltages inside the area")

worst = max(pins, key=lambda pin: pin[2])
average = sum(pin[2] for pin in pins) / len(pins)
# A static drop of a tenth of the supply, or a rise, means the file holds the
# other rail or another supply.
if worst[2] < -0.001 or worst[2] > 100.0 * arguments.supply:
    sys.exit(f"{arguments.voltages}: worst drop {worst[2]:.1f} mV, so --net or --supply is wrong")

# ---------------------------------------------------------------- bins
# Each bin shows the worst pin inside it, so that a hot spot is not averaged
# away by the quiet pins around it.
if area:
    x0, y0, x1, y1 = area
else:
    x0 = min(pin[0] for pin in pins)
    y0 = min(pin[1] for pin in pins)
    x1 = max(pin[0] for pin in pins)
    y1 = max(pin[1] for pin in pins)
columns = max(1, int((x1 - x0) / arguments.bin) + 1)
rows = max(1, int((y1 - y0) / arguments.bin) + 1)
bins = [[None] * columns for _ in range(rows)]
for x, y, drop, _ in pins:
    column = min(columns - 1, int((x - x0) / arguments.bin))
    row = min(rows - 1, int((y - y0) / arguments.bin))
    if bins[row][column] is None or drop > bins[row][column]:
        bins[row][column] = drop

scale_mv = max(arguments.scale_mv, worst[2])

# ---------------------------------------------------------------- palette
LEVELS = 200
BACKGROUND, INK, EMPTY, MARK = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3

# viridis, sampled at five points
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

palette = []
for level in range(LEVELS):
    position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    fraction = position - low
    palette.append(tuple(round(a + (b - a) * fraction) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
palette += [(255, 255, 255), (0, 0, 0), (215, 215, 215), (230, 20, 20)]


def level_of(drop):
    return max(0, min(LEVELS - 1, round(drop / scale_mv * (LEVELS - 1)))) if scale_mv > 0 else 0


# ---------------------------------------------------------------- font
# 5 x 7 glyphs, one hex byte a row, bit 4 on the left. The letters with a
# descender are drawn two rows lower.
GLYPHS = {
    " ": "00000000000000", "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C", ".": "00000000000C0C",
    ",": "000000000C0408", ":": "000C0C000C0C00", "-": "0000001F000000", "(": "02040808080402",
    ")": "08040202020408", "%": "18190204081303", "/": "00010204081000", "=": "00001F001F0000",
    "+": "0004041F040400", "_": "0000000000001F", "[": "0E08080808080E", "]": "0E02020202020E",
    "?": "0E110102040004",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "0F1111110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "1E1111111E1010",
    "q": "0F1111110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "111111110F010E", "z": "00001F0204081F",
}

SIZE = 2
ADVANCE = 6 * SIZE
LINE = 8 * SIZE
DESCENDERS = "gpqy"


def text_width(text):
    return len(text) * ADVANCE


def draw_text(canvas, left, top, text):
    for index, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS["?"])
        for row in range(7):
            bits = int(glyph[2 * row: 2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + index * ADVANCE + column * SIZE
                    y = top + (row + (2 if character in DESCENDERS else 0)) * SIZE
                    for dy in range(SIZE):
                        canvas[y + dy][x: x + SIZE] = bytes([INK]) * SIZE


# ---------------------------------------------------------------- layout
MARGIN = 16
GAP = 12
BAR = 16

map_width = columns * arguments.pixels
map_height = rows * arguments.pixels
map_left = MARGIN
map_top = MARGIN + LINE + GAP

ticks = [0.0, scale_mv / 2, scale_mv]
tick_labels = [f"{value:.1f}" for value in ticks]
bar_left = map_left + map_width + GAP + 4
label_left = bar_left + BAR + 6
legend_right = max(label_left + max(text_width(label) for label in tick_labels),
                   bar_left + text_width("mV"))

footer = [
    f"worst {worst[2]:.3f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um",
    f"{len(pins)} pins from ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um",
    f"each {arguments.bin:g} um bin shows its worst pin, grey bins hold none",
]
title = arguments.title or f"{arguments.net} static IR drop"
width = max(legend_right, MARGIN + max(text_width(line) for line in footer + [title])) + MARGIN
height = map_top + map_height + GAP + len(footer) * (LINE + 4) + MARGIN
canvas = [bytearray([BACKGROUND]) * width for _ in range(height)]

# ---------------------------------------------------------------- map
for row in range(rows):
    top = map_top + map_height - (row + 1) * arguments.pixels
    for column in range(columns):
        drop = bins[row][column]
        colour = EMPTY if drop is None else level_of(drop)
        left = map_left + column * arguments.pixels
        for y in range(top, top + arguments.pixels):
            canvas[y][left: left + arguments.pixels] = bytes([colour]) * arguments.pixels

for x in range(map_left - 1, map_left + map_width + 1):
    canvas[map_top - 1][x] = INK
    canvas[map_top + map_height][x] = INK
for y in range(map_top - 1, map_top + map_height + 1):
    canvas[y][map_left - 1] = INK
    canvas[y][map_left + map_width] = INK

# ---------------------------------------------------------------- worst pin
mark_x = map_left + int((worst[0] - x0) / arguments.bin * arguments.pixels)
mark_y = map_top + map_height - 1 - int((worst[1] - y0) / arguments.bin * arguments.pixels)
for dy in range(-12, 13):
    for dx in range(-12, 13):
        radius = (dx * dx + dy * dy) ** 0.5
        on_ring = 7.5 <= radius <= 10.0
        on_cross = (abs(dx) <= 1 and 3 <= abs(dy) <= 12) or (abs(dy) <= 1 and 3 <= abs(dx) <= 12)
        x, y = mark_x + dx, mark_y + dy
        if (on_ring or on_cross) and 0 <= x < width and 0 <= y < height:
            canvas[y][x] = MARK

# ---------------------------------------------------------------- colour scale
for y in range(map_height):
    colour = level_of(scale_mv * (map_height - 1 - y) / max(1, map_height - 1))
    canvas[map_top + y][bar_left: bar_left + BAR] = bytes([colour]) * BAR
for value, label in zip(ticks, tick_labels):
    y = map_top + map_height - 1 - round(value / scale_mv * (map_height - 1)) if scale_mv > 0 else map_top
    canvas[y][bar_left + BAR: bar_left + BAR + 4] = bytes([INK]) * 4
    draw_text(canvas, label_left, min(max(y - LINE // 2, map_top), map_top + map_height - LINE), label)
draw_text(canvas, bar_left, MARGIN, "mV")

# ---------------------------------------------------------------- text
draw_text(canvas, MARGIN, MARGIN, title)
for index, line in enumerate(footer):
    draw_text(canvas, MARGIN, map_top + map_height + GAP + index * (LINE + 4), line)

# ---------------------------------------------------------------- PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in canvas)
image = (b"\x89PNG\r\n\x1a\n"
         + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
         + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
         + chunk(b"IDAT", zlib.compress(raw, 9))
         + chunk(b"IEND", b""))
with open(arguments.output, "wb") as target:
    target.write(image)

print(f"{arguments.net}: worst {worst[2]:.3f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um ({worst[3]}), "
      f"average {average:.3f} mV, {len(pins)} pins, {arguments.output} {width} x {height} px, {len(image)} bytes")
