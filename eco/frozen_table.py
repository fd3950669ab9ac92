import json
import sys

report, target = sys.argv[1:3]
patch = json.load(open(report))


def plain(name):
    return name.replace("\\", "")


removed = sorted(plain(cell["name"]) for cell in patch["removed"])
flops = sorted(plain(name) for name in patch["new_registers"])


def listing(names):
    return "".join(f'    "{name}",\n' for name in names)


with open(target, "w") as table:
    table.write(f"""# Written by eco/frozen_table.py from the counter ECO's patch report ({len(removed)} swept cells,
# {len(flops)} new flops); 'make eco-frozen-table' writes it again.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the named cells of release 1.1 are the old read multiplexer and decode, swept as dead once the changed registers took their new cones; the new flops are the counters, the clear pulse and rdata[29:22], added as sinks of existing clock leaves"
except = [
{listing(removed)}{listing(flops)}]
""")
print(f"{target}: {len(removed)} swept cells and {len(flops)} new flops excepted")
