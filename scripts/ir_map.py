#!/usr/bin/env python3
"""IR drop map"""

import argparse
import csv
import re
import struct
import sys
import zlib

# Digits and the few letters of the labels, five columns by seven rows
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "A": "01110 10001 10001 11111 10001 10001 10001",
}

# Dark blue through green and yellow to red
RAMP = [(0.0, (20, 30, 120)), (0.25, (30, 120, 200)), (0.5, (60, 180, 90)),
        (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]
BACKGROUND = (235, 235, 235)
OUTLINE = (120, 120, 120)
INK = (0, 0, 0)


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


def read_voltages(path):
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                               float(row["Y location"]), float(row["Voltage"])))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} holds no voltage")
    return points


def read_blocks(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and size and kind.group(1) == "BLOCK":
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    """Die box and the outline of each block instance, in um."""
    units, die, boxes = 1000.0, None, {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("END COMPONENTS"):
                    break
                elif (match := component.match(line)) and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    boxes[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, boxes


def draw_text(pixels, width, x, y, text, size=2):
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[(y + row * size + dy) * width + x + column * size + dx] = INK
        x += 6 * size


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for red, green, blue in pixels[row * width:(row + 1) * width]:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one supply net from its voltage file")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", required=True, help="layout that the check read")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs whose blocks are drawn as filled outlines")
    parser.add_argument("--supply", type=float, required=True, help="net voltage in V, 0 for a ground net")
    parser.add_argument("--net", default="", help="net name for the label")
    parser.add_argument("--height", type=int, default=600, help="height of the layout in pixels")
    parser.add_argument("--full-scale", type=float, help="drop in mV at the top of the scale, else the worst")
    parser.add_argument("--bin", type=float, default=1.0, help="square in um over which cells take their worst drop")
    options = parser.parse_args()

    points = read_voltages(options.voltages)
    die, boxes = read_def(options.def_path, read_blocks(options.lef))
    drops = {name: abs(volts - options.supply) * 1e3 for name, _, _, volts in points}
    worst = max(drops.values())
    full = options.full_scale or worst or 1.0
    print(f"ir_map: {len(points)} pins of {options.net or options.voltages}, worst drop {worst:.2f} mV"
          f" ({worst / options.supply / 10 if options.supply else 0:.2f}%), {len(boxes)} blocks")

    # Canvas: layout, then the scale on the right
    scale = options.height / (die[3] - die[1])
    plot_width = max(1, round((die[2] - die[0]) * scale))
    plot_height = options.height
    margin, bar_width, label_width = 10, 16, 110
    width = margin + plot_width + margin + bar_width + 6 + label_width
    height = margin + plot_height + margin + 30
    pixels = [(255, 255, 255)] * (width * height)

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, y0), min(plot_height, y1)):
            start = (margin + row) * width + margin
            for column in range(max(0, x0), min(plot_width, x1)):
                pixels[start + column] = rgb

    def to_pixel(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    fill(0, 0, plot_width, plot_height, BACKGROUND)

    # Blocks take the voltage that the check gives their supply pins
    for name, (x0, y0, x1, y1) in boxes.items():
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        fill(left, top, right, bottom, OUTLINE)
        if name in drops:
            fill(left + 1, top + 1, right - 1, bottom - 1, colour(drops[name] / full))

    # Cells: the worst drop among the pins in each bin
    worst_at = {}
    for name, x, y, _ in points:
        if name in boxes:
            continue
        key = (int((x - die[0]) / options.bin), int((die[3] - y) / options.bin))
        worst_at[key] = max(worst_at.get(key, 0.0), drops[name])
    for (column, row), drop in worst_at.items():
        left, top = to_pixel(die[0] + column * options.bin, die[3] - row * options.bin)
        right, bottom = to_pixel(die[0] + (column + 1) * options.bin, die[3] - (row + 1) * options.bin)
        fill(left, top, max(right, left + 1), max(bottom, top + 1), colour(drop / full))

    # Scale with its end values
    bar_left = margin + plot_width + margin
    for row in range(plot_height):
        rgb = colour(1 - row / max(1, plot_height - 1))
        for column in range(bar_width):
            pixels[(margin + row) * width + bar_left + column] = rgb
    draw_text(pixels, width, bar_left + bar_width + 6, margin, f"{full:.1f} mV")
    draw_text(pixels, width, bar_left + bar_width + 6, margin + plot_height - 14, "0.0 mV")
    share = f" ({worst / options.supply / 10:.2f}%)" if options.supply else ""
    draw_text(pixels, width, margin, margin + plot_height + margin + 8, f"{options.net} {worst:.1f} mV{share}")

    write_png(options.png, width, height, pixels)
    print(f"ir_map: wrote {options.png}, {width} x {height}")


if __name__ == "__main__":
    main()
