import json
import sys

source, report, target = sys.argv[1:4]
changed = {name.replace("\\", "") for name in json.load(open(report))["touched_nets"]}
names = {}
kept = dropped = 0
with open(source) as spef, open(target, "w") as out:
    section = "header"
    skipping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and line.startswith("*") and not line[1:2].isdigit():
            section = "body"
        if section == "names" and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        if line.startswith("*D_NET"):
            name = names.get(line.split()[1], line.split()[1])
            skipping = name in changed
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if line.startswith("*END"):
            skipping = False
print(f"filter spef: {kept} nets kept, {dropped} dropped")
if kept == 0:
    sys.exit("filter spef: no net kept")
