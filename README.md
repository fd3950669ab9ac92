# Masirah-ERE

Masirah-ERE is the egress read engine of one slice of a switch ASIC's coded cell buffer. It holds 32-byte
cells in ten data banks and one parity bank of two 256x128 SRAM macros each, takes one stripe write every
four cycles, and serves two egress ports with one cell read each in the other three. A read that meets the
other port's read on one bank is rebuilt from the other banks and parity, so the block sustains 1.5 cell
reads a cycle for any bank pattern. Byte packers place the cells on two 256-bit egress buses, and the block
has AXI4-Lite registers, March C- memory BIST and full scan. It is one flat level, `masirah_ere`, in ASAP7 at
1.2 GHz.

![Routed layout, signal layers M2 to M7 over the macro row](runs/images/r07_second_route.png)

**Status: not signed off.** The first full pass (run "First full pass", commit d0d9067) went to a GDS with
no routing or DRC violation; its sign-off run failed on setup and hold slack, clock-pin slew, one port
register's skew, port buffers, supply pins of the clock trunk, one crossing, the unused register-map bits
and the missing record. The second full pass (run "Second full pass", commit d1e791f) carries the flow
changes for each of these and a timing ECO on the routed database; setup and hold still miss after it
(-31.7 ps and -9.1 ps), and the sign-off run (23 checks passed) fails on slack, clock-pin slew at two pins,
slew at a few ECO nets and IR drop. `signoff/pending` lists what is open, with the causes.

**RTL freeze.** The RTL is frozen at commit f493cf1, the last RTL change. The outline is fixed from the 48%
starting utilization: core 597.888 x 136.080 um (81,361 um2), die 602.208 x 140.400 um (84,550 um2), and
the floorplan check holds the placed design to it. From here an RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`. Coverage (100% of lines and branches) runs in CI.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps | setup slack -31.7 ps at SS on extracted wires (23 endpoints); -8.6 ps at placement | sign-off of run "Second full pass", commit d1e791f; placement from the CI run of d1e791f |
| hold, SS, TT and FF | 0 ps | -9.1 ps at FF (2 endpoints); SS and TT met | sign-off, run "Second full pass" |
| sustained cell reads | 1.5 a cycle | 1.5 (all-conflict and mixed patterns) | sign-off bench, run "First full pass" |
| request to first beat | at most 9 cycles | 8 at most | sign-off bench, run "First full pass" |
| cells at synthesis | at most 1.5 x the planned cells | 45,799 logic cells, 49,052 in all (size passes) | sign-off, run "Second full pass" |
| starting utilization | 48% | 47.26% at the start, 49.48% after routing | own check, run "Second full pass" |
| SLVT share | at most 25% | 14.8% of 65,137 cells | own check, run "Second full pass" |
| memory path margin | 83 ps | 153.3 ps into macros, 535.5 ps from read data (macro views are typical only) | own check, run "Second full pass" |
| routing and DRC | clean | 0 router violations, 0 deck violations | sign-off, run "Second full pass" |
| LVS | clean | passes (pins traced; the kit has no LVS deck) | sign-off, run "Second full pass" |
| electrical | Liberty's limits | slew up to 27 ps over 320 ps at 12 pins (SS) | sign-off, run "Second full pass" |
| clock-pin slew, TT | 60 ps | 83.2 ps at 2 pins | sign-off, run "Second full pass" |
| port-register skew | 41.7 ps (sign-off), 30 ps (plan) | sign-off's port-skew items pass (its figure reads 48.3 ps); the own check reads 48.3 ps against 30 ps (shift, slow) | sign-off and own check, run "Second full pass" |
| power | reported | 178.9 mW on the bench workload, 140.6 mW of it in the macros (estimate) | sign-off, run "Second full pass" |
| IR drop | 3% per rail | 8.0% (VDD), 9.2% (VSS) | sign-off, run "Second full pass" |
| BIST on the final netlist | passes | passes in the sign-off gate-level runs; own check 4 of 4 runs, 3 injected faults found at their macro and row | sign-off gatesim and own check, run "Second full pass" |
| scan shift on the final netlist | passes | 24 chains of 377 to 380 flops shift | own check, run "Second full pass" |
| macro inputs observed | all | 3,036 of 3,036 | own check, run "Second full pass" |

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

`make signoff` builds everything from a clean checkout to the GDS (clock tree, global and detailed route,
the timing ECO on the routed database, fill, final database), runs `signoff run signoff/masirah_ere.toml`
in full, then the project's own checks on the final database and netlist and their runs on damaged inputs.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. On 8 threads the flow takes about two
hours and the sign-off run about one.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds` (each stage restarts from the previous stage's database and reruns only when the content of its
inputs changes), `make pin-order`, `make flow-image`.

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
