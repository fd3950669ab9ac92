Late-register ECO stage
=======================

Run: ``make THREADS=8 build/flow/final.gds`` in a clean worktree of commit f83115e, on a copy of the fifth
full pass's build, so that the content stamps up to the last ECO stage matched and the flow went on from
the new stage ``5_5_eco_skew`` (``flow/scripts/eco_skew.tcl``); then the views and
``make signoff`` as given below.

Cause
-----

The sign-off of the fifth pass's final database (record "Fifth full pass", section "Sign-off of the final
database") left three misses, and the own port-skew check a fourth:

- Own port skew, 35.3 ps at SS against the plan's 30 ps, at ``u_packer1.eg_data[240]``, ``[241]`` and
  ``[243]``, all on leaf buffer ``clkbuf_leaf_35_clock_tap_bank5_net``; the next port register read
  24.5 ps. The leaf's input came 27 ps after its branch buffer's output with an 87 ps slew: the branch
  buffer ``clkbuf_2_2_0_clock_tap_bank5_net`` sat at y = 96.4 um, above all nine of its leaf buffers
  (y = 12.4 to 78.0 um), so its net ran 84 um down the column to the farthest. A delay cannot advance a
  late register, which is why the ECO's port-register delays could not reach it.
- Clock-pin slew, 62.8 ps at TT at ``gen_bank[7].u_bank.command_row_q[0]``, a register on bank 5's branch
  net ``clknet_2_3_0_clock_tap_bank5_net`` beside ten leaf buffers. The driver was already a BUFx24 with
  13 ps at its output (the ECO printed ``has no larger size`` for it and for bank 2's ``clkbuf_2_3_0``);
  the slew came from the wire, 46 um from the driver to that register.
- Setup, -6.4 ps at SS from ``rd1_valid`` to ``request1_address_q[5]`` (9 endpoints), where the flow's
  final report had read +16.7 ps. The constraints choose the port budgets' reference register, the one
  nearest the mean clock arrival, when they are read, and every stage from the clock tree on read them
  before any parasitics. In one session with three corners on the fifth pass's final database and its
  extraction, constraints read first chose ``gen_bank[1].u_bank.capture_q[198]`` (425.5 ps at SS) and gave
  +28.7 ps on that path; read after the extraction they chose
  ``gen_bank[2].u_bank.gen_cell_data.write_data_q[187]`` (460.6 ps) and gave -6.36 ps, against sign-off's
  -6.43 ps.

Fix
---

A stage after the last ECO stage (design review rows R18 and R19):

- It reads the extraction of the last ECO stage's result first, then the constraints, then the extraction
  again (the constraints set loads). The final report does the same since commit d18d252.
- It moves the branch buffer that feeds the leaf of each port register more than 27 ps after the mean, and
  the driver of each clock pin over 45 ps of slew at any loaded corner, to the centre of its loads' box
  where that shortens its farthest load by 20 um or more; places only those buffers, routes only their nets,
  extracts again, and runs one more round of the ECO stage's repair (setup to 5 ps, hold to 10 ps in
  ``func``, shift hold with ``scan_en`` free) with its routing.

The stage's lines:

.. code-block:: text

   eco start    setup WNS    -6.4 ps, TNS     -29.3 ps,    9 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco skew start   clk: mean 459.9 ps over 9153 registers, 3180 port registers from -27.4 to 35.9 ps against the mean, latest at u_packer1.eg_data[240]$_SDFFE_PP0P_/CLK, 3 more than 27 ps late
   eco skew: gen_bank[0].u_bank.command_row_q[2]$_DFF_P_/CLK slew 50.5 ps, driver clkbuf_2_3_0_clock_tap_bank2_net (BUFx24_ASAP7_75t_L)
   eco skew: gen_bank[7].u_bank.command_row_q[0]$_DFF_P_/CLK slew 65.2 ps, driver clkbuf_2_3_0_clock_tap_bank5_net (BUFx24_ASAP7_75t_L)
   eco skew: branch clkbuf_2_2_0_clock_tap_bank5_net moved from (367.3, 96.5) to (366.1, 45.4) um, farthest of its 9 loads from 87.6 to 37.2 um
   eco skew: branch clkbuf_2_3_0_clock_tap_bank2_net moved from (166.2, 103.8) to (173.1, 117.2) um, farthest of its 10 loads from 40.4 to 20.1 um
   eco skew: branch clkbuf_2_3_0_clock_tap_bank5_net moved from (369.1, 100.6) to (374.2, 118.8) um, farthest of its 11 loads from 45.4 to 24.1 um
   eco skew moved: 5 nets to route again
   eco moved    setup WNS    -5.0 ps, TNS     -21.1 ps,    7 endpoints; hold WNS     2.2 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco skew moved   clk: mean 459.9 ps over 9153 registers, 3180 port registers from -27.4 to 27.1 ps against the mean, latest at u_packer1.eg_data[167]$_SDFFE_PP0P_/CLK, 1 more than 27 ps late
   eco repairskew_repair setup WNS     9.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.1 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round skew_repair: 23 nets to route again

The legaliser placed the three buffers at (366.6, 45.8), (166.1, 117.3) and (371.7, 119.2) um. The move's
five nets routed clean in 34 minutes (two iterations over the whole block at 8 threads, 21.5 GB at peak).
The latest port register moved from 35.9 to 27.1 ps after the mean in the stage's reading, and the moved
clocks cost 7.8 ps of hold at their registers, which the repair round took back.

Final database and sign-off
---------------------------

Fill, the final stage and the GDS followed (20:17 to 20:24 UTC); the final report, which now reads the
extraction before the constraints, gave setup +9.8 ps and hold +10.0 ps, with 68,377 cells and 9,371.8 um2
(10 cells more than the fifth pass's final database). The own port-skew check on the final database and
SPEF (``scripts/check_port_skew.py``, ``func`` and ``bist``, 3 threads) read:

.. code-block:: text

   func   slow    clk            9153       3180      428.4       63.9               26.8  gen_bank[1].u_bank.gen_cell_data.write_data_q[156]$_DFF_P_
   func   fast    clk            9153       3180      279.2       53.2               25.1  u_packer1.eg_data[167]$_SDFFE_PP0P_
   PASS port_skew worst port register 26.8 ps from its clock's mean in func and bist, limit 30 ps, at gen_bank[1].u_bank.gen_cell_data.write_data_q[156]$_DFF_P_ (func, slow)

The views were renewed and committed (commit 855fa63), the pending rows removed (commit 8ee300e), and
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a clean worktree of 8ee300e (sign-off 3,551 s):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 516 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  routing      5 of 5 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1791 s
   PASS  clocks       24 of 24 items passed, 3540 s
   figures: ... cell_area_um2=9371.8 wire_length_um=1.0808e+06 power_mw=180.38 period_ns=0.8333 setup_slack_ns=0.009733 hold_slack_ns=0.009963 ...
   SIGNOFF PASS masirah_ere: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off's clock items: port skew 26.8 ps at SS and 25.1 ps at FF in ``func`` (limit 41.7 ps, 0 of 3,179
port registers over), clock-pin slew at most 35.4 ps at TT (62.8 ps on the fifth pass). ``lock`` reads not
applicable in that worktree, which lies outside the project folder; ``signoff run --only lock`` in the project
folder passes. The own checks that ``make signoff`` runs afterwards are in the verification notes.

.. list-table::
   :header-rows: 1

   * - item
     - fifth pass, sign-off
     - this run, sign-off
   * - setup WNS, SS
     - -6.4 ps (9 endpoints)
     - +9.7 ps
   * - hold WNS
     - +10.0 ps
     - +10.0 ps
   * - port skew, func, FF (limit 41.7 ps)
     - passes
     - 25.1 ps
   * - own port skew, SS (limit 30 ps)
     - 35.3 ps
     - 26.8 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 62.8 ps
     - 35.4 ps
   * - cells, cell area
     - 68,367, 9,371.1 um2
     - 68,377, 9,371.8 um2
   * - register clock mean, SS (``make clock-insertion``)
     - not read
     - 459.9 ps (417.7 to 487.2 ps)

What is left
------------

- The stages from the clock tree to the last ECO stage still read the constraints before their
  parasitics (design review R18). At the next full pass they change, and their hold repair on port inputs
  is then judged against this pass's (1,677 buffers at global route).
- The run was built from the fifth pass's stages by content stamps; no uninterrupted ``make signoff`` from
  an empty build has run on this flow.

- The stage shares code with the ECO stages that it could not change without rerunning them:
  ``duplicates --change --base db67027`` lists four pairs (the procedure loader of ``eco_procs.tcl`` and
  ``eco_last.tcl``, the port-register list of ``eco_skew.tcl`` and ``eco_clock.tcl``, and the stage
  headers of ``eco_skew.tcl``, ``eco.tcl`` and ``eco_last.tcl``). They are folded together when those
  stages change at the next full pass.
