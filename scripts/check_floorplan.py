import re
import sys

import odb

MACRO_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram_(lo|hi)\.u_macro$")
UTILIZATION_RANGE = (0.45, 0.56)
MACRO_KEEP_OUT_UM = 1.0
CHAINS = 24
CHAIN_SPREAD = 0.05
SIDE_LAYERS = {"north": "M5", "south": "M5", "west": "M4"}
SUPPLY_LAYER = "M9"
TOP_SIGNAL_LAYER = "M7"
# The outline fixed at RTL freeze (README, RTL freeze): die and core in um.
FROZEN_DIE_UM = (602.208, 140.400)
FROZEN_CORE_UM = (597.888, 136.080)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_macros(block, dbu):
    core = block.getCoreArea()
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    banks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = MACRO_NAME.search(inst.getName())
        if not match:
            fail(f"macro {inst.getName()} does not follow the bank naming")
            continue
        banks.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    data_banks = len(banks) - 1
    if sorted(banks) != list(range(data_banks + 1)) or any(len(h) != 2 for h in banks.values()):
        fail(f"banks are not 0 to {data_banks} with two macros each")
        return banks, data_banks

    macros = [inst for halves in banks.values() for inst in halves.values()]
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"{name} lies outside the core")
        if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
            fail(f"{name} at ({box.xMin() / dbu}, {box.yMin() / dbu}) is off the placement grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first.getBBox(), second.getBBox()):
                fail(f"{first.getName()} overlaps {second.getName()}")

    # Bank order, orientation and the shared channel
    half = data_banks // 2
    expected = list(range(half)) + [data_banks] + list(range(half, data_banks))
    order = sorted(banks, key=lambda bank: banks[bank]["lo"].getBBox().xMin())
    if order != expected:
        fail(f"banks run {order} from west to east, expected {expected}")
    for bank, halves in banks.items():
        west, east = halves["lo"], halves["hi"]
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fail(f"bank {bank} macros are {west.getOrient()} and {east.getOrient()}, expected MY and R0")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if not 15.9 <= channel <= 16.2:
            fail(f"bank {bank} channel is {channel:.3f} um")
        if west.getBBox().yMin() != east.getBBox().yMin():
            fail(f"bank {bank} macros are not in one row")
    if not failures:
        passed(f"{len(macros)} macros in {data_banks + 1} banks, legal, in order and oriented")
    return banks, data_banks


def check_keep_outs(block, dbu, banks):
    margin = int(MACRO_KEEP_OUT_UM * dbu)
    zones = []
    for halves in banks.values():
        for inst in halves.values():
            box = inst.getBBox()
            zones.append(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for blockage in block.getBlockages():
        zones.append(blockage.getBBox())
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlaps(box, zone) for zone in zones):
            intruders += 1
            if intruders <= 5:
                fail(f"{inst.getName()} lies in a macro keep-out or placement blockage")
    if intruders:
        fail(f"{intruders} cells in keep-outs")
    else:
        passed(f"no cell within {MACRO_KEEP_OUT_UM} um of a macro or on a blockage")


def check_outline(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, box, frozen in (("die", die, FROZEN_DIE_UM), ("core", core, FROZEN_CORE_UM)):
        size = (box.dx() / dbu, box.dy() / dbu)
        if any(abs(actual - expected) > 0.0005 for actual, expected in zip(size, frozen)):
            fail(f"{name} outline {size[0]:.3f} x {size[1]:.3f} um differs from the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
        else:
            passed(f"{name} outline {size[0]:.3f} x {size[1]:.3f} um, as frozen")


def check_utilization(block, dbu):
    core = block.getCoreArea()
    used = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.isPlaced())
    utilization = used / area(core)
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")
    else:
        passed(f"utilization {100 * utilization:.1f}% of a {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core")


def check_pins(block, dbu, banks, order_path):
    die = block.getDieArea()
    extent = {}
    for bank, halves in banks.items():
        boxes = [inst.getBBox() for inst in halves.values()]
        extent[bank] = (min(b.xMin() for b in boxes), max(b.xMax() for b in boxes))
    wanted = {}
    with open(order_path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            side, region, pin = line.split()
            wanted[pin] = (side, region)

    by_side = {"north": [], "south": [], "west": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name not in wanted:
            fail(f"port {name} is missing from the pin order")
            continue
        side, region = wanted.pop(name)
        pins = bterm.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            fail(f"port {name} has no single pin shape")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        actual = {die.yMax(): "north", die.yMin(): "south"}.get(shape.yMax() if shape.yMax() == die.yMax() else shape.yMin())
        if shape.xMin() == die.xMin():
            actual = "west"
        if actual != side:
            fail(f"port {name} is on the {actual} edge, expected {side}")
            continue
        if layer != SIDE_LAYERS[side]:
            fail(f"port {name} is on {layer}, expected {SIDE_LAYERS[side]}")
        if side != "west":
            centre = (shape.xMin() + shape.xMax()) // 2
            low = min(extent[int(bank)][0] for bank in region.split(","))
            high = max(extent[int(bank)][1] for bank in region.split(","))
            if not low <= centre <= high:
                fail(f"port {name} lies outside banks {region}")
            by_side[side].append((centre, name, shape))
        else:
            by_side[side].append(((shape.yMin() + shape.yMax()) // 2, name, shape))
    for pin in wanted:
        fail(f"pin order names {pin}, which the design lacks")

    tech = block.getDb().getTech()
    for side, pins in by_side.items():
        if not pins:
            fail(f"no pins on the {side} edge")
            continue
        pitch = tech.findLayer(SIDE_LAYERS[side]).getPitch()
        pins.sort()
        closest = min((b[0] - a[0] for a, b in zip(pins, pins[1:])), default=pitch)
        if closest < pitch:
            fail(f"{side} pins stand {closest / dbu:.3f} um apart, under the {pitch / dbu:.3f} um track pitch")
        else:
            passed(f"{len(pins)} pins on the {side} edge, at least {closest / dbu:.3f} um apart")


def check_supplies(block):
    nets = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    for kind, net in nets.items():
        if net is None or not net.isSpecial():
            fail(f"no special {kind.lower()} net")
            return
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if SUPPLY_LAYER not in layers:
            fail(f"{net.getName()} has no block pin on {SUPPLY_LAYER}")
        if not net.getSWires():
            fail(f"{net.getName()} has no grid")
    open_pins = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in nets and iterm.getNet() != nets[kind]:
                open_pins += 1
                if open_pins <= 5:
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on {nets[kind].getName()}")
    if open_pins:
        fail(f"{open_pins} supply pins unconnected")
    else:
        passed("every supply pin on VDD or VSS, with block pins on M9")


def scan_successor(net, out_port):
    """Scan flops whose SI the net reaches through buffers, inverters and lockup latches."""
    found = []
    reached_out = False
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        if any(bterm.getName() == out_port for bterm in current.getBTerms()):
            reached_out = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif master.startswith(("BUF", "INV", "DLL")) and iterm.getMTerm().getName() in ("A", "D"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found, reached_out


def reaches_port(net, port, known):
    """Whether the net is driven from the port through buffers only."""
    path = []
    result = False
    while net is not None:
        if net.getName() in known:
            result = known[net.getName()]
            break
        path.append(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            result = True
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            break
        net = drivers[0].getInst().findITerm("A").getNet()
    for name in path:
        known[name] = result
    return result


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("ICG", "DLL", "DHL"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    enabled = {}
    unenabled = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")
                 and not reaches_port(inst.findITerm("SE").getNet(), "scan_en", enabled)]
    if unenabled:
        fail(f"{len(unenabled)} scan flops whose SE does not come from scan_en, such as {unenabled[0]}")
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        while net is not None:
            found, reached_out = scan_successor(net, f"scan_out[{chain}]")
            if len(found) > 1:
                fail(f"chain {chain} branches after {net.getName()}")
                break
            if found:
                inst = found[0]
                if inst.getName() in seen:
                    fail(f"chain {chain} meets {inst.getName()} a second time")
                    break
                seen.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
                continue
            if not reached_out:
                fail(f"chain {chain} ends at {net.getName()} before scan_out[{chain}]")
            break
        lengths.append(length)
    if len(seen) != len(flops):
        fail(f"chains hold {len(seen)} of {len(flops)} flops")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        if spread > CHAIN_SPREAD:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
        elif not failures:
            passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")
    else:
        fail("some chain holds no flop")


def check_settings(config_path, block):
    settings = {}
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, expected {TOP_SIGNAL_LAYER}")
    top_level = block.getDb().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for net in block.getNets():
        if net.isSpecial():
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > top_level:
                        fail(f"port {bterm.getName()} is on {box.getTechLayer().getName()}, above {TOP_SIGNAL_LAYER}")
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    fail(f"net {net.getName()} is routed above {TOP_SIGNAL_LAYER}")
                    break
    passed(f"signal routing ends at {TOP_SIGNAL_LAYER}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py DATABASE FLOW_CONFIG PIN_ORDER")
    database, config_path, order_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    banks, data_banks = check_macros(block, dbu)
    check_keep_outs(block, dbu, banks)
    check_outline(block, dbu)
    check_utilization(block, dbu)
    check_pins(block, dbu, banks, order_path)
    check_supplies(block)
    check_scan(block)
    check_settings(config_path, block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
