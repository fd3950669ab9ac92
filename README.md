# Masirah-ERE

Masirah-ERE is the egress read engine of one slice of a switch ASIC's coded cell buffer. It holds 32-byte
cells in ten data banks and one parity bank of two 256x128 SRAM macros each, takes one stripe write every
four cycles, and serves two egress ports with one cell read each in the other three. A read that meets the
other port's read on one bank is rebuilt from the other banks and parity, so the block sustains 1.5 cell
reads a cycle for any bank pattern. Byte packers place the cells on two 256-bit egress buses, and the block
has AXI4-Lite registers, March C- memory BIST and full scan. It is one flat level, `masirah_ere`, in ASAP7 at
1.2 GHz.

![Layout of run "Fourth full pass": macro row, cell density by region, clk trunk](runs/images/layout_overview.png)

The picture shows the final database of run "Fourth full pass" after its last ECO stage (commit 1ba22bd): the row of 22 macros, the
16 um channels between each macro pair, the cell bands south and north of the row, and the `clk` trunk with
its column, tap and macro buffers in red. `make readme-image` draws it.

**Status: not signed off.** The fourth full pass with its last ECO stage (run "Fourth full pass", commit
1ba22bd) meets setup (+11.2 ps at SS) and hold (+9.7 ps, every mode and corner) on extracted wires, every
electrical limit, routing, DRC, LVS and IR drop. Sign-off's only open check is `clocks`: one clock pin reads 65.6
ps against 60 ps at TT, and bank 9's write-data registers lie 43.3 ps after the mean clock arrival at FF
against 41.7 ps, which also fails the plan's 30 ps in the own port-skew check. `signoff/pending` lists each
open item with its figure, cause and attempts. The figures below are that run's. The flow at commit 8443225
differs from it in the clock tree stage (each clock gate is moved to its registers before its clock column
is chosen, the cause of bank 9's late leaf) and in the last ECO stage (it reads the clock pins again); its
run, "Fifth full pass", had its final database (setup +16.7 ps and hold +9.3 ps in the flow's final report) but not its sign-off when its session ended, so no sign-off figure of that
flow exists yet.

**RTL freeze.** The RTL was frozen at commit f493cf1 with the outline fixed from the 48% starting
utilization: core 597.888 x 136.080 um (81,361 um2), die 602.208 x 140.400 um (84,550 um2). The floorplan
check holds the placed design to it, and the locked limits hold the die area to it. Two RTL changes came
after the freeze, with their reasons recorded: 16 copies of each route-select capture register (commit
6e488b7, run "Third full pass", design review row R14), and a copy of the BIST broadcast enable and data
registers in every bank (commit d0f5009, run "Fourth full pass", design review row R15).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps | setup slack +11.2 ps at SS on extracted wires (func and bist); +14.4 ps at placement | sign-off of run "Fourth full pass" with its last ECO stage; placement from the CI run of ae4dfcc |
| hold, SS, TT and FF | 0 ps | +9.7 ps, met in func, bist and shift at every corner | sign-off, run "Fourth full pass" with its last ECO stage |
| sustained cell reads | 1.5 a cycle | 1.5 (all-conflict and mixed patterns) | sign-off bench, run "Fourth full pass" |
| request to first beat | at most 9 cycles | 8 at most | sign-off bench, run "Fourth full pass" |
| cells at synthesis | at most 1.5 x the planned cells | 49,234 (size passes) | sign-off size, run "Fourth full pass" |
| die area | at most 84,551 um2 | 84,550 um2 (602.208 x 140.400 um) | sign-off goals, run "Fourth full pass" |
| starting utilization | 48% | 47.34% at the start, 49.59% after routing | own check, run "Fourth full pass" with its last ECO stage |
| SLVT share | at most 25% | 16.3% of 65,249 cells | own check, run "Fourth full pass" with its last ECO stage |
| memory path margin | 83 ps | 167.5 ps into macros, 538.9 ps from read data (macro views are typical only) | own check, run "Fourth full pass" |
| routing and DRC | clean | 0 violations in sign-off's router checker, 0 deck violations | sign-off, run "Fourth full pass" with its last ECO stage |
| LVS | clean | passes (pins traced; the kit has no LVS deck) | sign-off, run "Fourth full pass" |
| electrical | Liberty's limits | every slew and capacitance limit met | sign-off, run "Fourth full pass" |
| clock-pin slew, TT | 60 ps | 65.6 ps at 1 pin (`gen_bank[7].u_bank.command_row_q[0]`) | sign-off, run "Fourth full pass" with its last ECO stage |
| port-register skew | 41.7 ps (sign-off), 30 ps in func and bist (plan) | 43.3 ps at FF (89 of 3,179 port registers over 41.7 ps, bank 9's write-data leaf); own check 43.3 ps against 30 ps | sign-off and own check, run "Fourth full pass" with its last ECO stage |
| clock insertion, SS | reported | register clock pins 423.8 to 509.7 ps, mean 474.7 ps (mean 496.6 ps on the third pass) | `make clock-insertion` on the final database, run "Fourth full pass" |
| power | reported | 180.1 mW on the bench workload (estimate, macro power from its Liberty plus 3 mW each) | sign-off, run "Fourth full pass" with its last ECO stage |
| IR drop | 3% per rail | passes (the grid is the third pass's: 1.99% VDD, 2.37% VSS there) | sign-off, run "Fourth full pass" and run "Third full pass" |
| BIST on the final netlist | passes | passes in the sign-off gate-level runs (24 of 24 items); own check 4 of 4 runs, all 22 macros read over AXI4-Lite, 3 injected faults read back at their first failing row | sign-off gatesim and own check, run "Fourth full pass" |
| scan shift on the final netlist | passes | 24 chains of 392 to 394 flops shift | own check, run "Fourth full pass" |
| macro inputs observed | all | 3,036 of 3,036 | own check, run "Fourth full pass" |
| hand-off views agree | pins, directions and outline | 0 disagreements on 3,315 signal pins between the LEF, the three timing models and the two netlists; the LEF has the frozen outline | own check, run "Fourth full pass" |

Timing that rests on the fakeram macro views is an estimate, since the kit gives one typical view of the
macro.

## Closed and open

Closed on the fourth full pass and its last ECO stage: setup (the broadcast paths, by a register copy of the
BIST enable and data in every bank), hold in every mode and corner (shift-mode hold is repaired in the last
ECO stage with `scan_en` free), slew on every net (the drivers of do-not-touch observation nets are upsized
in the ECO), the router's stuck violations of the ECO, and the chase of the tree's balancing target
(register clock mean 474.7 ps against 496.6 ps). On earlier passes: IR drop, the route-select paths,
routing and DRC, LVS, the hand-off views and the BIST and scan results on the final netlist.

Open, each in `signoff/pending` with its figure, cause and attempts:

- port-register skew at FF, 43.3 ps against sign-off's 41.7 ps and the plan's 30 ps, on bank 9's write-data
  leaf, which lies after the mean: its clock gate took its clock from a column 148 um away, through a
  long-wire repair buffer. The tree stage now moves each clock gate to its registers before it chooses the
  column; on run "Fifth full pass" the ECO's reading of the routed tree found 3 port registers more than 27 ps
  after the mean (248 on the fourth pass), and the own check reads 35.3 ps at SS (33.1 ps at FF) on its final
database, at an egress register of packer 1, still over the plan's 30 ps; sign-off has not read it;
- clock-pin slew 65.6 ps against 60 ps at TT at one pin, whose net the ECO's last routes changed; the last
  ECO stage now reads the clock pins again, not yet run to its end;
- on run "Fifth full pass" the ECO's router stopped twice on a pin without an access point (DRT-1231), each
  retry began from the unfinished wires of the one before, and the first round ended with 583 violations in
  the north band's top rows; the second round stopped on DRT-1231 too and ended with 887 violations, which the last ECO stage's router cleared to 0; the same run had 10,433 hold buffers after the ECO's two rounds, nearly all on
  `wr_data`, against 9,491 on the fourth pass (1,677 of them at global route, against 264);
- the clock tree's trunk (about 217 ps of five or six BUFx16f stages to the columns) and the hold buffers on
  `wr_data`: the tree stage's count fell from 7,743 to 5,944, but the routed database needed more in the
  ECO (9,598 in all, against 8,097 on the third pass).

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
the two-round timing ECO on the routed database, the last ECO stage, fill, final database), writes the hand-off views, runs
`signoff run signoff/masirah_ere.toml` in full, then the project's own checks on the final database, netlist
and views and their runs on damaged inputs. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. On 8 threads the flow took about three hours to the views on run "Fourth full pass" (the two ECO rounds about 75 minutes of it), the last ECO stage about an hour more, and each sign-off run 70 to 80 minutes beside other runs. On run "Fifth full pass", from the clock tree stage on,
global route took 33 minutes (most of it its hold repair), detailed routing 65 minutes, and the ECO's first round 140 minutes
with its three routing attempts.

`make views` writes the hand-off views into `build/views/` from the final database: the GDS, an abstract LEF,
a timing model of the block in `func` at SS, TT and FF (one session a corner, without the port driver), the
netlist with and without supply pins, SPEF at each corner and the SDC of the three modes. The LEF and the
timing models are also committed in `views/`; `make views views-commit` renews them, and sign-off holds the
committed ones equal to the built ones. The integration notes (`doc/integration.rst`) describe each view.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds` (each stage restarts from the previous stage's database and reruns only when the content of its
inputs changes), `make ir-report` (static IR drop on the placed database with a sign-off run's power, to
size the grid), `make bump-sites`, `make hold-classes`, `make clock-insertion`, `make readme-image`,
`make netlist-records`, `make pin-order`, `make flow-image`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and the macro simulation model |
| `model/`, `tests/` | Python reference model and its tests, and the damaged inputs of the own checks |
| `constraints/` | SDC for the `func`, `bist` and `shift` modes |
| `flow/` | synthesis settings, the project's own Tcl stages, the pin order and its generator |
| `scripts/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the committed hand-off LEF and timing models, written by `make views-commit` |
| `doc/` | plan, interface specification, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Release 1.0

The release is commit b7a9e78. Its `make signoff` ran from a clean worktree of that commit on the build of
the third full pass, and `signoff run signoff/masirah_ere.toml --release` ran beside it. The make run's sign-off gave `SIGNOFF FAIL`, 25 checks
passed, slack and electrical open, and clocks failed only on the pending row for clock-pin slew, which
passes now and was removed after the run. The release run gave `SIGNOFF FAIL`, since the release bars allow
nothing open (slack, electrical) and its record check read the second pass's figures. The make run then exited 1 on the own
port-skew check (31.6 ps against 30 ps) and on a crash in the script that damages the netlist for one fault
run, fixed after the release in commit 460dfc9. All are in the record of run "Third full pass". The commit
is tagged `v1.0`.

The release contains the hand-off views that `make views` writes from the final database (GDS, abstract LEF,
timing models at SS, TT and FF in `func`, netlists with and without supply pins, SPEF at each corner, SDC of
the three modes), with the LEF and timing models committed in `views/`. The block is not signed off; the
open items are listed above with their figures and causes.
