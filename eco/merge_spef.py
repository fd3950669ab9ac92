"""Adds to an extracted SPEF the estimated wires of every net that it lacks.

merge_spef.py EXTRACTED ESTIMATED TARGET: TARGET is EXTRACTED with, before its end, the D_NET of each net
of ESTIMATED (a SPEF that estimate_parasitics wrote, names in full) that EXTRACTED has no D_NET for,
in EXTRACTED's units.
"""
import re
import sys

UNITS = {"T_UNIT": {"PS": 1e-12, "NS": 1e-9}, "C_UNIT": {"FF": 1e-15, "PF": 1e-12},
         "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def units(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0][1:] in UNITS:
            found[fields[0][1:]] = float(fields[1]) * UNITS[fields[0][1:]][fields[2]]
        if line.startswith("*D_NET"):
            break
    if set(found) != set(UNITS):
        sys.exit(f"merge spef: units missing, found {sorted(found)}")
    return found


extracted_path, estimated_path, target_path = sys.argv[1:4]
extracted = open(extracted_path).read().splitlines(keepends=True)
estimated = open(estimated_path).read().splitlines(keepends=True)
to_units, from_units = units(extracted), units(estimated)
cap_scale = from_units["C_UNIT"] / to_units["C_UNIT"]
res_scale = from_units["R_UNIT"] / to_units["R_UNIT"]

names = {}
present = set()
section = "header"
for line in extracted:
    if line.startswith("*NAME_MAP"):
        section = "names"
    elif section == "names" and line[1:2].isdigit():
        index, name = line.split(None, 1)
        names[index] = name.strip()
    if line.startswith("*D_NET"):
        token = line.split()[1]
        present.add(names.get(token, token).replace("\\", ""))
if not present:
    sys.exit("merge spef: the extracted SPEF has no net")

added = []
block = None
part = None
for line in estimated:
    if line.startswith("*D_NET"):
        fields = line.split()
        block = [] if fields[1].replace("\\", "") not in present else None
        if block is not None:
            block.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:.6g}\n")
        part = None
        continue
    if block is None:
        continue
    if line.startswith("*END"):
        block.append(line)
        added.append("".join(block))
        block = None
        continue
    if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
        part = line.strip()
        block.append(line)
        continue
    fields = line.split()
    if part == "*CAP" and len(fields) in (3, 4):
        fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
        block.append(" ".join(fields) + "\n")
    elif part == "*RES" and len(fields) == 4:
        fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
        block.append(" ".join(fields) + "\n")
    else:
        block.append(line)

with open(target_path, "w") as out:
    out.writelines(extracted)
    if not extracted[-1].endswith("\n"):
        out.write("\n")
    out.write("\n")
    out.writelines(added)
print(f"merge spef: {len(present)} extracted nets, {len(added)} nets added from the estimate")
if not added:
    sys.exit("merge spef: the estimate added no net")
