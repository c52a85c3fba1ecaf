"""Picture of the routed top with its cells coloured by region, as a PNG.

Usage: python3 scripts/region_picture.py TOP.def OUT.png LEF [LEF ...] [--width PIXELS]

Reads the top's DEF (flow/gre_top/write_def.tcl writes it from a database) and
the cells' sizes from the LEFs, and draws the L outline, the eight partitions
(grey, outlined) and every top-level cell other than fill, tap and decap
cells, coloured by the region that its centre lies in:
  spine A, B, C, D  blue, orange, green, purple (the channel between a facing
                    pair of partitions)
  cross channel     red (between the south row and the north row)
  hub               gold (north row, east of the last partition)
  elsewhere         grey (the plain channels and the edges)
The regions come from the partitions' places, not from names. The supply mesh
and the wires are not drawn. No library outside Python's own is used: the
PNG is written with zlib.
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "A": (31, 119, 180),
    "B": (255, 127, 14),
    "C": (44, 160, 44),
    "D": (148, 103, 189),
    "cross": (214, 39, 40),
    "hub": (200, 160, 0),
    "other": (110, 110, 110),
}
BACKGROUND = (255, 255, 255)
DIE = (238, 238, 238)
PARTITION = (200, 200, 200)
PARTITION_EDGE = (60, 60, 60)
SKIPPED = re.compile(r"FILLER|TAPCELL|DECAP", re.IGNORECASE)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("region_picture: no COMPONENTS section in " + path)
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lefs)
    die, components = read_def(arguments.def_file)
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    die_w = max(x for x, _ in die)
    die_h = max(y for _, y in die)

    boxes = []
    partitions = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master == "qr_engine":
            partitions[name] = (x, y, x + w, y + h)
        elif not SKIPPED.search(master):
            boxes.append((x, y, x + w, y + h))
    if missing:
        sys.exit("region_picture: no LEF size for " + " ".join(sorted(missing)))
    if len(partitions) != 8:
        sys.exit("region_picture: %d partitions in the DEF, not 8" % len(partitions))

    # Rows and channels from the partitions' places
    rows = sorted({round(box[1], 2) for box in partitions.values()})
    south = [box for box in partitions.values() if round(box[1], 2) == rows[0]]
    north = [box for box in partitions.values() if round(box[1], 2) == rows[-1]]
    cross_y0 = max(box[3] for box in south)
    cross_y1 = min(box[1] for box in north)
    pairs = [("A", "u_qr_0", "u_qr_1"), ("B", "u_qr_2", "u_qr_3"), ("C", "u_qr_4", "u_qr_5"), ("D", "u_qr_6", "u_qr_7")]
    spines = []
    for spine, left, right in pairs:
        lbox, rbox = partitions[left], partitions[right]
        spines.append((spine, lbox[2], rbox[0], min(lbox[1], rbox[1]), max(lbox[3], rbox[3])))
    hub_x0 = max(box[2] for box in north)

    def region(cx, cy):
        if cross_y0 <= cy <= cross_y1:
            return "cross"
        for spine, sx0, sx1, sy0, sy1 in spines:
            if sx0 <= cx <= sx1 and sy0 <= cy <= sy1:
                return spine
        if cy > cross_y1 and cx >= hub_x0:
            return "hub"
        return "other"

    scale = arguments.width / die_w
    width = arguments.width
    height = int(round(die_h * scale))
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int(x0 * scale))
        px1 = min(width - 1, max(px0, int(x1 * scale)))
        py0 = max(0, int(y0 * scale))
        py1 = min(height - 1, max(py0, int(y1 * scale)))
        row_bytes = bytes(colour) * (px1 - px0 + 1)
        for py in range(py0, py1 + 1):
            # Image rows run from the top
            pixels[height - 1 - py][3 * px0:3 * (px1 + 1)] = row_bytes

    # The L: the die's polygon, filled row by row
    edges = list(zip(die, die[1:] + die[:1]))
    for py in range(height):
        y = (py + 0.5) / scale
        crossings = sorted(xa + (y - ya) * (xb - xa) / (yb - ya)
                           for (xa, ya), (xb, yb) in edges if (ya <= y < yb) or (yb <= y < ya))
        for xa, xb in zip(crossings[::2], crossings[1::2]):
            fill(xa, y, xb, y, DIE)
    for box in partitions.values():
        fill(*box, PARTITION_EDGE)
        inset = 1.5 / scale
        fill(box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset, PARTITION)
    counts = {key: 0 for key in COLOURS}
    for x0, y0, x1, y1 in boxes:
        key = region((x0 + x1) / 2, (y0 + y1) / 2)
        counts[key] += 1
        fill(x0, y0, x1, y1, COLOURS[key])

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(arguments.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print("region_picture: %d cells drawn (%s), 8 partitions, %.1f x %.1f um at %d x %d pixels" % (
        len(boxes), ", ".join("%s %d" % (key, counts[key]) for key in COLOURS), die_w, die_h, width, height))


main()
