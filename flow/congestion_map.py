"""Congestion map of a global route: python3 flow/congestion_map.py DEF REPORT PICTURE.png

The SRAMs are drawn grey from the DEF, and every gcell edge of the router's congestion report
in red, darker with more tracks over capacity (horizontal edges in the red channel's upper
rows of the cell, vertical ones in its lower rows are not told apart).
"""
import re
import struct
import sys
import zlib

import numpy

WIDTH = 640
SRAM_SIZES = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (sky130_sram_\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        width, height = SRAM_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
    return die, macros


def read_report(path):
    edges = []
    kind = None
    over = 0
    for line in open(path):
        found = re.match(r"violation type: (\w+)", line)
        if found:
            kind = found.group(1)
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            over = int(found.group(2)) - int(found.group(1))
        found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if found:
            edges.append((kind, over, [float(v) for v in found.groups()]))
    return edges


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, picture = sys.argv[1:4]
    (x0, y0, x1, y1), macros = read_def(def_path)
    scale = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)

    def box(bx0, by0, bx1, by1):
        c0 = max(0, int((bx0 - x0) * scale))
        c1 = min(WIDTH, max(c0 + 1, int((bx1 - x0) * scale)))
        r0 = max(0, height - int((by1 - y0) * scale))
        r1 = min(height, max(r0 + 1, height - int((by0 - y0) * scale)))
        return slice(r0, r1), slice(c0, c1)

    for mx, my, mw, mh in macros:
        pixels[box(mx, my, mx + mw, my + mh)] = (200, 200, 200)

    # Overflow per pixel, the largest of the edges that fall on it
    overflow = numpy.zeros((height, WIDTH))
    for kind, over, (ex0, ey0, ex1, ey1) in read_report(report_path):
        rows, cols = box(ex0, ey0, ex1, ey1)
        overflow[rows, cols] = numpy.maximum(overflow[rows, cols], over)
    hot = overflow > 0
    level = numpy.clip(overflow / 8.0, 0.25, 1.0)
    pixels[hot, 0] = 255
    pixels[hot, 1] = (220 * (1 - level[hot])).astype(numpy.uint8)
    pixels[hot, 2] = 0

    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 0
    write_png(picture, pixels)
    print(f"{picture}: {WIDTH} x {height} px, {int(hot.sum())} px over capacity")


main()
