import sys

import odb

KEY = "slvt"
LIMIT = 0.25
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER")


def main():
    if len(sys.argv) != 2:
        print(f"FAIL {KEY} usage: check_slvt.py DATABASE")
        sys.exit(1)
    database = sys.argv[1]
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        print(f"FAIL {KEY} cannot read {database}")
        sys.exit(1)
    print(f"read: {database}")
    block = db.getChip().getBlock()

    # STANDARD CELLS BY THRESHOLD
    # Taps, fill and decap are left out, as are macros. The suffix gives the threshold: _L, _R or _SL.
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_ONLY:
            physical += 1
            continue
        threshold = master.getName().rsplit("_", 1)[-1]
        if threshold in counts:
            counts[threshold] += 1
        else:
            unknown.append(master.getName())
    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL {KEY} {len(unknown)} cells of no known threshold, such as {unknown[:1]}, of {total}")
        sys.exit(1)

    print(f"standard cells: {total} (taps, fill and decap left out: {physical})")
    for threshold, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"  {name:5s} {counts[threshold]:7d}  {100 * counts[threshold] / total:5.1f}%")
    share = counts["SL"] / total
    figure = f"SLVT {100 * share:.1f}% of {total} standard cells, limit {100 * LIMIT:.0f}%"
    print(f"{'PASS' if share <= LIMIT else 'FAIL'} {KEY} {figure}")
    sys.exit(0 if share <= LIMIT else 1)


main()
