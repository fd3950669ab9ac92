import argparse
import os
import re

from check_tools import CheckError, fail, finish, run, verilog_widths
from netlist import Netlist, NetlistError, read_directions

KEY = "scan_shift"
CHAINS = 24
SPREAD_LIMIT = 0.05
PASS_THROUGH = ("BUF", "INV", "HB", "DLL")

# The netlist compiles to a few very large functions, which take minutes at -Os and a minute at -O0,
# while the run itself takes under a second.
FAST_BUILD = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


def is_scan_flop(master):
    return master.startswith("SDFH")


def successors(design, net, out_net):
    """SI pins that the net reaches through buffers, inverters and lockup latches, with the inversions on the way."""
    found = []
    reached_out = False
    lockups = 0
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == out_net:
            reached_out = True
            out_inversions = inversions
        for instance, pin in design.loads.get(current, []):
            master = design.master(instance)
            if is_scan_flop(master) and pin == "SI":
                found.append((instance, inversions))
            elif master.startswith(PASS_THROUGH) and pin in ("A", "D"):
                if master.startswith("DLL"):
                    lockups += 1
                step = 1 if master.startswith("INV") else 0
                for output in design.output_nets(instance):
                    pending.append((output, inversions + step))
    return found, (out_inversions if reached_out else None), lockups


def trace_chains(design):
    flops = {name for name, (master, _) in design.instances.items() if is_scan_flop(master)}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        in_port, out_port = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if in_port not in design.ports or out_port not in design.ports:
            raise CheckError(f"the netlist has no port {in_port} or {out_port}")
        out_net = design.net_of_port(out_port)
        drivers = design.drivers.get(out_net, [])
        if len(drivers) != 1:
            raise CheckError(f"{out_port} has {len(drivers)} drivers: {' '.join(name for name, _ in drivers[:4])}")
        net = design.net_of_port(in_port)
        length = 0
        inversions = 0
        lockups = 0
        while True:
            found, out_inversions, latches = successors(design, net, out_net)
            lockups += latches
            if len(found) > 1:
                raise CheckError(f"chain {chain} branches after net {net} into {len(found)} scan inputs")
            if not found:
                if out_inversions is None:
                    raise CheckError(f"chain {chain} ends at net {net} after {length} flops, short of {out_port}")
                inversions += out_inversions
                break
            instance, path_inversions = found[0]
            if instance in seen:
                raise CheckError(f"chain {chain} meets {instance} a second time")
            seen.add(instance)
            length += 1
            inversions += path_inversions + 1      # SDFH has only QN
            net = design.pin_net(instance, "QN")
            if net is None:
                raise CheckError(f"{instance} drives no QN net")
        chains.append({"length": length, "invert": inversions % 2, "lockups": lockups})
    outside = sorted(flops - seen)
    if outside:
        raise CheckError(f"{len(outside)} of {len(flops)} scan flops lie on no chain, such as {outside[0]}")
    return chains, len(flops)


def simulated_chains(log_path, chain_count):
    inputs, outputs = [], []
    ended = False
    with open(log_path) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([0-9a-fA-Fxz]+) ([0-9a-fA-Fxz]+)$", line.strip())
            if match:
                if not re.fullmatch(r"[0-9a-fA-F]+", match.group(2) + match.group(3)):
                    raise CheckError(f"unknown bits in the shift log: {line.strip()}")
                inputs.append(int(match.group(2), 16))
                outputs.append(int(match.group(3), 16))
            elif line.startswith("SHIFT END"):
                ended = True
    if not ended:
        raise CheckError("the shift simulation did not reach its end")
    found = []
    for chain in range(chain_count):
        bits_in = [(value >> chain) & 1 for value in inputs]
        bits_out = [(value >> chain) & 1 for value in outputs]
        matches = []
        for delay in range(1, len(bits_in) - 200):
            compared = [bits_out[t] ^ bits_in[t - delay] for t in range(delay, len(bits_in))]
            if all(bit == compared[0] for bit in compared):
                matches.append((delay, compared[0]))
        found.append(matches[0] if len(matches) == 1 else None)
    return found, len(inputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    print(f"read: {arguments.netlist}, cell models {arguments.cells}")
    try:
        design = Netlist(arguments.netlist, read_directions([arguments.cells, arguments.macro_model]))
        chains, flop_count = trace_chains(design)
    except (CheckError, NetlistError, OSError) as error:
        fail(KEY, f"netlist trace: {error}")
    lengths = [chain["length"] for chain in chains]
    print(f"netlist: {flop_count} scan flops in {CHAINS} chains, {sum(c['lockups'] for c in chains)} lockup latches")

    cycles = max(lengths) + 400
    binary = os.path.join(arguments.build, "obj", "scan_shift")
    try:
        defines, _ = verilog_widths(arguments.netlist)
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-j", arguments.threads,
             "--build-jobs", arguments.threads, "-MAKEFLAGS", FAST_BUILD, "--Mdir", os.path.join(arguments.build, "obj"), "-o", "scan_shift",
             "--top-module", "scan_shift_tb", *defines, arguments.cells, arguments.macro_model, arguments.netlist,
             arguments.bench], os.path.join(arguments.build, "build.log"), timeout=1500)
        simulation_log = os.path.join(arguments.build, "shift.log")
        run([binary, f"+period_ns={arguments.period_ns}", f"+cycles={cycles}"], simulation_log, timeout=600)
        found, simulated = simulated_chains(simulation_log, CHAINS)
    except (CheckError, OSError) as error:
        fail(KEY, f"simulation: {error}")

    print(f"simulation: {simulated} shift cycles at {arguments.period_ns} ns, scan_en high")
    print("chain  flops  inverting  lockups  shifted  result")
    failures = 0
    for index, chain in enumerate(chains):
        expected = (chain["length"], chain["invert"])
        seen = found[index]
        if seen == expected:
            result = "ok"
        else:
            failures += 1
            result = "no single delay fits the output" if seen is None else f"expected {expected[0]} cycles"
        shifted = "-" if seen is None else f"{seen[0]}{' inv' if seen[1] else ''}"
        print(f"{index:5d}  {chain['length']:5d}  {'yes' if chain['invert'] else 'no':>9}  {chain['lockups']:7d}  "
              f"{shifted:>7}  {result}")

    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    figure = f"{CHAINS - failures} of {CHAINS} chains shift, {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}% apart, limit 5%)"
    finish(KEY, failures == 0 and spread <= SPREAD_LIMIT, figure)


if __name__ == "__main__":
    main()
