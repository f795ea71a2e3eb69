#!/usr/bin/env python3
"""Congestion and supply drop maps"""

import argparse
import re
import struct
import sys
import zlib


# Write an RGB picture as PNG
def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# Read the die and the macros from the DEF
def read_def(path):
    die = None
    units = 1000
    macros = []
    in_components = False
    pattern = re.compile(r"^- (\S+) (RM_\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line.strip())
                if match:
                    macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    if die is None:
        sys.exit("congestion map: no DIEAREA in the DEF")
    return die, macros


# Read each macro's size from its LEF
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Colour a heat grid, light grey where it is zero and yellow to red up to full
def paint(heat, width, height, full):
    pixels = bytearray(width * height * 3)
    for y in range(height):
        for x in range(width):
            level = min(1.0, heat[y][x] / full)
            offset = ((height - 1 - y) * width + x) * 3
            if level > 0:
                pixels[offset:offset + 3] = bytes((255, int(220 * (1 - level)), 0))
            else:
                pixels[offset:offset + 3] = bytes((235, 235, 235))
    return pixels


# Outline the macros in dark blue
def outline(pixels, width, height, die, scale, macros, sizes):
    def dot(x, y):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes((0, 0, 160))

    for name, left, bottom in macros:
        size_x, size_y = sizes.get(name, (0, 0))
        x0, x1 = int((left - die[0]) * scale), int((left + size_x - die[0]) * scale)
        y0, y1 = int((bottom - die[1]) * scale), int((bottom + size_y - die[1]) * scale)
        for x in range(x0, x1 + 1):
            dot(x, y0)
            dot(x, y1)
        for y in range(y0, y1 + 1):
            dot(x0, y)
            dot(x1, y)


# Sum the overflow of each reported gcell edge into its pixels
def congestion(args, die, scale, width, height):
    heat = [[0.0] * width for _ in range(height)]
    edges = 0
    overflow = {"Horizontal": 0, "Vertical": 0}
    kind = None
    value = 0
    with open(args.report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split()[2]
            elif line.startswith("comment:"):
                value = int(re.search(r"congestion:(\d+)", line).group(1))
            elif line.startswith("bbox"):
                x0, y0, x1, y1 = [float(number) for number in re.findall(r"-?\d+\.\d+", line)[:4]]
                edges += 1
                overflow[kind] += value
                for y in range(max(0, int((y0 - die[1]) * scale)), min(height, int((y1 - die[1]) * scale) + 1)):
                    for x in range(max(0, int((x0 - die[0]) * scale)), min(width, int((x1 - die[0]) * scale) + 1)):
                        heat[y][x] += value
    print(f"Congestion: {edges} gcell edges over capacity, overflow {overflow['Horizontal']} horizontal and "
          f"{overflow['Vertical']} vertical")
    return heat, 6.0


# Keep the worst drop of the supply's pins in each pixel
def drop(args, die, scale, width, height):
    heat = [[0.0] * width for _ in range(height)]
    worst = (0.0, 0.0, 0.0)
    with open(args.voltages) as handle:
        header = handle.readline().strip().split(",")
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop map: unexpected columns {header} in {args.voltages}")
        for line in handle:
            fields = line.rstrip("\n").rsplit(",", 3)
            x, y, volts = float(fields[1]), float(fields[2]), float(fields[3])
            loss = args.supply - volts if args.supply > 0 else volts
            pixel_x = min(width - 1, max(0, int((x - die[0]) * scale)))
            pixel_y = min(height - 1, max(0, int((y - die[1]) * scale)))
            heat[pixel_y][pixel_x] = max(heat[pixel_y][pixel_x], loss)
            if loss > worst[0]:
                worst = (loss, x, y)
    print(f"Drop: worst {1000 * worst[0]:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f})")
    return heat, args.full / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--report", help="global routing congestion report")
    parser.add_argument("--voltages", help="sign-off's voltage file of one supply")
    parser.add_argument("--supply", type=float, default=0.0, help="supply in volts, 0 for ground")
    parser.add_argument("--full", type=float, default=5.0, help="drop in mV drawn in full red")
    args = parser.parse_args()
    if bool(args.report) == bool(args.voltages):
        sys.exit("layout maps: give either --report or --voltages")

    die, macros = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    width = args.width
    heat, full = (congestion if args.report else drop)(args, die, scale, width, height)
    pixels = paint(heat, width, height, full)
    outline(pixels, width, height, die, scale, macros, sizes)
    write_png(args.out, width, height, pixels)
    print(f"Maps: wrote {args.out}")


if __name__ == "__main__":
    main()
