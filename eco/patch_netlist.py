import argparse
import collections
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--base-synth", required=True)
parser.add_argument("--eco-synth", required=True)
parser.add_argument("--base-generic", required=True)
parser.add_argument("--eco-generic", required=True)
parser.add_argument("--top", default="masirah_ere")
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--prefix", default="eco_counters")
parser.add_argument("--leaf-limit", type=int, default=2, help="new flops on one clock leaf at most")
args = parser.parse_args()
sys.setrecursionlimit(100000)

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# PIN DIRECTIONS
directions = {}
for library in db.getLibs():
    for master in library.getMasters():
        pins = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
            pins[mterm.getName()] = direction
            pins[mterm.getName().split("[")[0]] = direction
        directions[master.getName()] = pins

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")


# The database escapes the brackets of instance names; ports keep them plain.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_boundary(master):
    return bool(BOUNDARY.match(master))


# Yosys writes attributes, which the netlist reader does not take, so a plain copy is read.
def read_netlist(path):
    plain = os.path.join(os.path.dirname(os.path.abspath(args.report)), os.path.basename(path) + ".plain")
    with open(path) as source, open(plain, "w") as target:
        target.write(re.sub(r"\(\*.*?\*\)", "", source.read()))
    return Netlist(plain, directions)


base = read_netlist(args.base_synth)
eco = read_netlist(args.eco_synth)


# CHANGED REGISTERS
# The two mapped netlists differ far beyond the patch, since ABC maps the whole design at once. Which
# registers changed is decided on generic gate netlists of both designs, written before mapping, where
# logic that the patch did not touch comes out the same. A net's signature there is its driving gate's
# type and its inputs' signatures, down to registers, macros and ports, which are named.
def mapped_key(name):
    return name.rsplit("$_", 1)[0] if "$_" in name else name


# A register is named by the one public name of its output that its mapped cell took, so that a flop
# which 1.1's synthesis merged with others keeps one identity.
def generic_registers(path, mapped):
    module = json.load(open(path))["modules"][args.top]
    mapped_keys = {mapped_key(name) for name, (master, pins) in mapped.instances.items() if is_boundary(master)}
    names = {}
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        bits = entry["bits"]
        offset = entry.get("offset", 0)
        for index, bit in enumerate(bits):
            key = name if len(bits) == 1 else f"{name}[{offset + index}]"
            names.setdefault(bit, []).append(key)
    drivers = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for index, bit in enumerate(entry["bits"]):
                drivers[bit] = ("port", port if len(entry["bits"]) == 1 else f"{port}[{index}]")
    registers = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        boundary = not kind.startswith("$") or "DFF" in kind or "DLATCH" in kind
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        if boundary:
            if kind.startswith("$"):
                keys = names.get(cell["connections"]["Q"][0], [name])
            else:
                keys = [name]
            identity = [key for key in keys if key in mapped_keys]
            if len(identity) != 1:
                sys.exit(f"eco patch: {path}: register {keys[0]} matches {len(identity)} mapped cells")
            registers[name] = (kind, cell, identity)
        for pin in outputs:
            for index, bit in enumerate(cell["connections"][pin]):
                drivers[bit] = ("cell", name, pin, index)
    memo = {}

    def signature(bit):
        if isinstance(bit, str):
            return ("constant", bit)
        if bit in memo:
            return memo[bit]
        memo[bit] = ("loop", bit)
        driver = drivers.get(bit)
        if driver is None:
            result = ("undriven",)
        elif driver[0] == "port":
            result = driver
        else:
            name, pin, index = driver[1:]
            if name in registers:
                result = ("register", registers[name][2][0], pin, index)
            else:
                cell = module["cells"][name]
                result = (cell["type"], pin, index, tuple(
                    (input_pin, tuple(signature(b) for b in bits))
                    for input_pin, bits in sorted(cell["connections"].items())
                    if cell["port_directions"][input_pin] == "input"))
        memo[bit] = hash(result)
        return memo[bit]

    entries = []
    for name, (kind, cell, keys) in registers.items():
        inputs = tuple((pin, tuple(signature(b) for b in bits)) for pin, bits in sorted(cell["connections"].items())
                       if cell["port_directions"][pin] == "input")
        entries.append((set(keys), (kind, inputs)))
    outputs = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "output":
            outputs[port] = tuple(signature(b) for b in entry["bits"])
    return entries, outputs


base_generic, base_outputs = generic_registers(args.base_generic, base)
eco_generic, eco_outputs = generic_registers(args.eco_generic, eco)
base_by_key = {key: entry for keys, entry in base_generic for key in keys}
eco_keys = {key for keys, entry in eco_generic for key in keys}
changed_sets = []
for keys, entry in eco_generic:
    matches = [base_by_key[key] for key in keys if key in base_by_key]
    if not matches or matches[0] != entry:
        changed_sets.append(keys)
changed_keys = set().union(*changed_sets) if changed_sets else set()
missing = [sorted(keys)[0] for keys, entry in base_generic if not keys & eco_keys]
if missing:
    sys.exit(f"eco patch: registers of the base are missing from the new design: {missing[:10]}")
changed_outputs = []
for port, bits in eco_outputs.items():
    for index, bit in enumerate(bits):
        if base_outputs[port][index] != bit:
            changed_outputs.append(port if len(bits) == 1 else f"{port}[{index}]")


changed = []                     # (instance, pin) of the new netlist whose cone is new or changed
new_registers = []
found_keys = set()
for name, (master, pins) in sorted(eco.instances.items()):
    if not is_boundary(master):
        continue
    key = mapped_key(name)
    if key not in changed_keys:
        if name not in base.instances:
            sys.exit(f"eco patch: {name} is new in the mapped netlist but not in the generic one")
        continue
    found_keys.add(key)
    if name not in base.instances:
        new_registers.append(name)
    for pin, net in pins.items():
        if directions[master].get(pin.split("[")[0]) == "input" and pin != "CLK":
            changed.append((name, pin))
unmapped = [sorted(keys)[0] for keys in changed_sets if not keys & found_keys]
if unmapped:
    sys.exit(f"eco patch: changed registers without a mapped cell: {unmapped[:10]}")
for name in new_registers:
    master = eco.master(name)
    if not re.match(r"^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$", master):
        sys.exit(f"eco patch: new register {name} is a {master}, only plain flops are patched")
print(f"eco patch: {len(changed_sets)} changed registers: {sorted(sorted(keys)[-1] for keys in changed_sets)}")

# CONES TO COPY
cone = []
cone_seen = set()
leaves = set()


def collect(net):
    drivers = eco.drivers.get(net, [])
    if not drivers:
        leaves.add(net)
        return
    instance, pin = drivers[0]
    if is_boundary(eco.master(instance)):
        leaves.add(net)
        return
    if instance in cone_seen:
        return
    cone_seen.add(instance)
    master, pins = eco.instances[instance]
    for name, input_net in pins.items():
        if directions[master].get(name.split("[")[0]) == "input":
            collect(input_net)
    cone.append(instance)


for instance, pin in changed:
    collect(eco.pin_net(instance, pin))
for port in changed_outputs:
    collect(eco.net_of_port(port))

# PORT FLOPS
# A new flop whose D cone reads an input port captures a port path, which has the cycle less the input
# budget. The rebuild event's flop is one: placed at the mean of its connections, the counter gates that
# it feeds drew it into the band north of the macro row, while its compare gates stayed beside the read
# ports on the south edge, and the path then missed setup by 127 ps after slew repair (trial 8, stopped).
# Such a flop is placed beside the gate that drives its D, and its own output, a whole cycle to the
# counter, crosses the row instead.
def reads_input_port(net, seen):
    drivers = eco.drivers.get(net, [])
    if not drivers:
        return net in eco.port_nets
    instance = drivers[0][0]
    if is_boundary(eco.master(instance)) or instance in seen:
        return False
    seen.add(instance)
    master, pins = eco.instances[instance]
    return any(reads_input_port(input_net, seen) for name, input_net in pins.items()
               if directions[master].get(name.split("[")[0]) == "input")


port_flops = sorted(name for name in new_registers if reads_input_port(eco.pin_net(name, "D"), set()))
print(f"eco patch: {len(port_flops)} new flops capture a port path: {port_flops}")

print(f"eco patch: {len(new_registers)} new registers, {len(changed)} changed register inputs, "
      f"{len(changed_outputs)} changed outputs, "
      f"{len(cone)} cone cells, {len(leaves)} cone inputs")

# DATABASE EDIT
# The release's nets are recorded first, so that a net counts as touched only where its pins changed.
def pin_set(net):
    return frozenset([(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                     + [(bterm.getName(),) for bterm in net.getBTerms()])


release_pins = {net.getName(): pin_set(net) for net in block.getNets() if not net.isSpecial()}
touched_nets = set()
added = []
net_map = {}
port_taps = {}                   # buffered nets of input ports that the cones read, by port
serial = [0]


def new_net():
    serial[0] += 1
    net = odb.dbNet_create(block, f"{args.prefix}_net_{serial[0]}")
    touched_nets.add(net.getName())
    return net


def database_net(net):
    """The database net that carries the new netlist's net."""
    if net in net_map:
        return net_map[net]
    drivers = eco.drivers.get(net, [])
    if not drivers:
        bits = eco.port_nets.get(net)
        if not bits:
            sys.exit(f"eco patch: {net} has no driver and is no port")
        bterm = block.findBTerm(bits[0])
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"eco patch: no port {bits[0]} in the database")
        # An input port keeps its buffer as the net's only load: the new gates join the output of the
        # port's first buffer, the earliest buffered copy of the input.
        loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not re.match(r"^(BUF|HB)", loads[0].getInst().getMaster().getName()):
            sys.exit(f"eco patch: input {bits[0]} has no single port buffer")
        result = loads[0].getInst().findITerm("Y").getNet()
        if result is None:
            sys.exit(f"eco patch: the port buffer of {bits[0]} drives no net")
        port_taps[result.getName()] = bits[0]
    else:
        instance, pin = drivers[0]
        if instance in cone_seen or instance in new_registers:
            result = new_net()
        else:
            inst = block.findInst(database_name(instance))
            if inst is None:
                sys.exit(f"eco patch: register {instance} is not in the database")
            iterm = inst.findITerm(pin)
            result = iterm.getNet()
            if result is None:
                result = new_net()
                iterm.connect(result)
    net_map[net] = result
    touched_nets.add(result.getName())
    return result


def create(instance, master_name):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"eco patch: no master {master_name}")
    inst = odb.dbInst_create(block, master, instance)
    if inst is None:
        sys.exit(f"eco patch: could not create {instance}")
    added.append(inst)
    return inst


created = {}
for index, instance in enumerate(cone):
    master, pins = eco.instances[instance]
    inst = create(f"{args.prefix}_{index}", master)
    created[instance] = inst
for name in new_registers:
    scan_master = re.sub(r"^DFFHQN", "SDFH", eco.master(name))
    created[name] = create(database_name(name), scan_master)

for instance, inst in created.items():
    master, pins = eco.instances[instance]
    for pin, net in pins.items():
        if pin == "CLK" and instance in new_registers:
            continue
        inst.findITerm(pin).connect(database_net(net))

old_nets = []
for instance, pin in changed:
    if instance in new_registers:
        continue
    iterm = block.findInst(database_name(instance)).findITerm(pin)
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(database_net(eco.pin_net(instance, pin)))
    if old is not None:
        old_nets.append(old)
        touched_nets.add(old.getName())

# Each changed output keeps its port buffer, whose input moves to the new cone.
for port in changed_outputs:
    net = block.findBTerm(port).getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"eco patch: output {port} has no port buffer")
    iterm = drivers[0].getInst().findITerm("A")
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(database_net(eco.net_of_port(port)))
    old_nets.append(old)
    touched_nets.add(old.getName())
    touched_nets.add(net.getName())

# SWEEP
# The old cones' cells that now drive nothing are removed, back to registers, macros and ports.
removed = []


def sweep(name):
    net = block.findNet(name)
    if net is None or net.getBTerms():
        return
    drivers = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            drivers.append(iterm.getInst())
        else:
            return
    if any(is_boundary(inst.getMaster().getName()) for inst in drivers):
        return
    odb.dbNet_destroy(net)
    for inst in drivers:
        inputs = set()
        for iterm in inst.getITerms():
            input_net = iterm.getNet()
            if iterm.isInputSignal() and input_net is not None and not input_net.isSpecial():
                inputs.add(input_net.getName())
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        for input_name in sorted(inputs):
            touched_nets.add(input_name)
            sweep(input_name)


for name in sorted({net.getName() for net in old_nets}):
    sweep(name)

# PLACES
# Each new cell goes to the mean place of the cells that it connects to, the new ones included, which
# settles in a few dozen passes.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


neighbours = {}
port_flop_names = {database_name(name) for name in port_flops}
for inst in added:
    others = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if inst.getName() in port_flop_names and iterm.getMTerm().getName() != "D":
            continue
        if len(net.getITerms()) > 64:
            continue
        for other in net.getITerms():
            if other.getInst().getName() != inst.getName():
                others.append(other.getInst())
    neighbours[inst.getName()] = others
placed = {inst.getName() for inst in added}
position = {}
fixed = [centre(other) for others in neighbours.values() for other in others if other.getName() not in placed]
start = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
for inst in added:
    position[inst.getName()] = start
for step in range(60):
    for inst in added:
        points = [position[other.getName()] if other.getName() in placed else centre(other)
                  for other in neighbours[inst.getName()]]
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                        sum(p[1] for p in points) / len(points))
# The bank channels between a bank's two macros are full of the banks' own logic, and the router could
# not finish a trial with the patch placed in the channel of bank 3 (every one of its last 2,973
# violations lay between x = 200 and 220 um, y = 80 and 120 um). A place inside the macro row moves to
# the band south or north of it, whichever is nearer; the west region keeps its places.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
row_bottom = min(box.yMin() for box in macro_boxes)
row_top = max(box.yMax() for box in macro_boxes)
row_west = min(box.xMin() for box in macro_boxes)
moved_out = 0
for name, (x, y) in position.items():
    if x > row_west and row_bottom < y < row_top:
        position[name] = (x, row_bottom - 2 * dbu if y - row_bottom < row_top - y else row_top + dbu)
        moved_out += 1
print(f"eco patch: {moved_out} of {len(position)} new cells moved out of the macro row to the bands beside it")

core = block.getCoreArea()
for inst in added:
    x, y = position[inst.getName()]
    x = min(max(x, core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(y, core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


# CLOCK LEAVES AND SCAN CHAINS
# A new flop joins the leaf of the nearest flop of its clock that sits on a tree leaf (clknet_*, so
# not behind a port register's delay buffers) which reaches the clock port through buffers alone. It
# enters that flop's chain just ahead of it, sharing its scan enable. Leaves take two new flops at most
# and chains a share of them, so the leaves' loads and the chains' lengths hardly change.
def free_clock_port(net):
    for depth in range(40):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"^(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
            return None
        source = inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def eco_clock_port(instance):
    net = eco.pin_net(instance, "CLK")
    for depth in range(40):
        bits = eco.port_nets.get(net)
        if bits:
            return bits[0]
        drivers = eco.drivers.get(net, [])
        if not drivers:
            return None
        driver, pin = drivers[0]
        net = eco.pin_net(driver, "A")
    return None


def scan_successor_pins(net, depth=0):
    """SI pins that the net reaches through buffers and lockup latches, with the scan outputs."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif depth < 12 and re.match(r"^(BUF|HB|DLL)", master):
            output = inst.findITerm("Y") or inst.findITerm("Q")
            if output is not None and output.getNet() is not None:
                found.extend(scan_successor_pins(output.getNet(), depth + 1))
    return found


chain_of = {}
chain_length = collections.Counter()
for chain in range(64):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None:
        break
    net = bterm.getNet()
    visited = 0
    while net is not None and visited < 5000:
        successors = [iterm for iterm in scan_successor_pins(net)]
        if len(successors) != 1:
            break
        flop = successors[0].getInst()
        chain_of[flop.getName()] = chain
        chain_length[chain] += 1
        visited += 1
        net = flop.findITerm("QN").getNet()
chains = len(chain_length)
print(f"eco patch: {chains} chains traced, {min(chain_length.values())} to {max(chain_length.values())} flops")

candidates = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name not in chain_of or "rst_sync" in name:
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is None or not clock.getName().startswith("clknet_"):
        continue
    port = free_clock_port(clock)
    if port is not None:
        candidates[port].append(inst)


def span(net):
    """Half perimeter of the box of a net's pins, in database units."""
    xs, ys = [], []
    for iterm in net.getITerms():
        x, y = centre(iterm.getInst())
        xs.append(x)
        ys.append(y)
    return (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0


# CLOCK LEAVES
# Each new flop takes the leaf of the nearest flop of its clock with room.
leaf_added = collections.Counter()
hookups = []
flop_domain = {}
for name in sorted(new_registers, key=lambda n: position[database_name(n)]):
    inst = block.findInst(database_name(name))
    port = eco_clock_port(name)
    if port not in candidates:
        sys.exit(f"eco patch: no free clock leaf of {port} for {name}")
    x, y = position[database_name(name)]
    best = None
    for other in candidates[port]:
        leaf = other.findITerm("CLK").getNet().getName()
        if leaf_added[leaf] >= args.leaf_limit:
            continue
        ox, oy = centre(other)
        distance = abs(ox - x) + abs(oy - y)
        if best is None or distance < best[0]:
            best = (distance, other)
    if best is None:
        sys.exit(f"eco patch: no leaf with room for {name}")
    clock_net = best[1].findITerm("CLK").getNet()
    inst.findITerm("CLK").connect(clock_net)
    touched_nets.add(clock_net.getName())
    leaf_added[clock_net.getName()] += 1
    flop_domain[name] = port
    hookups.append({"flop": name, "clock": port, "leaf": clock_net.getName(), "leaf_distance_um": round(best[0] / dbu, 1)})

# SCAN ENABLE
# The new flops share one new enable net, driven by a buffer of their own beside them, whose input taps
# the scan_en tree at one net. Joining each flop to its neighbour's enable net instead reroutes that
# whole net, and the scan_en leaves are long nets of a hundred pins.
new_flops = [block.findInst(database_name(name)) for name in new_registers]
flop_x = sum(centre(inst)[0] for inst in new_flops) / len(new_flops)
flop_y = sum(centre(inst)[1] for inst in new_flops) / len(new_flops)
enable_buffer = create(f"{args.prefix}_scan_enable", "BUFx4_ASAP7_75t_R")
placed.add(enable_buffer.getName())
enable_buffer.setLocation(int(flop_x), int(flop_y))
enable_buffer.setPlacementStatus("PLACED")
enable_net = new_net()
enable_buffer.findITerm("Y").connect(enable_net)
for inst in new_flops:
    inst.findITerm("SE").connect(enable_net)


def buffer_tree(root):
    """The nets that carry the root net's value through non-inverting buffers."""
    nets = [root]
    for net in nets:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()) \
                    and inst.getName() not in placed:
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None and output.getNet() not in nets:
                    nets.append(output.getNet())
    return nets


def nearest_tap(root, x, y):
    """The net of the root's buffer tree that is cheapest to join at (x, y): its pins' span, which is
    routed again, and the distance to its nearest pin. A port's own net is never joined, so that the
    port keeps its buffer as its only load."""
    best = None
    for net in buffer_tree(root):
        if net.getBTerms():
            continue
        pins = [centre(iterm.getInst()) for iterm in net.getITerms()]
        near = min(abs(px - x) + abs(py - y) for px, py in pins)
        cost = span(net) + near
        if best is None or cost < best[0]:
            best = (cost, net)
    if best is None:
        sys.exit(f"eco patch: the buffer tree of {root.getName()} has no net but a port's")
    return best[1]


scan_enable = block.findBTerm("scan_en").getNet()
enable_tap = nearest_tap(scan_enable, flop_x, flop_y)
enable_buffer.findITerm("A").connect(enable_tap)
touched_nets.add(enable_tap.getName())

# SCAN CHAINS
# The new flops are shared over the chains, at most a few each, and each chain takes its share as one
# segment just ahead of a member of the same clock, so that only that member's scan input net changes.
# The member is the one whose scan input net is cheapest to reroute near the segment. The chains take
# every 24th flop along the stitch loop, so every chain has members near the patch.
per_chain = math.ceil(len(new_registers) / max(chains, 1)) + 1
chain_added = collections.Counter()
segments = collections.defaultdict(list)
for name in sorted(new_registers, key=lambda n: position[database_name(n)]):
    x, y = position[database_name(name)]
    best = None
    for other in candidates[flop_domain[name]]:
        chain = chain_of[other.getName()]
        if chain_added[chain] >= per_chain:
            continue
        ox, oy = centre(other)
        distance = abs(ox - x) + abs(oy - y)
        if best is None or distance < best[0]:
            best = (distance, chain)
    if best is None:
        sys.exit(f"eco patch: no chain with room for {name}")
    chain_added[best[1]] += 1
    segments[(best[1], flop_domain[name])].append(name)

for (chain, domain), names in sorted(segments.items()):
    members = [inst for inst in candidates[domain] if chain_of[inst.getName()] == chain]
    centre_x = sum(position[database_name(name)][0] for name in names) / len(names)
    centre_y = sum(position[database_name(name)][1] for name in names) / len(names)
    best = None
    for member in members:
        scan_net = member.findITerm("SI").getNet()
        mx, my = centre(member)
        cost = span(scan_net) + abs(mx - centre_x) + abs(my - centre_y)
        if best is None or cost < best[0]:
            best = (cost, member)
    if best is None:
        sys.exit(f"eco patch: chain {chain} has no member of {domain} for its segment")
    member = best[1]
    scan_in = member.findITerm("SI")
    previous = scan_in.getNet()
    touched_nets.add(previous.getName())
    scan_in.disconnect()
    for name in sorted(names, key=lambda n: position[database_name(n)]):
        inst = block.findInst(database_name(name))
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()
        chain_of[inst.getName()] = chain
    scan_in.connect(previous)
    for hookup in hookups:
        if hookup["flop"] in names:
            hookup.update({"chain": chain, "before": member.getName()})

# TAPS
# A cone input that a register of the release drives joins the net of that register's buffer tree that
# is cheapest to reroute near the new cell, instead of the register's own net, which on the request
# registers is the root of a broadcast over the whole strip.
retapped = 0
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        if net.getName() in port_taps:
            continue
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getName() in placed:
            continue
        x, y = centre(inst)
        root = net
        driver = drivers[0].getInst()
        while re.match(r"^(BUF|HB)", driver.getMaster().getName()) and driver.getName() not in placed:
            source = driver.findITerm("A").getNet()
            source_drivers = [other for other in source.getITerms() if other.isOutputSignal()]
            if len(source_drivers) != 1:
                break
            root = source
            driver = source_drivers[0].getInst()
        tap = nearest_tap(root, x, y)
        if tap.getName() != net.getName():
            iterm.disconnect()
            iterm.connect(tap)
            touched_nets.add(tap.getName())
            retapped += 1
print(f"eco patch: {retapped} cone inputs moved to a nearer net of their register's buffer tree")
for tap, port in sorted(port_taps.items(), key=lambda item: item[1]):
    port_net = block.findBTerm(port).getNet()
    loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or loads[0].getInst().getName() in placed:
        sys.exit(f"eco patch: input {port} lost its single port buffer")
    print(f"eco patch: the cones read input {port} at {tap}, behind {loads[0].getInst().getName()}")

lengths = [chain_length[c] + chain_added[c] for c in range(chains)]
print(f"eco patch: chains after the patch {min(lengths)} to {max(lengths)} flops, "
      f"{100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}% apart")
for name in list(touched_nets):
    net = block.findNet(name)
    if net is not None and name in release_pins and pin_set(net) == release_pins[name]:
        touched_nets.discard(name)
print(f"eco patch: {len(added)} cells added, {len(removed)} removed, {len(touched_nets)} nets touched")

odb.write_db(db, args.output)
with open(args.report, "w") as report:
    json.dump({
        "new_registers": new_registers,
        "changed_inputs": [f"{instance}/{pin}" for instance, pin in changed],
        "changed_outputs": changed_outputs,
        "added": sorted(inst.getName() for inst in added),
        "added_masters": dict(collections.Counter(inst.getMaster().getName() for inst in added)),
        "removed": [{"name": name, "master": master} for name, master in removed],
        "touched_nets": sorted(touched_nets),
        "port_taps": port_taps,
        "port_flops": port_flops,
        "hookups": hookups,
        "chain_lengths": lengths,
    }, report, indent=1)
