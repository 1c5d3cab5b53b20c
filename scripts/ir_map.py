#!/usr/bin/env python3
# =============================================================================
# ir_map.py : static drop map of one supply net
# =============================================================================
"""Usage: ir_map.py SIGNOFF_DIR NET:OUT.png [NET:OUT.png ...]

Reads the voltage file that the sign-off IR check leaves in SIGNOFF_DIR/ir
and the layout it read, and draws the drop at every cell and macro supply
pin over the die, on one scale for all rails given, with the macros, the
ACS array registers' bounding box and the supply taps outlined. Prints the
worst pin and the scale.
"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib

import numpy as np

PIXEL_UM = 3.0
BAR_WIDTH = 110
GAP = 8
ARRAY_PREFIX = "u_viterbi.u_array."

# Colour stops from no drop to the top of the scale
STOPS = np.array([
    [0.00, 20, 30, 90],
    [0.25, 30, 110, 190],
    [0.50, 40, 170, 120],
    [0.75, 240, 200, 40],
    [1.00, 200, 30, 30],
])

# 3x5 glyphs for the scale labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "m": ["00000", "00000", "11110", "10101", "10101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================

def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_script_list(path, name):
    """A Tcl list of quoted strings set by the sign-off script."""
    text = read_text(path)
    match = re.search(r"set ::so::%s \[list (.*?)\]\n" % name, text)
    if not match:
        fail(f"no ::so::{name} in {path}")
    return re.findall(r'"([^"]*)"', match.group(1))


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    die = None
    macros = []
    array = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("    - "):
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, cell, x, y, orient = match.groups()
                name = name.replace("\\", "")
                if cell in sizes and cell.startswith("RM_"):
                    width, height = sizes[cell]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, float(x), float(y), width, height))
                elif name.startswith(ARRAY_PREFIX):
                    array.append((float(x), float(y)))
    if units is None or die is None:
        fail(f"no units or die area in {def_path}")
    die = tuple(v / units for v in die)
    macros = [(n, x / units, y / units, w, h) for n, x, y, w, h in macros]
    array = [(x / units, y / units) for x, y in array]
    return units, die, macros, array


def read_voltages(path, net, volts):
    xs, ys, drops = [], [], []
    worst = None
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for row in reader:
            voltage = float(row[5])
            drop = (volts - voltage) if volts > 0 else voltage
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(drop * 1000.0)
            if worst is None or drops[-1] > worst[0]:
                worst = (drops[-1], row[0], float(row[3]), float(row[4]))
    if not drops:
        fail(f"no pins in {path}")
    return np.array(xs), np.array(ys), np.array(drops), worst


# =============================================================================
# Drawing
# =============================================================================

def colour(values):
    values = np.clip(values, 0.0, 1.0)
    channels = [np.interp(values, STOPS[:, 0], STOPS[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def box(image, x0, y0, x1, y1, rgb):
    height, width = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def text(image, x, y, label, scale=2):
    for char in label:
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = (0, 0, 0)
        x += (len(glyph[0]) + 1) * scale


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(die, macros, array, sources, xs, ys, drops, worst, scale_mv):
    die_x0, die_y0, die_x1, die_y1 = die
    width = int(math.ceil((die_x1 - die_x0) / PIXEL_UM))
    height = int(math.ceil((die_y1 - die_y0) / PIXEL_UM))

    def pixel(x, y):
        column = int((x - die_x0) / PIXEL_UM)
        row = height - 1 - int((y - die_y0) / PIXEL_UM)
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    # Worst drop in each pixel
    grid = np.full((height, width), -1.0)
    columns = np.clip(((xs - die_x0) / PIXEL_UM).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - ((ys - die_y0) / PIXEL_UM).astype(int), 0, height - 1)
    np.maximum.at(grid, (rows, columns), drops)

    # Empty pixels between rows take their neighbours' worst value
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)

    image = np.full((height, width + GAP + BAR_WIDTH, 3), 255, dtype=np.uint8)
    filled = grid >= 0
    image[:, :width][filled] = colour(grid[filled] / scale_mv)
    image[:, :width][~filled] = (225, 225, 225)

    # Macros, ACS array, taps, worst pin
    for _, x, y, w, h in macros:
        left, bottom = pixel(x, y)
        right, top = pixel(x + w, y + h)
        box(image, left, top, right, bottom, (0, 0, 0))
    if array:
        array_x = [p[0] for p in array]
        array_y = [p[1] for p in array]
        left, bottom = pixel(min(array_x), min(array_y))
        right, top = pixel(max(array_x), max(array_y))
        box(image, left, top, right, bottom, (255, 255, 255))
        box(image, left - 1, top - 1, right + 1, bottom + 1, (255, 255, 255))
    for x0, y0, x1, y1 in sources:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        image[max(0, top - 2):bottom + 3, left:right + 1] = (0, 0, 0)
    column, row = pixel(worst[2], worst[3])
    image[max(0, row - 6):row + 7, column] = (255, 255, 255)
    image[row, max(0, column - 6):column + 7] = (255, 255, 255)

    # Scale bar in mV
    bar_left = width + GAP
    bar_top = 34
    bar_bottom = height - 20
    for row in range(bar_top, bar_bottom + 1):
        value = (bar_bottom - row) / (bar_bottom - bar_top)
        image[row, bar_left:bar_left + 24] = colour(np.array([value]))[0]
    box(image, bar_left, bar_top, bar_left + 23, bar_bottom, (0, 0, 0))
    for step in range(5):
        value = scale_mv * step / 4
        row = bar_bottom - int((bar_bottom - bar_top) * step / 4)
        image[row, bar_left + 24:bar_left + 30] = (0, 0, 0)
        text(image, bar_left + 33, row - 5, f"{value:.1f}")
    text(image, bar_left, bar_top - 24, "mV")
    return image


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("maps", nargs="+", metavar="NET:OUT.png")
    args = parser.parse_args()

    ir_dir = f"{args.signoff_dir}/ir"
    layout_dir = f"{args.signoff_dir}/layout"
    lefs = read_script_list(f"{layout_dir}/export.tcl", "lefs")
    units, die, macros, array = read_layout(f"{layout_dir}/final.def", lefs)
    if not macros:
        fail("no macros in the layout")

    rails = []
    for entry in args.maps:
        net, _, out = entry.partition(":")
        if not out:
            fail(f"'{entry}' is not NET:OUT.png")
        script = f"{ir_dir}/{net}.tcl"
        report = re.search(r"Supply voltage\s*:\s*(\S+) V", read_text(f"{ir_dir}/{net}.log"))
        if not report:
            fail(f"no supply voltage in {ir_dir}/{net}.log")

        # Feed points as the IR check gave them, in DEF units
        sources = []
        for match in re.finditer(r'\[list "\w+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', read_text(script)):
            sources.append(tuple(float(v) / units for v in match.groups()))
        if not sources:
            fail(f"no supply sources in {script}")
        xs, ys, drops, worst = read_voltages(f"{ir_dir}/{net}.voltage.csv", net, float(report.group(1)))
        rails.append((net, out, sources, xs, ys, drops, worst))

    # One scale for every rail, so that the maps compare
    scale_mv = math.ceil(max(rail[5].max() for rail in rails) * 2.0) / 2.0
    for net, out, sources, xs, ys, drops, worst in rails:
        image = draw(die, macros, array, sources, xs, ys, drops, worst, scale_mv)
        write_png(out, image)
        print(f"ir_map {net}: worst {worst[0]:.2f} mV at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}), "
              f"{len(drops)} pins, scale 0 to {scale_mv:.1f} mV, {image.shape[1]}x{image.shape[0]} px -> {out}")


if __name__ == "__main__":
    main()
