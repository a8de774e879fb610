#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of global_route -congestion_report_file")
parser.add_argument("boxes", help="die and macro boxes written by scripts/layout_picture.tcl")
parser.add_argument("png")
parser.add_argument("--scale", type=float, default=0.4, help="pixels per micron")
args = parser.parse_args()

# die and macros
die = None
macros = []
with open(args.boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{args.boxes}: cannot read '{line.strip()}'")
        box = [float(value) for value in fields[2:]]
        if fields[0] == "die":
            die = box
        elif fields[0] == "macro":
            macros.append(box)
if die is None:
    sys.exit(f"{args.boxes} has no die box")

# overflowed gcells
# The report lists each overflowed gcell as a violation with its direction, its overflow and its box.
cells = []
kind = None
overflow = None
with open(args.report) as handle:
    for line in handle:
        if line.startswith("violation type:"):
            if "Horizontal" in line:
                kind = "H"
            elif "Vertical" in line:
                kind = "V"
            else:
                sys.exit(f"{args.report}: unknown violation '{line.strip()}'")
            overflow = None
            continue
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            if kind is None or overflow is None:
                sys.exit(f"{args.report}: box without direction or overflow")
            cells.append((kind, overflow, *[float(value) for value in match.groups()]))
            kind = None
            overflow = None
        elif line.strip() and not line.lstrip().startswith(("srcs:", "comment:")):
            sys.exit(f"{args.report}: cannot read '{line.strip()}'")

width = int((die[2] - die[0]) * args.scale) + 1
height = int((die[3] - die[1]) * args.scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, rgb):
    x0, y0, x1, y1 = box
    for row in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
            line[column] = rgb


for box in macros:
    fill(box, (200, 200, 200))
# horizontal overflow in red, vertical in blue, darker with more overflow
for kind, amount, *box in sorted(cells, key=lambda cell: cell[1]):
    shade = max(0, 200 - 50 * amount)
    fill(box, (255, shade, shade) if kind == "H" else (shade, shade, 255))

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(name, data):
    body = name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
horizontal = sum(cell[1] for cell in cells if cell[0] == "H")
vertical = sum(cell[1] for cell in cells if cell[0] == "V")
print(f"{len(cells)} overflowed gcells, overflow {horizontal} horizontal and {vertical} vertical")
