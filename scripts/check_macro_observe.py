import argparse
import re

from check_tools import fail, finish
from netlist import Netlist, NetlistError, read_directions

KEY = "macro_observe"
MACRO = "fakeram_256x128"
INPUT_PINS = re.compile(r"^(addr_in|ce_in|we_in|wd_in)(\[\d+\])?$")
PINS_PER_MACRO = 138
OBSERVE = re.compile(r"^(.*\.u_ram_(lo|hi))\.observe_q\[\d+\]")
TREE_CELLS = ("XOR", "XNOR", "BUF", "INV", "HB")
TRANSPARENT = ("BUF", "INV", "HB")


def observers(design, net):
    """Observation flops whose D the net reaches through XOR, XNOR, buffers and inverters."""
    found = set()
    pending = [net]
    visited = set()
    while pending and len(visited) < 5000:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in design.loads.get(current, []):
            master = design.master(instance)
            if master.startswith("SDFH") and pin == "D":
                match = OBSERVE.match(instance)
                if match:
                    found.add(match.group(1))
            elif master.startswith(TREE_CELLS):
                pending.extend(design.output_nets(instance))
    return found


def upstream_tap(design, net, wrapper):
    """The buffer between the pin and a tap further up its driver chain, if there is one."""
    for _ in range(16):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        if not design.master(instance).startswith(TRANSPARENT):
            return None
        source = design.pin_net(instance, "A")
        if source is None:
            return None
        if wrapper in observers(design, source):
            return instance
        net = source
    return None


def scan_only(design, flop):
    """Loads of the flop's outputs, through buffers and inverters, that are not scan inputs."""
    others = []
    pending = list(design.output_nets(flop))
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in design.loads.get(net, []):
            master = design.master(instance)
            if master.startswith(TRANSPARENT):
                pending.extend(design.output_nets(instance))
            elif not (master.startswith("SDFH") and pin == "SI") and not (master.startswith("DLL") and pin == "D"):
                others.append(f"{instance}/{pin} ({master})")
    return others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    arguments = parser.parse_args()

    print(f"read: {arguments.netlist}, cell models {arguments.cells}")
    try:
        design = Netlist(arguments.netlist, read_directions([arguments.cells, arguments.macro_model]))
    except (NetlistError, OSError) as error:
        fail(KEY, f"netlist: {error}")

    macros = sorted(name for name, (master, _) in design.instances.items() if master == MACRO)
    if not macros:
        fail(KEY, f"no {MACRO} in {arguments.netlist}")
    print(f"macros: {len(macros)}, {PINS_PER_MACRO} input pins each")

    judged = 0
    unobserved = []
    behind_buffer = []
    elsewhere = []
    for macro in macros:
        wrapper = macro.rsplit(".", 1)[0]
        pins = sorted(pin for pin in design.instances[macro][1] if INPUT_PINS.match(pin))
        if len(pins) != PINS_PER_MACRO:
            unobserved.append(f"{macro} has {len(pins)} input pins connected, expected {PINS_PER_MACRO}")
            continue
        for pin in pins:
            judged += 1
            net = design.pin_net(macro, pin)
            reached = observers(design, net)
            if wrapper in reached:
                continue
            buffer = upstream_tap(design, net, wrapper)
            if buffer:
                behind_buffer.append(f"{macro}/{pin}: {buffer} ({design.master(buffer)}) sits between the tap and the pin")
            elif reached:
                elsewhere.append(f"{macro}/{pin}: observed only by {', '.join(sorted(reached))}")
            else:
                unobserved.append(f"{macro}/{pin}: net {net} reaches no observation flop")

    # The constraints leave the observation flops' data untimed outside shift, which holds only while
    # their outputs reach nothing but scan inputs.
    flops = sorted(name for name, (master, _) in design.instances.items() if OBSERVE.match(name) and master.startswith("SDFH"))
    if len(flops) != 8 * len(macros):
        unobserved.append(f"{len(flops)} observation flops, expected {8 * len(macros)}")
    functional = []
    for flop in flops:
        for load in scan_only(design, flop):
            functional.append(f"{flop} drives {load}, which is no scan input")
    print(f"observation flops: {len(flops)}, {len(functional)} loads other than scan inputs")

    for title, items in (("tapped ahead of a buffer", behind_buffer), ("observed by another macro's flops", elsewhere),
                         ("not observed", unobserved), ("observation outputs read outside scan", functional)):
        if items:
            print(f"{title}: {len(items)}")
            for item in items[:20]:
                print(f"  {item}")
    missed = len(behind_buffer) + len(elsewhere) + len(unobserved)
    expected = PINS_PER_MACRO * len(macros)
    figure = f"{judged - missed} of {expected} macro input pins observed at their own net"
    if missed:
        figure += f" ({len(behind_buffer)} behind a buffer, {len(elsewhere)} by another macro, {len(unobserved)} not at all)"
    figure += f", {len(functional)} observation outputs read outside scan"
    finish(KEY, missed == 0 and not functional and judged == expected, figure)


if __name__ == "__main__":
    main()
