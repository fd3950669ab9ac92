import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;")
VALUES = re.compile(r"values\(([^)]*)\)")
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def tables(path):
    found = {}
    area = None
    stack = []
    pin = related = kind = None
    table = None
    for line in open(path):
        match = GROUP.match(line)
        if match:
            group, argument = match.groups()
            stack.append(group)
            if group == "pin":
                pin = argument.strip().strip('"')
            elif group == "timing":
                related = kind = None
            elif group in TABLES:
                table = group
            continue
        if line.strip().startswith("area") and len(stack) == 2:
            area = float(line.split(":")[1].strip(" ;\n"))
        attribute = ATTRIBUTE.match(line)
        if attribute:
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            else:
                kind = attribute.group(2)
        values = VALUES.search(line)
        if values and table:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
            found[(pin, related, kind, table)] = numbers
        closing = line.count("}")
        for _ in range(closing):
            if stack:
                group = stack.pop()
                if group in TABLES:
                    table = None
    if not found:
        sys.exit(f"compare views: no timing tables in {path}")
    return found, area


old, new = sys.argv[1:3]
old_tables, old_area = tables(old)
new_tables, new_area = tables(new)
missing = sorted(set(old_tables) ^ set(new_tables))
changes = []
for key in sorted(set(old_tables) & set(new_tables)):
    if len(old_tables[key]) != len(new_tables[key]):
        sys.exit(f"compare views: table sizes differ for {key}")
    shift = max((b - a for a, b in zip(old_tables[key], new_tables[key])), key=abs)
    changes.append((abs(shift), shift, key))
changes.sort(reverse=True)
moved = [change for change in changes if change[0] > 1.0]
print(f"compare views: {len(changes)} tables in both, {len(missing)} in one only, {len(moved)} moved by more than 1 ps")
print(f"compare views: area {old_area} -> {new_area} um2")
for _, shift, (pin, related, kind, table) in changes[:int(sys.argv[3]) if len(sys.argv) > 3 else 8]:
    print(f"  {shift:+8.2f} ps  {pin} from {related} ({kind}, {table})")
for key in missing:
    print(f"  only in {'the first' if key in old_tables else 'the second'}: {key}")
