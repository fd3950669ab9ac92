Fifth full pass
===============

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean worktree of commit 8443225, on a copy of
the fourth pass's build, so that the content stamps of synthesis, floorplan and placement matched and the
flow went on from the clock tree stage. The pass carries the two fixes that the fourth pass called for:
each clock gate is moved to its registers before its clock column is chosen, and the last ECO stage reads
the clock pins again.

Cause
-----

On the fourth pass the tree stage chose each clock gate's column from where global placement had left the
gate; the tree builder then moved the gate to the centre of its registers. Bank 9's write-data gate lay at
x = 440.6 um at placement and was given the column of bank 6 (x = 419 um); its registers, and the gate after
the tree builder's move, lie at x = 567 um. The 148 um column net took a long-wire repair buffer
(``max_length10575``, a 79.7 ps stage at SS), and the leaf's 256 registers arrived 25 to 35 ps (SS) and 39 to
46 ps (FF) after the mean, the one leaf over sign-off's port-skew limit. The capture gates of banks 8 and 9
had been given the column of the bank before theirs in the same way. The tree stage now moves every clock
gate to the centre of its registers first (``clock tree: clock gate ... moved``; 8.4 to 128.5 um, bank 9's
write-data gate the farthest) and takes the column nearest there.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics, SS
     - fourth pass
     - this pass
   * - bank 9's write-data leaf, register arrivals before balancing
     - 468.8 to 477.7 ps (the latest leaf)
     - 393.3 to 402.2 ps
   * - balancing target (the first round's latest leaf mean)
     - 474.3 ps
     - 465.8 ps
   * - balancing delay buffers
     - 174
     - 154
   * - register clock pins, mean (``make clock-insertion``)
     - 472.3 ps
     - 460.9 ps
   * - register clock pins, min to max
     - 429.0 to 500.5 ps
     - 420.6 to 483.5 ps
   * - column buffer inputs, mean
     - 223.6 ps
     - 223.6 ps
   * - hold buffers of the tree stage (``make hold-classes``)
     - 5,944
     - 6,195
   * - on port inputs, on scan shift paths
     - 5,768, 174
     - 6,059, 134
   * - setup WNS after the stage's repair
     - +0.2 ps
     - +1.4 ps

The own port-skew check on the tree stage's database (placement parasitics, before the ECO) put the worst
``clk`` port register at FF 56.9 ps from the mean on the fourth pass (bank 9's write data) and 46.4 ps on
this one (``u_packer1.eg_data[86]``, late; the 2,583 port registers of the banks lie within 20.1 ps before
and 7.8 ps after the mean). On the fourth pass the same packer registers read 48.7 ps there and 24.2 ps on
the final database.

Global route
------------

Global route's hold repair on its own parasitics found 1,651 endpoints (243 on the fourth pass), worst -17.8
ps, and inserted 1,677 buffers (264), 1,607 of them on port inputs and 70 on shift paths; the stage took
33 minutes (12). It ended with setup +3.0 ps and hold +4.9 ps, 63,328 cells and 8,996.5 um2
(61,693 and 8,877.7 um2). The database holds 7,872 hold buffers, 7,448 of them on ``wr_data``.

Detailed routing and ECO
------------------------

Detailed routing ended with 0 violations after seven iterations. The ECO's extraction of the routed
database read:

.. code-block:: text

   eco before   setup WNS   -43.0 ps, TNS    -190.2 ps,    8 endpoints; hold WNS   -25.6 ps, TNS  -14737.1 ps, 1629 endpoints; 110 slew, 0 capacitance violations

The first round's clock reading upsized 15 clock drivers (the BUFx12 macro buffers of ten columns among
them), delayed bank 0's write-data leaf at its clock gate (its 256 registers at least 27.4 ps before the
mean) and put 86 delay buffers on single port registers, 84 of them in bank 1's write-data leaf (27.0 to
30.4 ps early) and 3 on ``u_regs.core_reset_sampled`` of ``axi_clk``. It found 3 port registers of ``clk``
more than 27 ps after the mean, against 248 on the fourth pass, and upsized the drivers of five do-not-touch
write-chain nets over 288 ps of slew. The repair inserted 1,279 hold buffers and 2 more in shift:

.. code-block:: text

   eco start1   setup WNS   -43.0 ps, TNS    -161.9 ps,    7 endpoints; hold WNS   -14.9 ps, TNS   -1820.5 ps,  585 endpoints; 110 slew, 0 capacitance violations
   eco shift1   setup WNS -4600.8 ps, TNS -17032818.6 ps, 9290 endpoints; hold WNS   -18.6 ps, TNS     -22.3 ps,    2 endpoints; 0 slew, 0 capacitance violations
   eco repair1  setup WNS    10.8 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

Its router stopped twice with DRT-1231 (no access point) on pins of nets that the round had not touched,
``result_row_q[15]/D`` and ``gen_bank[6].u_bank.gen_cell_data.write_data_q[66]/SI``; each time the stage
removed that net's wires and routed again; the round took 140 minutes from extraction to its last route (the fourth pass's two rounds took about 75).

In the third attempt the router ran its 64 iterations and stopped at 583 violations (422 shorts on M2,
eolKeepOut and spacing), nearly all in the top rows of the north band (y = 133 to 136 um) between x = 120
and 430 um, where the write-data registers, their hold buffers on ``wr_data`` and the 84 delay buffers of
bank 1's write-data registers sit. Each failed attempt left its unfinished wires for the next one:

.. code-block:: text

   attempt 1: 2,856 violations after iteration 0, 299 after iteration 1, DRT-1231 in iteration 2
   attempt 2: 3,149 after iteration 0, 608 after iteration 1, DRT-1231 in iteration 2
   attempt 3: 3,435 after iteration 0, 880 after iteration 1, 869 after iteration 2, 583 from iteration 5 to 64

The second round read the first round's extraction and repaired hold to its 10 ps margin with 1,280 more
buffers (1,056 on the fourth pass); its clock reading upsized 3 clock drivers, the tree buffers below the
taps of banks 2 and 5 among them from BUFx16f to BUFx24:

.. code-block:: text

   eco start2   setup WNS     3.0 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -4.1 ps, TNS      -4.1 ps,    1 endpoints; 0 slew, 0 capacitance violations
   eco shift2   setup WNS -4584.8 ps, TNS -16885020.2 ps, 9276 endpoints; hold WNS     4.3 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco repair2  setup WNS    17.0 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

Its router began from the 583 violations and read 7,250 after iteration 0 and 960 after iteration 1
(5,558 and 280 on the fourth pass, which ended at 0), then stopped on DRT-1231 at two more pins,
``u_packer0.eg_data[210]/SI`` and ``u_packer1.eg_data[141]/SE``. Its second attempt ran to the end with 887
violations (346 shorts on M2). The stage's report on its estimates read setup +17.0 ps and hold +10.0 ps,
with 66,074 cells and 9,203.9 um2 (65,138 and 9,135.5 um2 on the fourth pass).

Last ECO stage
--------------

The last ECO stage began at 15:14 UTC on the ECO's result with the 887 violations in it. Its extraction
and clock reading:

.. code-block:: text

   eco start    setup WNS     2.6 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -1.6 ps, TNS     -73.9 ps,  156 endpoints; 0 slew, 0 capacitance violations
   eco clock: clkbuf_2_3_0_clock_tap_bank2_net (BUFx24_ASAP7_75t_L) has no larger size
   eco clock: clkbuf_2_3_0_clock_tap_bank5_net (BUFx24_ASAP7_75t_L) has no larger size
   eco clock: 0 clock drivers upsized
   eco shift    setup WNS -4529.3 ps, TNS -16791418.7 ps, 9257 endpoints; hold WNS    -7.1 ps, TNS     -94.9 ps,  162 endpoints; 0 slew, 0 capacitance violations
   eco held     setup WNS     2.6 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco repair3  setup WNS    16.5 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The clock reading found pins over its 45 ps only below two tree buffers that are already the largest
BUFx24, both feeding the deep register taps of banks 2 and 5; the ECO stage's rounds had upsized them
there. Whether a clock pin reads over sign-off's 60 ps at TT is not known without sign-off. The shift-mode repair, run
with its 10 ps margin, inserted 2,293 hold buffers (107 on the fourth pass), since the new extraction had
put many func endpoints under that margin (156 of them below 0). The repair round left 4,588 nets to route
again, and the router, starting from the ECO's 887 violations, ended at 0 (1,932, 350, 345, 4 and 0 after its
iterations). The stage's report read setup +16.5 ps and hold +10.0 ps on its estimates, with 68,367 cells
and 9,371.1 um2 (65,249 and 9,143.6 um2 on the fourth pass).

Final database
--------------

Fill and the final stage ran at 16:22 UTC; the flow's final report, on a new extraction at SS, TT and FF,
read setup +16.7 ps and hold +9.3 ps, with 68,367 cells and 9,371.1 um2. The own port-skew check ran on the
final database and SPEF of this pass (``scripts/check_port_skew.py`` with ``func``, ``bist`` and ``shift``,
4 threads), beside the views:

.. code-block:: text

   func   slow    clk            9153       3180      428.4       75.4               35.3  u_packer1.eg_data[240]$_SDFFE_PP0P_
   func   fast    clk            9153       3180      279.4       61.2               33.1  u_packer1.eg_data[240]$_SDFFE_PP0P_
   func   slow    axi_clk         284         82      435.9       39.6               21.7  u_regs.fail_addr_copy[108]$_SDFF_PN0_
   FAIL port_skew worst port register 35.3 ps from its clock's mean in func and bist, limit 30 ps, at u_packer1.eg_data[240]$_SDFFE_PP0P_ (func, slow)

The worst port register is now an egress register of packer 1, after the mean, at 35.3 ps (SS) and 33.1 ps
(FF), against 43.3 ps at bank 9's write data on the fourth pass; the check still fails the plan's 30 ps.
Sign-off's own port-skew item (41.7 ps) has not read this database.

State of the run
----------------

At 16:40 UTC on 2026-12-25, seven and a half hours into this session, the run had its final database and
GDS and was writing the views; sign-off (70 to 85 minutes) and the rest of the own checks were still ahead
of it, so sign-off could not end within the session. A trial that removed every signal wire of the ECO's
first-round result and routed the whole block again, as a test of the next step below, was started at
15:05 UTC and had not ended either (19,563 violations after its first iteration). The section "Sign-off of the final database" below gives the sign-off that ran in the next session.

What the pass shows so far:

- The cause of the late write-data leaf is gone at the tree stage (bank 9's leaf 393 to 402 ps, not the
  latest) and at the ECO's reading of the routed tree (3 ``clk`` port registers more than 27 ps after the
  mean, against 248). Sign-off's port-skew item passes on the final database (section below).
- Hold repair grew in all: by the stage logs 6,195 buffers at the tree stage, 1,677 at global route and
  1,279, 2 and 1,280 in the ECO's two rounds, 10,433 against 9,491 on the fourth pass after the same stages
  (5,944, 264 and 3,283), nearly all on ``wr_data``. Global route found 1,651 endpoints where the fourth
  pass's found 243. Part of the cause is the port budgets' reference register, chosen before parasitics (section below).
- The ECO's router did not converge in its first round: two DRT-1231 stops, each retry starting from the
  unfinished wires of the one before, and 583 violations left in the north band's top rows. The second round
  stopped on DRT-1231 too and ended with 887 violations, which the last ECO stage's router then cleared to
  0, at the cost of 2,293 more hold buffers in that stage (68,367 cells, 2.5% more cell area than the
  fourth pass's final database).

Next steps
----------

- ECO routing: on DRT-1231, the stage removes only the wires of the net of the pin that has no access
  point, and keeps the stopped attempt's unfinished wires. The first round's two failing pins have the same
  neighbours in the routed database and in the first round's result (no cell added, moved or resized within
  1.5 um along the row or in the rows beside it, read on ``5_2_route.odb`` and ``5_3_eco_round1.odb``), so
  the ECO's placement did not take their access away. The next step is the one that the tool notes for ASAP7
  give for this stop: remove every signal wire, keep the global routes, and route the whole block again.
- Read the ``wr_data`` hold paths of this pass against the fourth pass's (clock arrival of each bank's
  write-data leaf against the mean, and the input budgets that count from it) before the next pass, and
  judge the answer at the tree stage and global route.

Sign-off of the final database
------------------------------

In the next session (2026-12-25, from 17:04 UTC) the views of this database were committed (commit 5da38ca)
and ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a worktree at that commit, reusing the pass's
stages by their content stamps (sign-off 3,583 s, then the own checks and their runs on damaged inputs).
Its lines:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 488 s
           fail setup/func/SS: -0.006434 ns (at least 0), rd1_valid to request1_address_q[5]$_DFFE_PP_/D; 9 of 21733 endpoints miss, by 0.03 ns in all
           fail setup/bist/SS: -0.006434 ns (at least 0), rd1_valid to request1_address_q[5]$_DFFE_PP_/D; 9 of 21732 endpoints miss, by 0.03 ns in all
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  routing      5 of 5 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1870 s
   FAIL  clocks       21 of 25 items passed, 3575 s
           fail pending/port_skew/*/FF/clk: nothing fails under the pending row masirah_ere:clocks:port_skew/*/FF/clk: remove the row
           fail slew/func/TT: 62.831 ps (at most 60), gen_bank[7].u_bank.command_row_q[0]$_DFF_P_/CLK; 1 of 9437 pins over
   SIGNOFF FAIL masirah_ere (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

   port_skew  worst port register 35.3 ps from its clock's mean in func and bist, limit 30 ps, at u_packer1.eg_data[240]$_SDFFE_PP0P_ (func, slow)  FAIL

(``lock`` reads not applicable in that worktree, which lies outside the project folder; ``slew`` failed
alike in ``bist`` and ``shift``.) Every other own check passed: scan shift (24 chains), four-state,
memory margin (119.3 ps), SLVT 15.6%, utilization 49.87%, macro observation, BIST on the netlist, views.
Hold passed at +10.0 ps.

- Sign-off's port-skew item now passes: the pending row for it is no longer needed. This is the first
  sign-off reading of the tree-stage fix of this pass.
- Setup: the flow's final report had read +16.7 ps. The reason is in the order of the flow's sessions: the
  constraints choose the port budgets' reference register (the one nearest the mean clock arrival) when
  they are read, and every stage from the clock tree on reads them before any parasitics, so that register
  was chosen on a tree without wires. Read in one session with three corners, on this database and its
  extraction, the constraints read first chose ``gen_bank[1].u_bank.capture_q[198]`` (425.5 ps at SS, about
  35 ps before the mean with wires) and gave +28.7 ps on this path; read after the extraction they chose
  ``gen_bank[2].u_bank.gen_cell_data.write_data_q[187]`` and gave -6.36 ps, against sign-off's -6.43 ps.
- The same cause explains part of this pass's hold growth on ``wr_data``: an early reference makes every
  input path arrive earlier. On the two passes' observed tree databases, with placement parasitics as global
  route times them, the register that the constraints chose lay 6.6 ps (SS) and 3.7 ps (FF) before the mean on
  the fourth pass and 14.4 ps and 13.6 ps before it on this pass, and the ``wr_data[0]`` hold path read
  -7.6 ps and -14.8 ps at FF.
- Clock-pin slew: 62.8 ps at TT (65.6 ps on the fourth pass), at the same register. It hangs on bank 5's
  branch net ``clknet_2_3_0_clock_tap_bank5_net`` beside ten leaf buffers; the driver is a BUFx24, the
  largest size, with 13 ps at its output, and the slew comes from the wire, 46 um from the driver to the
  register. Sign-off's TT extraction and the flow's gave the same figure on that pin.

Both findings, and the own check's late leaf, are taken up by the late-register ECO stage (record
"Late-register ECO stage").
