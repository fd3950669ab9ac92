import re
import sys

import odb

KEY = "utilization"
TARGET = 48.0
TOLERANCE = 1.0


def finish(passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {figure}")
    sys.exit(0 if passed else 1)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        finish(False, f"cannot read {path}")
    print(f"read: {path}")
    return db.getChip().getBlock()


def utilization(block):
    """Cells, taps and macros over the core, in percent; fill and decap are left out."""
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area, core


def setting(script):
    """The starting utilization that the committed floorplan script sizes the core for."""
    with open(script) as source:
        values = re.findall(r"^\s*set\s+utilization\s+([0-9.]+)\s*$", source.read(), re.M)
    if len(values) != 1:
        finish(False, f"{script} sets the utilization {len(values)} times, expected once")
    print(f"read: {script}")
    return 100.0 * float(values[0])


def main():
    if len(sys.argv) != 4:
        finish(False, "usage: check_utilization.py DATABASE FLOORPLAN_DATABASE FLOORPLAN_SCRIPT")
    database, floorplan_database, floorplan_script = sys.argv[1:]

    set_value = setting(floorplan_script)
    start, start_core = utilization(load(floorplan_database))
    block = load(database)
    now, core = utilization(block)
    dbu = block.getDbUnitsPerMicron()

    print(f"floorplan setting: {set_value:.1f}%")
    print(f"starting utilization at the floorplan: {start:.2f}% of {start_core.dx() / dbu:.3f} x {start_core.dy() / dbu:.3f} um")
    print(f"utilization now: {now:.2f}% (cells, taps and macros over the core)")

    failures = []
    if abs(set_value - TARGET) > TOLERANCE:
        failures.append(f"the floorplan is set for {set_value:.1f}%")
    if abs(start - TARGET) > TOLERANCE:
        failures.append(f"the floorplan starts at {start:.2f}%")
    if (core.xMin(), core.yMin(), core.xMax(), core.yMax()) != (start_core.xMin(), start_core.yMin(), start_core.xMax(), start_core.yMax()):
        failures.append("the core differs from the floorplan's")
    for failure in failures:
        print(failure)
    finish(not failures, f"starting utilization {start:.2f}% (set {set_value:.1f}%, target {TARGET:.0f} +/- {TOLERANCE:.0f}), now {now:.2f}%")


main()
