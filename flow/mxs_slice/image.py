# Placement picture of a slice database. A router report given as a third
# argument draws each marker as a black square of 1.5 um around its box.

import os
import re
import struct
import sys
import zlib

import odb

SCALE = 4
COLORS = {
    "u_ingress": (220, 60, 60),
    "u_crc": (240, 150, 40),
    "u_buffer": (40, 160, 70),
    "u_egress": (60, 90, 220),
    "g_voq": (150, 60, 200),
    "u_scheduler": (230, 60, 200),
    "u_fanout": (0, 170, 190),
    "u_free_list": (150, 120, 40),
    "u_regs": (110, 110, 110),
}
LOGIC = (185, 185, 185)
MARKER = (0, 0, 0)
MACRO = (235, 235, 215)
EDGE = (40, 40, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() * SCALE / dbu) + 1
    height = int(die.dy() * SCALE / dbu) + 1
    pixels = bytearray([255] * width * height * 3)

    # Fill a box, north up
    def fill(box, color, border=False):
        x0 = int(box.xMin() * SCALE / dbu)
        x1 = max(x0 + 1, int(box.xMax() * SCALE / dbu))
        y0 = int(box.yMin() * SCALE / dbu)
        y1 = max(y0 + 1, int(box.yMax() * SCALE / dbu))
        for y in range(max(y0, 0), min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1, width)):
                edge = border and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(EDGE if edge else color)

    # Draw macros, then cells coloured by the module they came from
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, border=True)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        module = inst.getName().split(".")[0].split("[")[0].lstrip("\\")
        fill(inst.getBBox(), COLORS.get(module, LOGIC))

    # Router markers, from the report's "bbox = (x0, y0) - (x1, y1)" lines
    if len(sys.argv) > 3:
        boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
                           open(sys.argv[3]).read())
        for x0, y0, x1, y1 in boxes:
            cx = (float(x0) + float(x1)) / 2
            cy = (float(y0) + float(y1)) / 2
            fill(odb.Rect(int((cx - 0.75) * dbu), int((cy - 0.75) * dbu),
                          int((cx + 0.75) * dbu), int((cy + 0.75) * dbu)), MARKER)
        print(f"Drew {len(boxes)} router markers", flush=True)

    write_png(path, width, height, pixels)
    print(f"Wrote {path} ({width} x {height})", flush=True)
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
