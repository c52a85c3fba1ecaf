"""Picture of a routed database's detailed-routing markers over its floorplan.

Usage: openroad -python -exit scripts/marker_picture.py DATABASE.odb DRC_REPORT OUT.png [--scale PX_PER_UM]

The die outline in black, hardened blocks and SRAMs in grey, and each marker
of the router's report (bounding box centre) as a red square, shorts in
magenta. Writes the PNG with zlib alone. Exits 1 when the report has no
marker that can be read, or a marker line cannot be parsed.
"""
import re
import struct
import sys
import zlib

import odb


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    args = sys.argv[1:]
    scale = 2.0
    if "--scale" in args:
        index = args.index("--scale")
        scale = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    database, report, out = args

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / unit * scale) + 1
    height = int(die.yMax() / unit * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * width * 3
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit, (200, 200, 200))
    fill(0, 0, width / scale, 1 / scale, (0, 0, 0))
    fill(0, height / scale - 1 / scale, width / scale, height / scale, (0, 0, 0))
    fill(0, 0, 1 / scale, height / scale, (0, 0, 0))
    fill(width / scale - 1 / scale, 0, width / scale, height / scale, (0, 0, 0))

    text = open(report).read()
    entries = text.split("violation type:")[1:]
    count = 0
    for entry in entries:
        match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", entry)
        if match is None:
            sys.exit(f"marker_picture: FAIL, a marker without a bounding box in {report}")
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        colour = (200, 0, 200) if entry.strip().startswith("Short") else (220, 0, 0)
        fill(x - 1, y - 1, x + 1, y + 1, colour)
        count += 1
    if count == 0:
        sys.exit(f"marker_picture: FAIL, no marker in {report}")
    write_png(out, width, height, pixels)
    print(f"marker_picture: {count} markers drawn on {width} x {height} pixels in {out}")


main()
