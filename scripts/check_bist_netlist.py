import argparse
import json
import os
import re
import shlex

from check_tools import CheckError, fail, finish, run

KEY = "bist_netlist"
PERIOD_NS = 0.8333

# As for the scan shift, the netlist compiles in a minute at -O0 and in many at -Os.
FAST_BUILD = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--threads", default="4")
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

    binary = os.path.join(arguments.build, "obj", "bench")
    results = []
    with open(arguments.result, "w") as record:
        record.write(f"BIST simulation of {arguments.netlist} ({banks} data banks, {2 * (banks + 1)} macros)\n")
        record.write(f"cells from Liberty ({arguments.cells}), macro model {arguments.macro_model}\n\n")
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
            passed = not crashed and lines and any(line == "BENCH PASS" for line in lines[-5:]) and not any(
                line.startswith("BENCH FAIL") or line.startswith("ERROR") for line in lines)
            fault = next((line for line in lines if " stuck at " in line and "March C-" in line), "")
            ended = [line for line in lines if line.startswith("BIST run ")]
            results.append((plusargs, passed, fault, ended, crashed))
            record.write(f"run: {plusargs}\n")
            record.write("\n".join(lines) + "\n")
            record.write(f"verdict: {'PASS' if passed else 'FAIL'}{' (' + crashed + ')' if crashed else ''}\n\n")

    print(f"result: {arguments.result}")
    print("run                                                              verdict  injected fault")
    for plusargs, passed, fault, ended, crashed in results:
        note = fault or ("; ".join(ended) if ended else crashed or "-")
        print(f"{plusargs[:64]:64s} {'PASS' if passed else 'FAIL':7s}  {note}")
    failed = sum(1 for result in results if not result[1])
    faults = sum(1 for result in results if result[2])
    finish(KEY, failed == 0, f"{len(results) - failed} of {len(results)} BIST runs pass on the netlist, {faults} with an injected fault found at its macro and row")


if __name__ == "__main__":
    main()
