import collections
import csv
import os
import re
import sys

import odb

MACRO_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram_(lo|hi)\.u_macro$")
FILL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
KINDS = ("flop", "clock", "buffer", "logic")

base_path, eco_path, table_path = sys.argv[1:4]


def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"eco picture: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"eco picture: {path} holds no block")
    return db, chip.getBlock()


# Each database takes its own dbDatabase, because both stay open at once.
base_db, base = open_block(base_path)
eco_db, eco = open_block(eco_path)
dbu = eco.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def corners(box):
    return [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]


# MACROS
macros = {}
for inst in eco.getInsts():
    match = MACRO_NAME.search(inst.getName())
    if match:
        macros[f"{match.group(1)}{match.group(2)}"] = inst.getBBox()
banks = collections.Counter(name[:-2] for name in macros)
if not macros or any(count != 2 for count in banks.values()):
    sys.exit(f"eco picture: {eco_path} has no bank macros in pairs")


# CELL KIND
# A buffer or gate that drives a clock pin, such as a delay buffer ahead of a flop, is a clock cell
# whatever its master.
def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isOutputSignal():
            continue
        if net.getSigType() == "CLOCK":
            return True
        if any(load.getMTerm().getName() == "CLK" and load.isInputSignal() for load in net.getITerms()):
            return True
    return False


def kind_of(inst):
    master = inst.getMaster().getName()
    if FLOP_MASTER.match(master):
        return "flop"
    if master.startswith("ICG") or drives_clock(inst):
        return "clock"
    if BUFFER_MASTER.match(master):
        return "buffer"
    return "logic"


# COMPARISON
# Fill, tap and decap cells are left out of every count, because fill is removed for the ECO's
# placement and inserted again after its routing.
def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if not FILL_MASTER.match(inst.getMaster().getName())}


base_cells = cells(base)
eco_cells = cells(eco)
new = sorted(name for name in eco_cells if name not in base_cells)
removed = [name for name in base_cells if name not in eco_cells]
moved = 0
resized = 0
for name, inst in eco_cells.items():
    old = base_cells.get(name)
    if old is None:
        continue
    if inst.getLocation() != old.getLocation():
        moved += 1
    if inst.getMaster().getName() != old.getMaster().getName():
        resized += 1

# TABLE
kinds = collections.Counter()
with open(table_path, "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(["kind", "name", "master", "x0", "y0", "x1", "y1"])
    writer.writerow(["die", "", ""] + corners(eco.getDieArea()))
    for name, box in sorted(macros.items()):
        writer.writerow(["macro", name, ""] + corners(box))
    for name in new:
        inst = eco_cells[name]
        kind = kind_of(inst)
        kinds[kind] += 1
        writer.writerow([kind, name, inst.getMaster().getName()] + corners(inst.getBBox()))

split = ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS)
print(f"eco picture: {len(new)} new cells ({split})")
print(f"eco picture: {len(removed)} removed, {moved} moved, {resized} resized of {len(base_cells)} release cells")
print(f"eco picture: {len(macros)} macros, table {table_path}")
