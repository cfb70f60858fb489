# -----------------------------------------------------------------------------
# clock_tree_map.py : picture of the core_clk tree by level
# -----------------------------------------------------------------------------
# openroad -python -exit scripts/clock_tree_map.py DB PNG
import struct
import sys
import zlib

import odb

SCALE = 4  # pixels per um

COLOURS = {
    "outline": (120, 120, 120),
    "macro": (70, 70, 90),
    "cell": (38, 38, 44),
    "flop": (80, 80, 80),
    "line": (230, 60, 50),
    "tap": (255, 200, 0),
    "gate": (60, 200, 90),
    "leaf": (70, 140, 255),
    "balance": (200, 90, 230),
    "pad": (150, 150, 150),
}
LEGEND = ["line", "tap", "gate", "leaf", "balance", "pad", "flop", "macro"]


def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if name.startswith("ctree_core_clk_"):
        part = name[len("ctree_core_clk_"):].split("_")[0]
        return {"trunk": "line", "top": "tap", "tap": "tap", "balance": "balance", "macro": "balance",
                "pad": "pad", "leaf": "leaf", "driver": "gate"}.get(part)
    if master.getName().startswith("ICG"):
        return "leaf" if "_clone_" in name or "u_clock_gate" not in name else "gate"
    if master.isSequential():
        return "flop"
    if master.isCore() and not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        return "cell"
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    legend_height = 14
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1 + legend_height
    pixels = bytearray(width * height * 3)

    def box(x0, y0, x1, y1, colour, fill=True):
        x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or y in (y0, y1) or x in (x0, x1):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    def to_pixel(x, y):
        return int(x / dbu * SCALE), height - 1 - legend_height - int(y / dbu * SCALE)

    # Outline and macros first, flops, then the tree from the leaves up
    x0, y0 = to_pixel(die.xMin(), die.yMin())
    x1, y1 = to_pixel(die.xMax(), die.yMax())
    box(x0, y0, x1, y1, COLOURS["outline"], fill=False)
    order = {"macro": 0, "cell": 1, "flop": 2, "pad": 3, "leaf": 4, "balance": 5, "gate": 6, "tap": 7, "line": 8}
    placed = []
    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind:
            placed.append((order[kind], kind, inst))
    for _, kind, inst in sorted(placed, key=lambda entry: entry[0]):
        bbox = inst.getBBox()
        if kind == "macro":
            box(*to_pixel(bbox.xMin(), bbox.yMin()), *to_pixel(bbox.xMax(), bbox.yMax()), COLOURS["macro"], fill=False)
            continue
        x, y = to_pixel((bbox.xMin() + bbox.xMax()) // 2, (bbox.yMin() + bbox.yMax()) // 2)
        size = {"cell": 0, "flop": 0, "pad": 1, "leaf": 1, "balance": 2, "gate": 2, "tap": 4, "line": 4}[kind]
        box(x - size, y - size, x + size, y + size, COLOURS[kind])

    # Legend: one swatch for each kind along the bottom
    step = width // len(LEGEND)
    for index, kind in enumerate(LEGEND):
        box(index * step + 4, height - 10, index * step + 14, height - 3, COLOURS[kind])
    write_png(picture, width, height, pixels)


main()
