import argparse
import csv
import math
import struct
import sys
import zlib


# Dark blue at no drop, through green and yellow to red at full scale; white beyond it.
def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.6, (60, 200, 60)),
             (0.8, (240, 220, 0)), (1.0, (230, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in volts, 0 for a ground net")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale-mv", type=float, required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width = round(arguments.die[0] * arguments.scale)
    height = round(arguments.die[1] * arguments.scale)
    pixels = bytearray(width * height * 3)

    def pixel(x_um, y_um):
        x = int(x_um * arguments.scale)
        y = height - 1 - int(y_um * arguments.scale)
        return (x, y) if 0 <= x < width and 0 <= y < height else None

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    # WIRES
    pieces = []
    try:
        with open(f"{arguments.ir}/{arguments.net}.current.csv", newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[:3] != ["Node0 Layer", "Node0 X location", "Node0 Y location"]:
                sys.exit(f"FAIL drop map: {arguments.net}.current.csv has the header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    sys.exit(f"FAIL drop map: {arguments.net}.current.csv line {number} has {len(row)} fields")
                if row[0] != row[3] or row[0] not in ("M8", "M9"):
                    continue
                start = pixel(float(row[1]), float(row[2]))
                end = pixel(float(row[4]), float(row[5]))
                if start is not None and end is not None:
                    pieces.append((row[0], start, end))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"FAIL drop map: {error}")
    if not pieces:
        sys.exit(f"FAIL drop map: no M8 or M9 wire of {arguments.net} in its current file")

    # PINS
    drops = []
    try:
        with open(f"{arguments.ir}/{arguments.net}.voltage.csv", newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                sys.exit(f"FAIL drop map: {arguments.net}.voltage.csv has the header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != 6:
                    sys.exit(f"FAIL drop map: {arguments.net}.voltage.csv line {number} has {len(row)} fields")
                volts = float(row[5])
                drop = arguments.supply - volts if arguments.supply > 0 else volts
                drops.append((drop, float(row[3]), float(row[4]), row[0]))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"FAIL drop map: {error}")
    if not drops:
        sys.exit(f"FAIL drop map: no pin in {arguments.net}.voltage.csv")

    for drop, x_um, y_um, _ in sorted(drops):
        place = pixel(x_um, y_um)
        if place is None:
            continue
        rgb = colour(drop * 1000 / arguments.full_scale_mv)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                paint(place[0] + dx, place[1] + dy, rgb)

    # The M8 and M9 centre lines go over the pins, and each SRAM, a single node in the analysis,
    # is a square.
    for layer, start, end in pieces:
        shade = (150, 150, 150) if layer == "M9" else (90, 90, 90)
        steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
        for step in range(steps + 1):
            paint(round(start[0] + (end[0] - start[0]) * step / steps),
                  round(start[1] + (end[1] - start[1]) * step / steps), shade)
    for drop, x_um, y_um, name in drops:
        if not name.endswith("u_macro"):
            continue
        place = pixel(x_um, y_um)
        if place is None:
            continue
        rgb = colour(drop * 1000 / arguments.full_scale_mv)
        for dx in range(-6, 7):
            for dy in range(-6, 7):
                edge = max(abs(dx), abs(dy)) == 6
                paint(place[0] + dx, place[1] + dy, (0, 0, 0) if edge else rgb)

    worst = max(drops)
    place = pixel(worst[1], worst[2])
    if place is not None:
        radius = 12
        for step in range(360):
            paint(round(place[0] + radius * math.cos(math.radians(step))),
                  round(place[1] + radius * math.sin(math.radians(step))), (255, 255, 255))

    # SCALE
    # A strip under the die runs from no drop on the left to full scale on the right.
    strip = 16
    legend = bytearray(width * strip * 3)
    for x in range(width):
        rgb = colour(x / (width - 1))
        for y in range(strip):
            tick = x in (0, width // 4, width // 2, 3 * width // 4, width - 1) and y < 5
            legend[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((255, 255, 255) if tick else rgb)
    write_png(arguments.out, width, height + strip, pixels + legend)
    print(f"drop map {arguments.net}: {len(drops)} pins, {len(pieces)} M8 and M9 pieces, worst {worst[0] * 1000:.2f} mV "
          f"at {worst[3]} ({worst[1]:.2f}, {worst[2]:.2f}), full scale {arguments.full_scale_mv} mV, {arguments.out}")


if __name__ == "__main__":
    main()
