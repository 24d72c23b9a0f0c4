"""Draw a placed database as a small PNG: SRAMs, scan flops, other cells.

Run with OpenROAD's Python: openroad -python -exit flow/placement_png.py DB PNG [WIDTH]
"""
import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (90, 90, 90),
    "scan": (200, 40, 40),
    "hold": (30, 150, 30),
    "cell": (120, 150, 210),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    database, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(box, colour):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[3 * x:3 * x + 3] = bytes(colour)

    fill(block.getCoreArea(), COLOURS["core"])
    order = {"cell": 0, "hold": 1, "scan": 2, "macro": 3}
    shapes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        name = master.getName()
        if master.isBlock():
            kind = "macro"
        elif name.startswith(("SDF", "DLL", "DHL")):
            kind = "scan"
        elif name.startswith("HB") or inst.getName().startswith("hold"):
            kind = "hold"
        else:
            kind = "cell"
        shapes.append((order[kind], inst.getBBox(), kind))
    for _, box, kind in sorted(shapes, key=lambda item: item[0]):
        fill(box, COLOURS[kind])
    write_png(png, width, height, pixels)
    print(f"{png}: {width} x {height}, {len(shapes)} instances")


main()
