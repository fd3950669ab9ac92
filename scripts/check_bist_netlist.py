import argparse
import json
import os
import re
import shlex

from check_tools import CheckError, fail, finish, run

KEY = "bist_netlist"
PERIOD_NS = 0.8333
ROWS = 256
ACCESSES = 10 * ROWS
PIN_RUN_CYCLES = 2 + 8 + ACCESSES + 12

# A START write is counted from the edge that accepts its W transfer, two clk cycles before the pulse
# reaches the sequencer.
RUN_CYCLES = {"bist_start pin": PIN_RUN_CYCLES, "START write": PIN_RUN_CYCLES + 2}
ADDR_BIST_FAIL_ADDR = 0x100

# As for the scan shift, the netlist compiles in a minute at -O0 and in many at -Os.
FAST_BUILD = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

HEADER = re.compile(r"test (\S+), (\d+) data banks, (\d+) macros, clk period ([\d.]+) ns$")
ENDED = re.compile(r"BIST run (\d+) ended (\d+) cycles after its start \((bist_start pin|START write)\)$")
STATUS = re.compile(r"READ ([0-9a-f]{3}) BIST_STATUS ([0-9a-fxz]{8}) (\S+)$")
MAP = re.compile(r"READ ([0-9a-f]{3}) BIST_FAIL_MAP ([0-9a-fxz]{8}) (\S+)$")
COUNTER = re.compile(r"READ ([0-9a-f]{3}) (COUNTER_CTRL|READ_COUNT0|READ_COUNT1|REBUILD_COUNT) ([0-9a-fxz]{8}) (\S+)$")
COUNTER_ADDRESSES = {"COUNTER_CTRL": 0x020, "READ_COUNT0": 0x024, "READ_COUNT1": 0x028, "REBUILD_COUNT": 0x02C}
ADDRESS = re.compile(r"READ ([0-9a-f]{3}) BIST_FAIL_ADDR (\d+) ([0-9a-fxz]{8}) (\S+) macro (\S+) (pass|fail) row (\d+)$")


def bist_runs(design_path):
    with open(design_path) as source:
        bench = json.load(source)["bench"]
    runs = [entry for entry in bench["plusargs"] if re.search(r"\+test=bist(_fault)?(\s|$)", entry)]
    if not runs:
        raise CheckError(f"{design_path} lists no BIST run")
    return bench, runs


def bench_files(bench, netlist, build):
    """The bench's files, with its package set to the netlist's bank count where the two differ."""
    with open(netlist) as source:
        macros = len(re.findall(r"^\s*fakeram_256x128\s", source.read(), re.M))
    if macros < 2 or macros % 2:
        raise CheckError(f"{netlist} holds {macros} macros")
    banks = macros // 2 - 1
    files = []
    for path in bench["files"]:
        with open(path) as source:
            text = source.read()
        match = re.search(r"localparam int NUM_DATA_BANKS = (\d+);", text)
        if match and int(match.group(1)) != banks:
            copy = os.path.join(build, os.path.basename(path))
            with open(copy, "w") as output:
                output.write(text.replace(match.group(0), f"localparam int NUM_DATA_BANKS = {banks};"))
            print(f"bench: {path} is set for {match.group(1)} data banks, the netlist has {banks}; built from {copy}")
            path = copy
        files.append(path)
    return files, banks


def march_first_failure(stuck_rows, value):
    """First row at which March C- reads a wrong bit, for one bit stuck at value on the given rows."""
    column = [value if row in stuck_rows else 0 for row in range(ROWS)]
    elements = [(range(ROWS), 0), (range(ROWS), 1), (range(ROWS - 1, -1, -1), 0), (range(ROWS - 1, -1, -1), 1)]
    for order, expected in elements:
        for row in order:
            if column[row] != expected:
                return row
            column[row] = value if row in stuck_rows else 1 - expected
    for row in range(ROWS):
        if column[row] != 0:
            return row
    return None


def injected_fault(plusargs):
    """The fault that the plusargs put into the macro model, or None."""
    options = dict(re.findall(r"\+(ram_fault\w*)=(\S+)", plusargs))
    if "ram_fault" not in options:
        return None
    rows = [int(options.get("ram_fault_addr", 0)) % ROWS]
    if "ram_fault_addr2" in options:
        rows.append(int(options["ram_fault_addr2"]) % ROWS)
    value = int(options.get("ram_fault_value", 0)) % 2
    return {"target": options["ram_fault"], "rows": rows, "bit": int(options.get("ram_fault_bit", 0)) % 128,
            "value": value, "first_row": march_first_failure(set(rows), value)}


def failing_row(value):
    """Row of a BIST_FAIL_ADDR value whose fail bit is set, or None."""
    if not re.fullmatch(r"[0-9a-f]{8}", value) or not int(value, 16) >> 31:
        return None
    return int(value, 16) & 0xff


def judge_run(lines, plusargs, macros, counters=False):
    """Figures of one run from its log, and the reasons it fails beyond the bench's own verdict."""
    result = {"plusargs": plusargs, "fault": injected_fault(plusargs), "period_ns": None, "lengths": [],
              "status": None, "map": None, "macros": [], "counters": {}, "problems": []}
    problems = result["problems"]
    for line in lines:
        if match := HEADER.match(line):
            result["period_ns"] = float(match.group(4))
            if int(match.group(3)) != macros:
                problems.append(f"the bench is built for {match.group(3)} macros, the netlist has {macros}")
        elif match := ENDED.match(line):
            result["lengths"].append({"run": int(match.group(1)), "cycles": int(match.group(2)), "start": match.group(3),
                                      "expected": RUN_CYCLES[match.group(3)]})
        elif (match := STATUS.match(line)) and result["status"] is None:
            result["status"] = (match.group(2), match.group(3))
        elif (match := MAP.match(line)) and result["map"] is None:
            result["map"] = (match.group(2), match.group(3))
        elif (match := COUNTER.match(line)) and match.group(2) not in result["counters"]:
            result["counters"][match.group(2)] = (int(match.group(1), 16), match.group(3), match.group(4))
        elif (match := ADDRESS.match(line)) and len(result["macros"]) < macros:
            result["macros"].append({"index": int(match.group(2)), "address": int(match.group(1), 16),
                                     "value": match.group(3), "response": match.group(4), "name": match.group(5)})

    # The read ports accept nothing in bist_mode, so every counter reads zero after the reset.
    if counters:
        for name, address in COUNTER_ADDRESSES.items():
            if name not in result["counters"]:
                problems.append(f"the log holds no read of {name}")
            elif result["counters"][name] != (address, "00000000", "OKAY"):
                read_address, value, response = result["counters"][name]
                problems.append(f"{name} at 0x{read_address:03x} read {value} {response}, expected 0x{address:03x} "
                                f"00000000 OKAY")
    if result["period_ns"] is None or abs(result["period_ns"] - PERIOD_NS) > 1e-4:
        problems.append(f"clk period {result['period_ns']} ns, not {PERIOD_NS} ns")
    if not result["lengths"]:
        problems.append("no BIST run ended")
    for length in result["lengths"]:
        if length["cycles"] != length["expected"]:
            problems.append(f"BIST run {length['run']} took {length['cycles']} cycles, not {length['expected']}")
    if len(result["macros"]) != macros or result["status"] is None or result["map"] is None:
        problems.append(f"the log holds {len(result['macros'])} of {macros} BIST_FAIL_ADDR reads, status and map "
                        f"{'read' if result['status'] and result['map'] else 'missing'}")
        return result

    # Expected values from the injected fault alone, not from the bench's model.
    fault = result["fault"]
    if fault is not None and fault["first_row"] is None:
        problems.append(f"March C- finds no failing row for the fault of {plusargs}")
        return result
    expected_map = 0
    for index, entry in enumerate(result["macros"]):
        faulty = fault is not None and fault["target"] in entry["name"]
        expected = (0x8000_0000 | fault["first_row"]) if faulty else 0
        expected_map |= (1 << index) if faulty else 0
        entry["faulty"] = faulty
        entry["expected"] = f"{expected:08x}"
        if entry["index"] != index or entry["address"] != ADDR_BIST_FAIL_ADDR + 4 * index:
            problems.append(f"read {len(result['macros'])} macros out of order at {entry['name']}")
        if entry["response"] != "OKAY":
            problems.append(f"BIST_FAIL_ADDR {index} answered {entry['response']}")
        if entry["value"] != entry["expected"]:
            problems.append(f"BIST_FAIL_ADDR {index} ({entry['name']}) read {entry['value']}, expected {entry['expected']}")
    if fault is not None and not expected_map:
        problems.append(f"+ram_fault={fault['target']} names no macro of the bench")
    expected_status = 0x2 | (0x4 if expected_map else 0)
    if result["status"] != (f"{expected_status:08x}", "OKAY"):
        problems.append(f"BIST_STATUS read {' '.join(result['status'])}, expected {expected_status:08x} OKAY")
    if result["map"] != (f"{expected_map:08x}", "OKAY"):
        problems.append(f"BIST_FAIL_MAP read {' '.join(result['map'])}, expected {expected_map:08x} OKAY")
    return result


def write_summary(record, results, macros):
    record.write(f"clk period {PERIOD_NS} ns (1.2 GHz) in every run; March C- takes {ACCESSES} accesses, one a cycle "
                 f"in every macro at once\n\n")
    record.write("run  verdict  plusargs\n")
    for index, result in enumerate(results):
        record.write(f"{index:3d}  {'PASS' if result['passed'] else 'FAIL':7s}  {result['plusargs']}\n")

    record.write("\nrun lengths, from the start to bist_done, in clk cycles\n")
    record.write("run  BIST run  started by      cycles  expected\n")
    for index, result in enumerate(results):
        for length in result["lengths"]:
            record.write(f"{index:3d}  {length['run']:8d}  {length['start']:14s}  {length['cycles']:6d}  "
                         f"{length['expected']:8d}\n")

    record.write("\nresults read over AXI4-Lite after the first run of each test: BIST_FAIL_ADDR m at 0x100 + 4m\n")
    record.write("macro  address  instance                       " + "".join(f"run {index:<10d}" for index in range(len(results))) + "\n")
    for macro in range(macros):
        name = next((result["macros"][macro]["name"] for result in results if len(result["macros"]) > macro), "-")
        cells = []
        for result in results:
            if len(result["macros"]) > macro:
                entry = result["macros"][macro]
                cells.append(f"{'pass' if failing_row(entry['value']) is None else 'fail'} {entry['value']}")
            else:
                cells.append("not read")
        line = f"{macro:5d}  0x{ADDR_BIST_FAIL_ADDR + 4 * macro:03x}    {name:29s}  " + "".join(f"{cell:14s}" for cell in cells)
        record.write(line.rstrip() + "\n")
    record.write("status and map: " + ", ".join(
        f"run {index} BIST_STATUS {result['status'][0] if result['status'] else '-'} BIST_FAIL_MAP {result['map'][0] if result['map'] else '-'}"
        for index, result in enumerate(results)) + "\n")

    record.write("\ninjected faults, first failing row read back against the injected rows\n")
    record.write("run  macros  bit  stuck at  injected rows  March C- first row  read back  result\n")
    for index, result in enumerate(results):
        fault = result["fault"]
        if fault is None:
            continue
        faulty = [entry for entry in result["macros"] if entry.get("faulty")]
        rows = sorted({failing_row(entry["value"]) for entry in faulty} - {None})
        matched = faulty and all(entry["value"] == entry["expected"] for entry in faulty)
        record.write(f"{index:3d}  {len(faulty):6d}  {fault['bit']:3d}  {fault['value']:8d}  "
                     f"{' and '.join(str(row) for row in fault['rows']):13s}  {str(fault['first_row']):>18s}  "
                     f"{', '.join(str(row) for row in rows) or '-':9s}  {'match' if matched else 'MISMATCH'}\n")
    record.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--counters", action="store_true", help="the event counters must read as zero over AXI4-Lite")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    try:
        bench, runs = bist_runs(arguments.design)
        files, banks = bench_files(bench, arguments.netlist, arguments.build)
        print(f"read: {arguments.netlist} ({banks} data banks), bench {' '.join(files)}")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-j", arguments.threads,
             "--build-jobs", arguments.threads, "-MAKEFLAGS", FAST_BUILD, "--Mdir", os.path.join(arguments.build, "obj"),
             "-o", "bench", "--top-module", bench["top"], *[f"-I{path}" for path in bench.get("inc", [])],
             arguments.cells, arguments.macro_model, arguments.netlist, *files],
            os.path.join(arguments.build, "build.log"), timeout=1500)
    except (CheckError, OSError, KeyError, ValueError) as error:
        fail(KEY, f"build: {error}")

    macros = 2 * (banks + 1)
    binary = os.path.join(arguments.build, "obj", "bench")
    results = []
    logs = []
    for index, plusargs in enumerate(runs):
        log = os.path.join(arguments.build, f"run{index}.log")
        command = [binary, *shlex.split(plusargs), f"+period_ns={PERIOD_NS}"]
        try:
            run(command, log, timeout=600)
            crashed = ""
        except CheckError as error:
            crashed = str(error)
        with open(log) as text:
            lines = text.read().splitlines()
        result = judge_run(lines, plusargs, macros, arguments.counters)
        bench_passed = not crashed and lines and any(line == "BENCH PASS" for line in lines[-5:]) and not any(
            line.startswith("BENCH FAIL") or line.startswith("ERROR") for line in lines)
        if not bench_passed:
            result["problems"].insert(0, crashed or "the bench did not end in BENCH PASS")
        result["passed"] = not result["problems"]
        results.append(result)
        logs.append(lines)

    with open(arguments.result, "w") as record:
        record.write(f"BIST simulation of {arguments.netlist} ({banks} data banks, {macros} macros)\n")
        record.write(f"cells from Liberty without delays ({arguments.cells}), macro model {arguments.macro_model}\n")
        record.write(f"bench {' '.join(files)}\n\n")
        write_summary(record, results, macros)
        for index, (result, lines) in enumerate(zip(results, logs)):
            record.write(f"run {index}: {result['plusargs']}\n")
            record.write("\n".join(lines) + "\n")
            for problem in result["problems"]:
                record.write(f"problem: {problem}\n")
            record.write(f"verdict: {'PASS' if result['passed'] else 'FAIL'}\n\n")
    with open(os.path.join(arguments.build, "results.json"), "w") as output:
        json.dump({"netlist": arguments.netlist, "banks": banks, "macros": macros, "period_ns": PERIOD_NS,
                   "runs": results}, output, indent=1)

    print(f"result: {arguments.result}")
    print("run  verdict  plusargs")
    for index, result in enumerate(results):
        print(f"{index:3d}  {'PASS' if result['passed'] else 'FAIL':7s}  {result['plusargs']}")
        for problem in result["problems"][:6]:
            print(f"     {problem}")
    failed = sum(1 for result in results if not result["passed"])
    faults = sum(1 for result in results if result["fault"] and result["passed"])
    lengths = sorted({length["cycles"] for result in results for length in result["lengths"]})
    finish(KEY, failed == 0, f"{len(results) - failed} of {len(results)} BIST runs pass on the netlist at {PERIOD_NS} ns, "
           f"{macros} macros{' and the event counters' if arguments.counters else ''} read over AXI4-Lite, "
           f"{faults} injected faults read back at their first failing row, "
           f"runs of {' and '.join(str(length) for length in lengths) or 'no'} cycles")


if __name__ == "__main__":
    main()
