# Masirah-ERE

Masirah-ERE is the egress read engine of one slice of a switch ASIC's coded cell buffer. It holds 32-byte
cells in ten data banks and one parity bank of two 256x128 SRAM macros each, takes one stripe write every
four cycles, and serves two egress ports with one cell read each in the other three. A read that meets the
other port's read on one bank is rebuilt from the other banks and parity, so the block sustains 1.5 cell
reads a cycle for any bank pattern. Byte packers place the cells on two 256-bit egress buses, and the block
has AXI4-Lite registers, March C- memory BIST and full scan. It is one flat level, `masirah_ere`, in ASAP7 at
1.2 GHz.

![Layout of run "Release 1.1 run": macro row, cell density by region, clk trunk](runs/images/r14_clock_tree.png)

The picture shows the final database of run "Release 1.1 run" (flow of commit f56ff87): the row of 22
macros, the 16 um channels between each macro pair, the cell bands south and north of the row, and the
`clk` trunk with its column, tap and macro buffers in red. `make readme-image` draws it.

**Status: release 1.1 (commit cbf011f) is the released block. Release 1.2, which adds three event
counters to the register map as a functional ECO on release 1.1's routed database, is signed off at
commit d819454 but not complete: its release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
clone of d819454 on an empty build at 12 threads (run "Release 1.2 run"), gave `SIGNOFF PASS masirah_ere:
30 passed` and `SIGNOFF PASS masirah_ere_eco: 31 passed`, with rebuilt and record passing and every own check and fault run passing on
both databases, but took 5 hours 53 minutes (353 minutes), over the 5-hour budget (section "Release 1.2").** The figures
below are that run's, for the base (`masirah_ere`, byte for byte release 1.1's database) and the ECO
(`masirah_ere_eco`).

Release 1.1: `make signoff SIGNOFF_FLAGS=--record` ran from an empty build at 12 threads in
one session (run "Release 1.1 run", 4 hours 6 minutes, flow of commit f56ff87; section "Release 1.1"
below). Its sign-off gave `SIGNOFF FAIL masirah_ere: 28 passed; failed: rebuilt`, the one failure being
the committed views of the run before, which the release commit replaces with the run's own; every own
check passed and every fault run rejected its damaged input. On the release commit, `signoff run
--release` gave `SIGNOFF PASS masirah_ere: 30 passed` (section "Release 1.1"). Run "Late-register ECO stage" (SIGNOFF PASS at 8ee300e)
stays in the records as the block's earlier sign-off. `signoff/pending` is empty.

**RTL freeze.** The RTL was frozen at commit f493cf1 with the outline fixed from the 48% starting
utilization: core 597.888 x 136.080 um (81,361 um2), die 602.208 x 140.400 um (84,550 um2). The floorplan
check holds the placed design to it, and the locked limits hold the die area to it. Two RTL changes came
after the freeze, with their reasons recorded: 16 copies of each route-select capture register (commit
6e488b7, run "Third full pass", design review row R14), and a copy of the BIST broadcast enable and data
registers in every bank (commit d0f5009, run "Fourth full pass", design review row R15).

## Targets and results

| target | limit | base (`masirah_ere`) | ECO (`masirah_ere_eco`) | from, run "Release 1.2 run" |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 833.3 ps | setup slack +7.9 ps at SS on extracted wires (func and bist); +14.4 ps at placement | +5.4 ps | sign-off; placement from the CI run of ae4dfcc |
| hold, SS, TT and FF | 0 ps | +4.3 ps, met in func, bist and shift at every corner | +3.0 ps | sign-off |
| sustained cell reads | 1.5 a cycle | 1.5 (all-conflict and mixed patterns) | 1.5 (patched bench) | sign-off bench |
| request to first beat | at most 9 cycles | 8 at most | 8 at most | sign-off bench |
| cells at synthesis | at most 1.5 x the planned cells | 49,234 (size passes) | 49,735 (patched copy) | sign-off size |
| die area | at most 84,551 um2 | 84,550 um2 (602.208 x 140.400 um) | the same (outline frozen) | sign-off goals |
| starting utilization | 48% | 47.34% at the start, 49.37% after routing | 47.34%, 49.49% after the ECO | own check |
| SLVT share | at most 25% | 18.9% of 62,686 cells | 18.8% of 63,385 cells | own check |
| memory path margin | 83 ps | 222.1 ps into macros, 558.8 ps from read data (macro views are typical only) | 222.2 ps, 558.6 ps | own check |
| routing and DRC | clean | routing and DRC pass (5 of 5 and 3 of 3 items) | the same | sign-off |
| LVS | clean | passes (pins traced; the kit has no LVS deck) | passes | sign-off |
| electrical | Liberty's limits | every slew and capacitance limit met (19 of 19 items) | the same (19 of 19) | sign-off |
| clock-pin slew, TT | 60 ps | 32.3 ps at most (clocks 24 of 24 items) | 48.1 ps at most (clocks 24 of 24) | sign-off |
| port-register skew | 41.7 ps (sign-off), 30 ps in func and bist (plan) | sign-off's item passes; own check 23.4 ps at SS | the same, 23.4 ps | sign-off and own check |
| power | reported | 181.3 mW on the bench workload (estimate, macro power from its Liberty plus 3 mW each) | 181.1 mW | sign-off |
| IR drop | 3% per rail | 2.81% (passes) | 2.85% (passes) | sign-off |
| BIST on the final netlist | passes | passes in the sign-off gate-level runs; own check 4 of 4 runs, all 22 macros read over AXI4-Lite, 3 injected faults read back at their first failing row | the same, with the event counters read | sign-off gatesim and own check |
| scan shift on the final netlist | passes | 24 chains of 392 to 394 flops shift | 24 chains of 392 to 400 flops (2.0% apart) | own check |
| macro inputs observed | all | 3,036 of 3,036 | 3,036 of 3,036 | own check |
| hand-off views agree | pins, directions and outline | 0 disagreements on 3,315 signal pins between the LEF, the three timing models and the two netlists; the LEF has the frozen outline | the same; the LEF equals release 1.1's | own check |
| frozen design (ECO only) | ports, pins, pin order, outline, placement, clock tree; goals at twice the patch | (not frozen) | no change outside the listed exceptions (frozen 7 of 7 items); cells added 1,143 (at most 2,136), removed 444 (at most 888), moved 0, resized 0, nets rerouted 2,914 (at most 3,814) | sign-off frozen and goals |
| clock insertion, SS | reported; plan aims under 350 ps | register clock pins 314.2 to 361.5 ps, mean 341.5 ps (459.9 ps on run "Late-register ECO stage"); trunk to the column buffers 172.8 ps (216.3) | not measured | `make clock-insertion` on the final database of run "Release 1.1 run", which this run's base equals byte for byte |

Run "Release 1.2 run" is `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit d819454 from
an empty build (its record has the same title); its base's stage databases equal run "Release 1.1 run"'s
(the flow of commit f56ff87 from an empty build) byte for byte, and its ECO's final database equals the
ECO's development run's. The other runs are named in the runs table. Hold buffers: 7,260 on the final database (12,736 on run "Late-register ECO
stage").

The ECO column is release run d819454's, whose flow had two routing rounds. The current flow's
development run (record "Counter ECO, one-round development run", one round, views and `runs/signoff.csv`
rows committed) gives for the ECO: setup +5.4 ps (sign-off +5.373), hold +1.97 ps at FF, 63,366 cells
(9,058.2 um2), cells added 1,124, removed 444, moved and resized 0, nets rerouted 2,883, clock-pin slew
48.3 ps at TT, memory margin 215.4 and 558.6 ps, own port-skew check 23.7 ps, IR drop 2.85%, power 181.13
mW; the rest as in the column. The next release run's figures replace the column.

Timing that rests on the fakeram macro views is an estimate, since the kit gives one typical view of the
macro.

## Closed and open

Closed on run "Release 1.1 run" (issue of release 1.1): a designed clock tree (plan, section "Clock tree";
register clock mean 341.5 ps at SS against 459.9), constraints read after parasitics in every stage (global
route's hold repair fell from 1,651 endpoints to 236), one ECO stage that routed once to 0 violations
(seven routings after detailed routing on the fifth pass), and a `make signoff` from an empty build within a
session (4 hours 6 minutes at 12 threads). Closed on earlier passes: setup and hold in every mode and
corner, slew on every net, IR drop, port-register skew and clock-pin slew, routing and DRC, LVS, the
hand-off views and the BIST and scan results on the final netlist.

Open:

- Hold buffers: 7,260 against an aim of about 5,000. The largest term of the worst `wr_data` hold path is
  the 10% derate spread over the capture register's whole clock insertion, with no common-path credit for
  an input delay with a reference pin; the shorter tree took 2.7 ps off it (design review R21). The next
  lever, not tried, is to balance the write-data leaves a few picoseconds early within the port-skew
  budget.
- The release run did not start in the session's first hour: the first run, which did, stopped in the ECO
  stage (EST-0104), and the run of the fix moved its worktree to a commit that changed the ECO script alone
  during its detailed routing (record "Release 1.1 run").
- On the extracted tree `axi_clk`'s registers lie about 44 ps after `clk`'s; the tree stage balances
  `axi_clk` on estimates. Paths between the two are timed and met.
- DRT-1231 in an ECO routing is still handled by removing that net's wires and routing again; it did not
  occur in the release run, and its cause is not known.
- Release 1.2 (counter ECO): its release run took 5 hours 53 minutes (353 minutes) from an empty build,
  over the 5-hour budget, though both configurations passed sign-off (design review R39; plan, section
  "Run time"). In that flow the ECO's first repair timed the patch's new nets without wires (design review
  R38), which cost a second routing round; the current flow adds their placement estimates, and its
  development run needed one round. `make signoff` now orders its jobs so that the ECO's chain shares the
  machine less and the two sign-offs do not overlap (together they ran out of memory); no release run has
  measured it yet. Section "Release 1.2" lists what is open.
- CI: `.ci/run` in a clean clone of fdb63d4 with an empty HOME passed in 29.3 minutes, over the aim of
  20, beside a sign-off test; later commits change only `make signoff` and documents.
- A run's sign-off fails `rebuilt` until the views that it wrote are committed, so a release is the run's
  commit plus its views, judged by `signoff run --release`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its asap7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/masirah_ere.toml --only lock,design,bench,coverage,mutants`,
the same function checks of the counter ECO's patched copy (its model's tests and
`signoff run signoff/masirah_ere_eco.toml --only lock,design,bench,coverage,mutants`),
the flow through detailed placement with the constraint, floorplan and fault checks, and
`signoff run --early` on the placed database.

`make signoff` builds everything from a clean checkout to the GDS (clock tree, global and detailed route,
the timing ECO on the routed database in one round, and a second only where the first round's extraction
needs one, fill, final database), writes the hand-off views, then runs
`signoff run signoff/masirah_ere.toml` in full, the project's own checks on the final database, netlist
and views, and their runs on damaged inputs, the three side by side. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. It runs at 12 threads unless `THREADS` says otherwise, and each stage
appends its time to `build/flow/stage_times.txt`; the plan's section "Run time" gives each stage's budget
(5 hours in all) against the times of the fifth full pass (656 minutes at 8 threads, with the ECO's
rounds, the last ECO stage and the late-register stage that the one ECO stage replaced).

`make views` writes the hand-off views into `build/views/` from the final database: the GDS, an abstract LEF,
a timing model of the block in `func` at SS, TT and FF (one session a corner, without the port driver), the
netlist with and without supply pins, SPEF at each corner and the SDC of the three modes. The LEF and the
timing models are also committed in `views/`; `make views views-commit` renews them, and sign-off holds the
committed ones equal to the built ones. The integration notes (`doc/integration.rst`) describe each view.

The counter ECO: `make eco` lays out the patched copy (`make eco-src`), synthesises it with the base's
settings (`make eco-synth`), patches release 1.1's final database and places, repairs and routes it in
one or two rounds (`eco/eco_route.tcl`), fills it and writes its final database and report (`eco/final.tcl`,
`eco/final_report.tcl`) and streams the result in `build/eco/flow/`; `make eco-views` writes its views,
with standalone SDC, into `build/eco/views/` (`make eco-views-signoff` only those that the ECO's sign-off
reads: GDS, LEF and Liberty), and `make eco-views-commit` commits its LEF and Liberty files into `eco/counters/views/`;
`make eco-frozen-table` writes the sign-off configuration's frozen exceptions from the patch report,
`make eco-picture` draws the new cells, and `make eco-compare-views` compares the timing models with release
1.1's. Every stage must run at the thread count of the base's build, since the stage stamps hold it and
another count rebuilds the base. `make
signoff` builds the base, then the ECO beside the base's GDS, views, sign-off, own checks and fault runs
(at nice 10, the last three from the ECO router's third iteration on), then signs off the ECO with
`signoff/masirah_ere_eco.toml` beside its SDC views, own checks and fault runs.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make gds` (each stage restarts from the previous stage's database and reruns only when the content of its
inputs changes), `make ir-report` (static IR drop on the placed database with a sign-off run's power, to
size the grid), `make bump-sites`, `make hold-classes`, `make hold-path`, `make clock-insertion`, `make readme-image`,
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
| `views/` | the committed hand-off LEF and timing models of release 1.1, written by `make views-commit` |
| `eco/` | the counter ECO: patches and committed views (`eco/counters/`), its scripts and make fragments |
| `doc/` | plan, interface specification, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Release 1.2

Release 1.2 adds `COUNTER_CTRL`, `READ_COUNT0`, `READ_COUNT1` and `REBUILD_COUNT` (interface specification,
section "Event counters") as a functional ECO on release 1.1's final database (ECO plan). The base's RTL,
constraints, testbench, model and flow stay as they are; every change to them is a patch in `eco/counters/`,
applied to a copy in `build/eco/src/`. The records are "Counter ECO, first runs", "Counter ECO, development
run", "Release 1.2 run", "Held routing trials" and "Counter ECO, one-round development run".

Release run (record "Release 1.2 run"):

- Commit: d819454, the flow of commit 91f61ed with the development run's views (`eco/counters/views/`) and
  `runs/signoff.csv` rows (committed at 2b84048) and documents. It is the signed-off design of release
  1.2; the release is not complete, since the run took longer than the budget.
- Run: `make signoff SIGNOFF_FLAGS=--release` at 12 threads in a clean clone of d819454 beside the shared
  folder, on an empty build and an otherwise idle machine, from 03:17:34 to 09:10:31 UTC on 2026-12-27:
  5 hours 53 minutes (353 minutes), against the budget of 5 hours. The base took 139.8 minutes to its final database, the
  ECO's routing stage 136.6 (two rounds, as in the development run), its views 11.2 and its sign-off
  59.9 minutes (08:10:37 to 09:10:31 UTC, beside the ECO's own checks and fault runs).
- Verdicts: `SIGNOFF PASS masirah_ere: 30 passed; not applicable: frozen, antenna, levels, faults` and
  `SIGNOFF PASS masirah_ere_eco: 31 passed; not applicable: antenna, levels, faults`. Every own check passed on both databases and every fault run rejected its damaged
  input, the SDC view's included.
- Repeats: every stage database of the base is byte for byte run "Release 1.1 run"'s (sha256 in the
  record), and the ECO's final database byte for byte the development run's; `rebuilt` and `record`
  passed on both configurations.
- Contents: the counters' RTL, testbench and model patches; the ECO script on release 1.1's database; the
  ECO's sign-off configuration with a frozen table and its goals; the views of the ECO's database (LEF
  equal to release 1.1's, Liberty at SS, TT and FF, netlists, SPEF and standalone SDC); integration notes
  with the register map change and the timing models' shifts.
- Open: the run time (design review R39: the plan's estimate took the base at 72 minutes); the second
  routing round that a first repair without the patch's wires needed (design review R38, fixed in the
  current flow); release 1.1's open items below, which the frozen base keeps.

Before the release run:

- Done: the register map change specified and reviewed (design review R24 to R34); the RTL, testbench and
  model patches, with the patched copy passing the function checks; the patch (132 changed registers, 106
  new flops, 1,068 cells added and 444 swept, 1,907 nets touched, 24 chains of 392 to 400 flops); the ECO's
  sign-off configuration with the locked limits, a frozen table and its own goals; the standalone SDC
  views and their check.
- Development run (trial 9, flow of commit 91f61ed, 12 threads): the patch joins the read ports' new loads
  behind the ports' first buffers, the routing stage hangs the new `clk` flops on the leaves with the
  nearest drivers (97 flops on 28 leaves, drivers at most 35.3 um away) and places the rebuild event's flop
  beside its compare gates (design review R35 to R37). First round 1,517 nets, 11,267 violations to 0 in 15
  iterations; its extraction showed two hold misses (-6.4 ps), so a second round routed 25 nets, 299 to 0 in
  6. Final report: setup +5.4 ps, hold +3.0 ps, no slew or capacitance violation; the routing stage took 117
  minutes. The LEF equals release 1.1's and the SDC views read back within 0.1 ps. `signoff run
  signoff/masirah_ere_eco.toml --record` on it (00:57 to 02:00 UTC on 2026-12-27): `SIGNOFF PASS
  masirah_ere_eco: 30 passed; not applicable: antenna, levels, faults, record`, with frozen 7 of 7 (cells
  added 1,143, removed 444, resized 0, moved 0, nets rerouted 2,914), clocks 24 of 24 (clock-pin slew 48.1
  ps at TT at most, port skew 23.4 ps), electrical 19 of 19 and slack 54 of 54. The own checks all passed on
  the ECO's database (scan shift 24 chains of 392 to 400 flops, BIST on its netlist with the counters read,
  views among them) and every fault run, the SDC view's included, rejected its damaged input.
- The timing models against release 1.1's: read-port setup arcs up to 136.6 ps later at SS, hold arcs
  -35.4 to +20.5 ps, new clock-to-output arcs for `axi_rdata[23,25,27,28,29]` (integration notes, section
  "Register map change (release 1.2)").
- The targets table above gives the release run's figures for the base and the ECO; the development
  run's equal them, since the two runs' ECO databases are byte for byte equal.
- Trial 8 (the first two fixes without the port flop's place) was stopped in its first routing: the
  rebuild event's flop lay north of the macro row, 110 um from its compare gates, and its port path missed
  setup by 35.7 ps after the first repair.
- Weakness (design review R38), in the flow of d819454: the first repair times the patch's new nets
  without wires, since reading the release's extraction drops the placement estimates; the first round's
  extraction and the second round catch what it misses, at the cost of a second detailed routing. Since
  commit 431cae3 the routing stage reads the release's extraction with the placement estimate of every
  net that it lacks (1,468 nets; the first timing then reads setup -115.9 ps and hold -13.3 ps, which the
  first repair mends), and in the one-round development run the first round's extraction read setup +5.4
  ps and hold +2.0 ps, so no second round ran.
- Tried after the release run (run record "Held routing trials"): routing only the changed nets with every
  other wired net held as a special net. Its first iteration took 4 minutes instead of 17, but the held
  wires over the new cells left violations that only freeing those nets mends, and a second pass with them
  free cost what the unheld routing's first iterations cost, so the flow routes unheld again.
- Current flow (commit ebfa66a, whose results are those of 843a2bc; the later commits change only the
  order of `make signoff`'s jobs, and documents): the first repair on the patch's estimated wires; the
  ECO's final stage in two sessions, its report beside the views; in `make signoff`, the base's GDS,
  views and sign-off at nice 10 beside the ECO from the start, the base's own checks and fault runs at
  nice 19 once the ECO's router begins its third iteration, and the ECO's sign-off once its GDS, LEF and
  Liberty are written and the base's sign-off has ended, with its final report, SDC views, own checks and
  fault runs beside it at nice 10 (plan, section "Run time").
- Its development run (record "Counter ECO, one-round development run", 12 threads, on release 1.1's
  build): first round 1,501 nets, 11,484 violations to 0 in 13 iterations (63.8 minutes with pin
  access), no second round, routing stage 78.6 minutes; final report setup +5.4 ps, hold +2.0 ps, no slew
  or capacitance violation, 63,366 cells. Views committed at f734a99 (the LEF still release 1.1's), then
  `signoff run signoff/masirah_ere_eco.toml --record`: `SIGNOFF PASS masirah_ere_eco: 30 passed; not
  applicable: antenna, levels, faults, record` in 52.7 minutes, frozen 7 of 7 (cells added 1,124, removed
  444, resized 0, moved 0, nets rerouted 2,883); every own check passed on its database and every fault
  run, the SDC view's included, rejected its damaged input. Its stages add up to 135.6 minutes after the
  base's final database, against the 160 that the 5 hours leave.
- The integration notes' comparison of the timing models now reads the one-round run's views: read-port
  setup arcs up to 136.7 ps later at SS, hold arcs -35.4 to +13.0 ps at SS, and `axi_rdata[20]`'s
  clock-to-output up to 74.0 ps later at SS.
- The ECO's final stage repeats the base's final script in two files of its own (`eco/final.tcl` and
  `eco/final_report.tcl`), since the base's scripts are frozen; `duplicates` lists both pairs.
- `make signoff` on the finished build (run record "Counter ECO, one-round development run") ran both
  sign-offs, both own checks and both fault runs together, and the out-of-memory killer ended the ECO's
  sign-off; so the ECO's sign-off now waits for the base's. The ECO's part of the order alone peaked at
  29.3 GB used of 47 and passed: `SIGNOFF PASS masirah_ere_eco: 31 passed; not applicable: antenna,
  levels, faults`, with `record` 18 of 18 against the committed rows.
- Next: a release run of the commit that carries these views and rows, from an empty build, started in a
  session's first minute.
- Not run: a release run within the 5-hour budget; `make signoff` in its current order from an empty
  build.

## Release 1.1

The release is commit cbf011f: the flow of commit f56ff87 with the views that its run wrote
(`views/`), the renewed `runs/signoff.csv`, and records and documents.

- Run: `make signoff SIGNOFF_FLAGS=--record` at 12 threads in a clean worktree beside the shared folder, on an
  empty build, from 01:22:47 to 05:28:21 UTC on 2026-12-26 (4 hours 6 minutes: flow and views 178 minutes,
  sign-off, own checks and fault runs side by side 68 minutes). It started on commit fb3c959; during
  detailed routing its worktree moved to f56ff87, which changes the ECO script alone, and every stage before
  the ECO came out byte for byte equal to an earlier run's at the same thread count (record "Release 1.1
  run").
- The run's verdict: `SIGNOFF FAIL masirah_ere (not signed off): 28 passed; failed: rebuilt; not
  applicable: frozen, antenna, levels, faults, record`. `rebuilt` failed because the committed timing
  views were the previous run's; the release commit carries the run's own. Lock passed in the worktree
  beside the shared folder. All nine own checks passed and all twelve fault runs rejected their damaged
  inputs.
- The release verdict: `signoff run signoff/masirah_ere.toml --release` on the release commit (cbf011f), on
  the run's build, in the worktree beside the shared folder, from 05:32 to 06:24 UTC: `SIGNOFF PASS
  masirah_ere: 30 passed; not applicable: frozen, antenna, levels, faults` (rebuilt and record passing).
- Contents: the hand-off views that `make views` writes from the final database (GDS, abstract LEF, timing
  models at SS, TT and FF in `func`, netlists with and without supply pins, SPEF at each corner, SDC of the
  three modes), with the LEF and timing models committed in `views/`.
- Open: the items listed under "Closed and open" above.

## Release 1.0

The release is commit b7a9e78. Its `make signoff` ran from a clean worktree of that commit on the build of
the third full pass, and `signoff run signoff/masirah_ere.toml --release` ran beside it. The make run's sign-off gave `SIGNOFF FAIL`, 25 checks
passed, slack and electrical open, and clocks failed only on the pending row for clock-pin slew, which
passes now and was removed after the run. The release run gave `SIGNOFF FAIL`, since the release bars allow
nothing open (slack, electrical) and its record check read the second pass's figures. The make run then exited 1 on the own
port-skew check (31.6 ps against 30 ps) and on a crash in the script that damages the netlist for one fault
run, fixed after the release in commit 460dfc9. All are in the record of run "Third full pass".

The release contains the hand-off views that `make views` writes from the final database (GDS, abstract LEF,
timing models at SS, TT and FF in `func`, netlists with and without supply pins, SPEF at each corner, SDC of
the three modes), with the LEF and timing models committed in `views/`. The block is not signed off; the
open items are listed above with their figures and causes.
