# Masirah-ERE

Masirah-ERE is the egress read engine of one slice of a switch ASIC's coded cell buffer. It holds 32-byte
cells in ten data banks and one parity bank of two 256x128 SRAM macros each, takes one stripe write every
four cycles, and serves two egress ports with one cell read each in the other three. A read that meets the
other port's read on one bank is rebuilt from the other banks and parity, so the block sustains 1.5 cell
reads a cycle for any bank pattern. Byte packers place the cells on two 256-bit egress buses, and the block
has AXI4-Lite registers, March C- memory BIST and full scan. It is one flat level, `masirah_ere`, in ASAP7 at
1.2 GHz.

![Placed layout, cell density over the macro row](runs/images/r02_place_density.png)

**Status: not signed off.** The design is placed at the chosen bank count. Clock tree, routing, GDS and
the full sign-off run are the next work.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps | -6.6 ps worst setup slack at placement, ideal clocks | run "First placement", N = 10, commit 025f4ae |
| sustained cell reads | 1.5 a cycle | 1.5 (all-conflict and mixed patterns) | bench run `test=workload`, commit 77333b3 |
| request to first beat | at most 9 cycles | 8 at most (6, 7 and 8 seen) | bench runs, commit 77333b3 |
| cells at synthesis | about 50,000 estimated, at most 1.5 x 100,000 | 45,598 logic cells, 48,636 in all | synthesis, commit e0027ba |
| starting utilization | 48% | 48.9% after placement | run "First placement" |
| SLVT share | at most 25% | 15.2% at synthesis | synthesis, commit e0027ba |
| memory path margin | 83 ps | 223 ps into macros, 431 ps from macros, at placement (estimate) | run "First placement" |
| IR drop | 3% per rail | not measured yet | |
| hold, SS and FF | 0 ps | not measured yet | |
| BIST on the final netlist | passes | passes on the synthesized netlist (sign-off gatesim) | |
| scan shift on the final netlist | passes | not run on a final netlist yet | |

Timing that rests on the fakeram macro views is an estimate, since the kit gives one typical view of the
macro.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/masirah_ere.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with the constraint, floorplan and fault checks, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (each stage restarts from the previous stage's
database and reruns only when the content of its inputs changes), `make pin-order`, `make flow-image`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and the macro simulation model |
| `model/`, `tests/` | Python reference model and its tests |
| `constraints/` | SDC for the `func`, `bist` and `shift` modes |
| `flow/` | synthesis settings, the project's own Tcl stages, the pin order and its generator |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs and a record of each run that decided something |
