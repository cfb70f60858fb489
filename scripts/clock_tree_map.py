# -----------------------------------------------------------------------------
# clock_tree_map.py : picture of the core_clk tree by level
# -----------------------------------------------------------------------------
# openroad -python -exit scripts/clock_tree_map.py DB PNG
import struct
import sys
import zlib

import odb

SCALE = 4       # pixels per um
TEXT_SCALE = 2  # pixels per glyph dot
LEGEND_ROWS = 3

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
    "label": (210, 210, 210),
}
LEGEND = [
    ("line",    "clock trunk"),
    ("tap",     "root and branch buffers"),
    ("gate",    "unit gates and drivers"),
    ("leaf",    "leaf gates and buffers"),
    ("balance", "balance and SRAM buffers"),
    ("pad",     "delay pads"),
    ("flop",    "flops"),
    ("cell",    "standard cells"),
    ("macro",   "SRAM macros"),
]

# Glyphs are nine dots high, one bit mask a column with the top row in bit 0.
# Capitals stand on row 6, and descenders take rows 7 and 8.
GLYPHS = {
    "a": (0x020, 0x054, 0x054, 0x07C),
    "b": (0x07F, 0x044, 0x044, 0x038),
    "c": (0x038, 0x044, 0x044, 0x044),
    "d": (0x038, 0x044, 0x044, 0x07F),
    "e": (0x038, 0x054, 0x054, 0x058),
    "f": (0x07E, 0x005, 0x005),
    "g": (0x038, 0x144, 0x144, 0x0FC),
    "h": (0x07F, 0x004, 0x004, 0x078),
    "i": (0x07D,),
    "j": (0x100, 0x0FD),
    "k": (0x07F, 0x010, 0x028, 0x044),
    "l": (0x03F, 0x040),
    "m": (0x07C, 0x004, 0x07C, 0x004, 0x078),
    "n": (0x07C, 0x004, 0x004, 0x078),
    "o": (0x038, 0x044, 0x044, 0x038),
    "p": (0x1FC, 0x044, 0x044, 0x038),
    "q": (0x038, 0x044, 0x044, 0x1FC),
    "r": (0x07C, 0x008, 0x004, 0x004),
    "s": (0x048, 0x054, 0x054, 0x024),
    "t": (0x004, 0x03F, 0x044),
    "u": (0x03C, 0x040, 0x040, 0x07C),
    "v": (0x00C, 0x030, 0x040, 0x030, 0x00C),
    "w": (0x03C, 0x040, 0x038, 0x040, 0x03C),
    "x": (0x06C, 0x010, 0x010, 0x06C),
    "y": (0x03C, 0x140, 0x140, 0x0FC),
    "z": (0x064, 0x054, 0x054, 0x04C),
    "A": (0x07E, 0x009, 0x009, 0x009, 0x07E),
    "M": (0x07F, 0x002, 0x00C, 0x002, 0x07F),
    "R": (0x07F, 0x009, 0x019, 0x029, 0x046),
    "S": (0x026, 0x049, 0x049, 0x049, 0x032),
    " ": (0x000, 0x000),
}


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
    row_pitch = 11 * TEXT_SCALE
    legend_height = LEGEND_ROWS * row_pitch + 8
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

    def label(x, y, text):
        for character in text:
            for column, bits in enumerate(GLYPHS[character]):
                left = x + column * TEXT_SCALE
                for row in range(9):
                    if bits >> row & 1:
                        top = y + row * TEXT_SCALE
                        box(left, top, left + TEXT_SCALE - 1, top + TEXT_SCALE - 1, COLOURS["label"])
            x += (len(GLYPHS[character]) + 1) * TEXT_SCALE
        return x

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

    # Legend: swatch and name in columns along the bottom
    columns = (len(LEGEND) + LEGEND_ROWS - 1) // LEGEND_ROWS
    step = width // columns
    for index, (kind, name) in enumerate(LEGEND):
        x = index // LEGEND_ROWS * step + 8
        y = height - legend_height + 6 + index % LEGEND_ROWS * row_pitch
        box(x, y + 2, x + 6 * TEXT_SCALE - 1, y + 7 * TEXT_SCALE - 1, COLOURS[kind], fill=kind != "macro")
        if label(x + 10 * TEXT_SCALE, y, name) > x + step - 8:
            sys.exit(f"clock_tree_map: legend name '{name}' runs into the next column")
    write_png(picture, width, height, pixels)


main()
