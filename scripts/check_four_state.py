import argparse
import os
import re

from check_tools import CheckError, fail, finish, run, verilog_widths

KEY = "four_state"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    print(f"read: {arguments.netlist}, cell models {arguments.cells}, macro model {arguments.macro_model}")
    binary = os.path.join(arguments.build, "four_state.vvp")
    log = os.path.join(arguments.build, "simulation.log")
    try:
        defines, _ = verilog_widths(arguments.netlist)
        run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", *defines, arguments.cells,
             arguments.macro_model, arguments.netlist, arguments.bench], os.path.join(arguments.build, "build.log"),
            timeout=900)
        run(["vvp", "-n", binary], log, timeout=600)
    except (CheckError, OSError) as error:
        fail(KEY, str(error))

    unknown = None
    window = ""
    with open(log) as text:
        for line in text:
            line = line.strip()
            if line.startswith("UNKNOWN"):
                print(line)
            match = re.match(r"FOUR STATE (\d+) unknown values", line)
            if match:
                unknown = int(match.group(1))
            if line.startswith("FOUR STATE core outputs"):
                window = line[len("FOUR STATE "):]
                print(window)
    if unknown is None:
        fail(KEY, f"the simulation ended without its count, see {log}")
    finish(KEY, unknown == 0, f"{unknown} unknown control output values after both resets at 4 cycles")


if __name__ == "__main__":
    main()
