import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# The Liberty gives the clock gate as a statetable, which read_liberty leaves out. The latch is
# transparent while CLK is low, as the table says, so an enable that changes after the rising edge
# reaches GCLK only at the next one.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files(corner):
    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"FAIL expected one {group} {threshold} {corner} Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def clock_gate_cells(files):
    names = []
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                if match:
                    if match.group(1) != "latch_posedge_precontrol":
                        sys.exit(f"FAIL {cell} is a {match.group(1)} clock gate, which has no model here")
                    names.append(cell)
    return names


def used_masters(netlist):
    with open(netlist) as source:
        text = source.read()
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS - {"masirah_ere"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--macro-model", action="append", default=[])
    arguments = parser.parse_args()

    files = liberty_files(arguments.corner)
    liberty_models = arguments.output + ".liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {liberty_models}\n"
    print(f"cell models: yosys read_liberty on {len(files)} {arguments.corner} files")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("FAIL yosys could not read the Liberty files")

    with open(liberty_models) as models:
        modelled = set(re.findall(r"^module\s+(\w+)", models.read(), re.M))
    for path in arguments.macro_model:
        with open(path) as model:
            modelled |= set(re.findall(r"^module\s+(\w+)", model.read(), re.M))

    gates = [name for name in clock_gate_cells(files) if name not in modelled]
    needed = used_masters(arguments.netlist)
    extra = []
    for name in sorted(needed - modelled):
        if name in gates:
            extra.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL_ONLY.match(name):
            extra.append(f"module {name} ();\nendmodule\n")
    with open(arguments.output, "w") as output:
        with open(liberty_models) as models:
            output.write(models.read())
        output.write("".join(extra))
    os.remove(liberty_models)

    with open(arguments.output) as models:
        modelled = set(re.findall(r"^module\s+(\w+)", models.read(), re.M))
    for path in arguments.macro_model:
        with open(path) as model:
            modelled |= set(re.findall(r"^module\s+(\w+)", model.read(), re.M))
    missing = sorted(needed - modelled)
    if missing:
        sys.exit(f"FAIL no model for {len(missing)} masters: {' '.join(missing[:10])}")
    print(f"cell models: {len(needed)} masters in {arguments.netlist}, {len(extra)} written by hand into {arguments.output}")


if __name__ == "__main__":
    main()
