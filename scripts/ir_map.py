#!/usr/bin/env python3
"""Draw the static drop of one rail, from an IR report's folder, as a PNG: each pixel is the worst pin in a
square of the core, at 1.25 times the workload's power, on a fixed scale from 0 to the 24 mV limit.
Supply taps are white crosses and hot spots black rings; grey is core without pins (macros, halos).

    scripts/ir_map.py IR_DIR RAIL PNG [UM_PER_PIXEL]
"""
import csv
import os
import struct
import sys
import zlib

SCALE = 1.25
LIMIT_MV = 24.0
RAMP = [(0.0, (40, 40, 150)), (0.25, (30, 140, 220)), (0.5, (60, 190, 90)), (0.75, (240, 220, 40)),
        (1.0, (210, 30, 30))]
LEVELS = 200
GREY, WHITE, BLACK, OVER = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3

# 3 x 5 glyphs for the scale's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", " ": "000000000000000", "m": "000000110111101",
    "V": "101101101101010",
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))
    return RAMP[-1][1]


def palette():
    entries = [colour(level / (LEVELS - 1)) for level in range(LEVELS)]
    entries += [(150, 150, 150), (255, 255, 255), (0, 0, 0), (120, 0, 120)]
    return b"".join(bytes(entry) for entry in entries)


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def text(pixels, width, x, y, string, size=2):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        pixels[(y + (index // 3) * size + dy) * width + x + (index % 3) * size + dx] = BLACK
        x += 4 * size


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    folder, rail, output = sys.argv[1], sys.argv[2], sys.argv[3]
    step = float(sys.argv[4]) if len(sys.argv) == 5 else 4.0
    try:
        summary = {row["rail"]: row for row in csv.DictReader(open(os.path.join(folder, "ir_summary.csv")))}
        spots = [row for row in csv.DictReader(open(os.path.join(folder, "ir_hot_spots.csv"))) if row["rail"] == rail]
        taps = [[float(value) for value in line.split(",")[:2]] for line in open(os.path.join(folder, f"{rail}.vsrc"))]
        volts = 1.2 if rail == "VDD" else 0.0
        drops = {}
        reader = csv.reader(open(os.path.join(folder, f"{rail}.voltage.csv")))
        next(reader)
        for row in reader:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            key = (int(x / step), int(y / step))
            drop = abs(voltage - volts) * 1000.0 * SCALE
            if drop > drops.get(key, -1.0):
                drops[key] = drop
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"no IR report of {rail} in {folder}: {error}")
    if rail not in summary or not drops:
        sys.exit(f"no IR report of {rail} in {folder}")

    # core size from the DEF's die area, else from the pins
    columns = max(key[0] for key in drops) + 1
    rows = max(key[1] for key in drops) + 1
    layout = summary[rail]["layout"]
    if layout.endswith(".def") and os.path.exists(layout):
        for line in open(layout):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                columns = int(numbers[2] / units / step + 0.999)
                rows = int(numbers[3] / units / step + 0.999)
                break
    # Rows are 3.78 um high, so a pixel between two rows' pins takes the worst of its neighbours.
    gaps = {}
    for column in range(columns):
        for row in range(rows):
            if (column, row) in drops:
                continue
            around = [drops[key] for key in ((column, row - 1), (column, row + 1), (column - 1, row), (column + 1, row))
                      if key in drops]
            if len(around) >= 2:
                gaps[(column, row)] = max(around)
    drops.update(gaps)

    legend = 34
    width, height = columns, rows + legend
    pixels = bytearray([WHITE]) * (width * height)
    for column in range(columns):
        for row in range(rows):
            drop = drops.get((column, row))
            if drop is None:
                value = GREY
            elif drop > LIMIT_MV:
                value = OVER
            else:
                value = min(int(drop / LIMIT_MV * (LEVELS - 1) + 0.5), LEVELS - 1)
            pixels[(rows - 1 - row) * width + column] = value

    def mark(x_um, y_um, radius, shape, value):
        centre_x, centre_y = int(x_um / step), rows - 1 - int(y_um / step)
        for dx in range(-radius - 1, radius + 2):
            for dy in range(-radius - 1, radius + 2):
                if shape == "cross":
                    hit = (dx == 0 or dy == 0) and max(abs(dx), abs(dy)) <= radius
                else:
                    hit = abs((dx * dx + dy * dy) ** 0.5 - radius) < 0.8
                if hit and 0 <= centre_x + dx < width and 0 <= centre_y + dy < rows:
                    pixels[(centre_y + dy) * width + centre_x + dx] = value

    for x_um, y_um in taps:
        mark(x_um, y_um, 6, "cross", WHITE)
    for spot in spots:
        mark(float(spot["x_um"]), float(spot["y_um"]), 9, "ring", BLACK)
        mark(float(spot["x_um"]), float(spot["y_um"]), 10, "ring", WHITE)

    # scale bar, 0 to 24 mV at 1.25 times the power
    bar_left, bar_width, bar_top = 10, min(400, width - 80), rows + 6
    for column in range(bar_width):
        value = int(column / (bar_width - 1) * (LEVELS - 1))
        for row in range(bar_top, bar_top + 8):
            pixels[row * width + bar_left + column] = value
    for mark_mv in range(0, 25, 6):
        x = bar_left + int(mark_mv / LIMIT_MV * (bar_width - 1))
        text(pixels, width, max(x - 4, 0), bar_top + 12, str(mark_mv))
    text(pixels, width, bar_left + bar_width + 12, bar_top + 2, "mV")
    write_png(output, pixels, width, height)
    print(f"{output}: {rail}, {width} x {height} pixels of {step} um, worst "
          f"{float(summary[rail]['worst_mv_at_1.25']):.2f} mV at 1.25 times, {len(spots)} hot spots")


if __name__ == "__main__":
    main()
