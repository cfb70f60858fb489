#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views_gds.py : filler and tap cells in the hand-off GDS
# -----------------------------------------------------------------------------
# check_views_gds.py GDS DEF
import re
import sys

import klayout.db as db

gds_path, def_path = sys.argv[1:3]
physical = re.compile(r"^(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_")
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL  {text}")


# Physical-only instances placed in the final DEF
placed = {}
with open(def_path) as stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            master = line.split()[2]
            if physical.match(master):
                placed[master] = placed.get(master, 0) + 1

if not placed:
    fail(f"{def_path}: no filler or tap cell in COMPONENTS")

# Instances of the same masters in the GDS top cell, each drawn
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path}: {len(tops)} top cells")
    sys.exit(1)

streamed = {}
for instance in tops[0].each_inst():
    cell = instance.cell
    if physical.match(cell.name):
        streamed[cell.name] = streamed.get(cell.name, 0) + instance.size()
        if cell.bbox().empty():
            fail(f"{cell.name} is empty in the GDS")

print(f"{'master':<28} {'DEF':>8} {'GDS':>8}")
for master in sorted(set(placed) | set(streamed)):
    count_def = placed.get(master, 0)
    count_gds = streamed.get(master, 0)
    print(f"{master:<28} {count_def:>8} {count_gds:>8}")
    if count_def != count_gds:
        fail(f"{master}: {count_def} placed, {count_gds} in the GDS")

if failures:
    print(f"FAIL  {failures} GDS checks")
    sys.exit(1)
print(f"PASS  GDS holds all {sum(placed.values())} filler and tap cells of the final DEF")
