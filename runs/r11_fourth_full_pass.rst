Fourth full pass
================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one clean worktree, from synthesis on, with the
flow inputs of commit 06491d0 (the RTL of d0f5009, the clock tree stage of d3ee9b9, the scan stitch of
a9bd1b2, the synthesis summary of dcd75df and the ECO of 06491d0). The pass carries the fixes that the
third full pass called for: a register copy of the BIST broadcast enable and data in every bank, a clock
tree balanced to a fixed target, scan chains stitched in clock-leaf order, and an ECO that delays early
gated leaves at their clock gate, holds port registers to 27 ps of the mean, upsizes the drivers of
do-not-touch nets over 288 ps of slew and repairs hold with ``scan_en`` free.

BIST broadcast
--------------

On the third full pass setup missed by 26.8 ps at SS (49 endpoints) from ``broadcast_active_q`` at the centre
to the write-data registers of bank 8, through buffers of fan-out 56 to 77 (design review row R15). Each bank
now has its own ``bank_active_q`` and ``bank_data_q``, loaded from the sequencer's ``command_active`` and
``command_data`` in the same cycle as the central registers; the central pair still serves the parity unit.
``signoff run --only lock,design,bench,coverage,mutants`` passed on the new RTL (bench 16 of 16, coverage 3
of 3, mutants 2 of 2 with the three control survivors already listed in the verification notes). Synthesis
gave 49,234 cells (48,262 before) and 9,413 flops, with 22 copies kept apart; the mapped netlist's SLVT share
rose from 22.8% to 25.3%, which stopped the flow at the synthesis summary. That summary now reports the share
and leaves the limit, which counts the final netlist's cells, to the own SLVT check.

Clock tree and scan order
-------------------------

The tree stage balances leaves by delay buffers at their entries. On the third pass each of its rounds aimed
at that round's latest leaf mean, which the rounded buffer counts of the round before had pushed later
(472.6, 480.2, 493.3 and 501.7 ps in four rounds), so every leaf followed it. The target is now the first
round's latest mean. The scan chains were stitched by position along a loop, so a shift step joined flops
of two clock leaves at 3,519 of 9,369 steps; the stitch now groups the flops by clock column and clock gate
along the same loop. Both were judged on the third pass's placement first (the tree stage run alone, the
stitch run alone on its global placement), then built in this pass.

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics, SS
     - third pass
     - third pass's placement, new balancing
     - this pass
   * - register clock pins, mean (``make clock-insertion``)
     - 498.5 ps
     - 469.4 ps
     - 472.3 ps
   * - register clock pins, min to max
     - 463.5 to 517.5 ps
     - 424.0 to 490.1 ps
     - 429.0 to 500.5 ps
   * - column buffer inputs, mean
     - 223.6 ps
     - 223.6 ps
     - 223.6 ps
   * - balancing delay buffers
     - 239
     - 168
     - 174
   * - hold buffers of the tree stage (``make hold-classes``)
     - 7,743
     - 6,911
     - 5,944
   * - on port inputs (``wr_data``)
     - 6,833 (6,620)
     - not counted
     - 5,768 (5,611)
   * - on scan shift paths
     - 845
     - not counted
     - 174
   * - shift steps between two clock leaves
     - 3,519 of 9,369
     - 1,381 of 9,369 (stitch alone)
     - 1,393 of 9,389
   * - setup WNS after the stage's repair
     - +5.4 ps
     - +0.7 ps
     - +0.2 ps
   * - standard cells, cell area
     - 62,151, 8,941.6 um2
     - 61,249, 8,875.9 um2
     - 61,399, 8,853.3 um2

The insertion delay fell by about 26 ps; the trunk itself (five or six BUFx16f stages, 223.6 ps to the
column buffers) was not changed, and it is most of what is left (see "Not done in this pass"). The scan
wiring kept its length (18.9 um a shift step against 19.2 um by position alone, on the third pass's
placement), and the chains hold 392 to 394 flops.

Detailed routing and ECO
------------------------

Global route kept setup at +1.0 ps and hold at +5.0 ps with no slew fault (3 on the third pass), and
detailed routing ended with 0 violations. The ECO's extraction of the routed database read:

.. code-block:: text

   eco before   setup WNS   -17.6 ps, TNS     -42.3 ps,    4 endpoints; hold WNS   -43.9 ps, TNS  -10278.9 ps, 1022 endpoints; 151 slew, 0 capacitance violations

Setup before the ECO was 5.5 ps better than on the third pass (-23.1 ps), but hold was much worse (43
endpoints at -20.4 ps there): the tree stage had repaired hold on placement estimates with 1,800 fewer
buffers, and the routed tree did not keep the arrivals that those estimates gave. The first round's clock
ECO upsized 15 clock drivers, delayed the write-data leaves of banks 0 and 1 at their clock gates (one
buffer each; their 256 registers lay at least 29.7 and 38.8 ps before the mean) and put 71 delay buffers on
single port registers (331 on the third pass), and upsized the drivers of six do-not-touch write-chain nets
over 288 ps of slew. It then reported 248 port registers more than 27 ps after the mean, which a delay
cannot mend. Its repair inserted 5 setup buffers and 2,227 hold buffers. The shift-mode repair with
``scan_en`` free found one endpoint, ``u_bist.start_pin_q/SE`` at -17.4 ps, and refused it (RSZ-0064),
since at the func period every ``scan_en`` path misses setup by up to 4.5 ns.

.. code-block:: text

   eco repair1  setup WNS     5.3 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round1   setup WNS     5.0 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -4.0 ps, TNS     -14.1 ps,    6 endpoints; 0 slew, 0 capacitance violations
   eco repair2  setup WNS     5.0 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The first round's router ended at 0 violations (308 on the third pass, where 331 delay buffers crowded the
north band over banks 0 and 1). The second round read the first round's extraction (setup +5.0 ps, hold
-4.0 ps at 6 endpoints, no slew fault), upsized 3 clock drivers, repaired hold to its 10 ps margin with
1,056 buffers, met the shift endpoint again only with the same refusal (-20.6 ps), and its router also
ended at 0 violations. The flow's final report, on a new extraction at SS, TT and FF, read setup -0.7 ps at
one endpoint and hold +6.0 ps, with 65,138 cells and 9,135.5 um2 of cell area.

The hold buffers of the final database (``make hold-classes`` against the tree stage's database): 9,491, of
them 8,860 on port inputs (8,609 on ``wr_data``) and 614 on shift paths; 3,547 came in the ECO. The third
pass's final database holds 8,097 (6,833 on port inputs, 1,191 on shift paths, by the same target), so the
shift paths kept most of their saving and the port inputs lost it.

Clock arrivals on the final database at SS (``make clock-insertion`` on ``final.spef``): register clock
pins 423.8 to 509.7 ps, mean 474.7 ps (454.3 to 524.6, mean 496.6 on the third pass); column buffer inputs
217.1 ps mean.

Sign-off
--------

The make run's ``signoff run signoff/masirah_ere.toml --out build/signoff --record`` on this database
(``lock`` reads N/A in a worktree outside the project folder; ``signoff lock`` in the project passes):

.. code-block:: text

   SIGNOFF FAIL masirah_ere (not signed off): 24 passed; failed: clocks, electrical, rebuilt; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, design, placement, coverage, bench, grid, equiv, macros, crossings, gatesim (24 of
       24), mutants, power, parasitics, corners, lvs, rtl, routing (0 violations), drc, exceptions,
       constrained, sdc, goals
     - pass
   * - ir
     - pass (the grid is unchanged from the third pass)
   * - slack
     - open: setup -0.7 ps at SS in ``func`` and ``bist`` at one endpoint,
       ``gen_bank[8].u_bank.capture_q[75]`` to ``gen_bank[8].u_bank.mismatch_q[0]``; hold in ``func`` and
       ``bist`` met at every corner (-7.4 ps at FF on the third pass); hold in ``shift`` -12.6 ps at SS,
       -7.6 ps at TT and -6.4 ps at FF at ``u_bist.start_pin_q/SE``
   * - electrical
     - every limit met (slew up to 440 ps on the third pass); failed only on the pending row for slew,
       which now matches nothing and was removed
   * - clocks
     - fail: clock-pin slew 65.6 ps against 60 ps at TT at one pin (``gen_bank[7].u_bank.command_row_q[0]``),
       and port-register skew 43.3 ps against 41.7 ps at FF in ``func`` and ``bist`` (89 of 3,179 port
       registers over, worst in bank 9's write-data leaf, 331.7 ps against a mean of 288.4 ps)
   * - rebuilt
     - fail: the committed timing models were the third pass's; they were renewed from this pass's views
       after the run (commit 1f1dead)

Against the third pass the broadcast setup paths, the hold misses at FF in ``func`` and the slew faults are
closed, and the router's stuck violations are gone. The clock items are new: the late leaf of bank 9, which
the ECO can only count, and one clock pin whose net the second round's routes changed after its reading.

The make run was stopped after its sign-off, while it repeated the own checks below, to free the machine
for the last ECO stage; its own checks and fault runs had run beside it on the same database.

Last ECO stage
--------------

The two endpoints left in ``slack`` were taken by a last ECO stage on the ECO's routed result
(``flow/scripts/eco_last.tcl``, stage ``5_4_eco_last``, commit 1ba22bd), run with ``make gds views
THREADS=8`` in a worktree of that commit on a copy of this pass's build, so that every earlier stage's
content stamp matched and the flow went on from ``5_3_eco``. The stage extracts the ECO's result, repairs
hold with ``scan_en`` free and setup violations allowed, then runs one more repair round of the ECO stage
(its procedures read from the ECO's script) and routes the changed nets again:

.. code-block:: text

   eco start    setup WNS    -0.7 ps, TNS      -0.7 ps,    1 endpoints; hold WNS     6.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco shift    setup WNS -4481.2 ps, TNS -16705113.1 ps, 9294 endpoints; hold WNS   -21.3 ps, TNS     -21.3 ps,    1 endpoints; 0 slew, 0 capacitance violations
   eco held     setup WNS    -0.7 ps, TNS      -0.7 ps,    1 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco repair3  setup WNS    11.2 ps, TNS       0.0 ps,    0 endpoints; hold WNS    10.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The shift-mode repair inserted 107 hold buffers (the ``scan_en`` endpoint and 105 func endpoints that the
flow's final extraction had put under its 10 ps margin); func setup stayed at -0.7 ps through it. The repair
round inserted 4 setup buffers, 222 nets were routed again, and the router ended at 0 violations. The flow's
final report read setup +11.2 ps and hold +9.7 ps, with 65,249 cells and 9,143.6 um2. The final database
holds 9,598 hold buffers (``make hold-classes``), and its clock arrivals are those of the ECO's result.

``signoff run signoff/masirah_ere.toml --out build/signoff --record`` on the last stage's database, in the
same worktree, with the timing models of its views in place of the committed ones (they were committed
from it afterwards), and ``make own-checks`` into ``build/checks-pre`` beside it:

.. code-block:: text

   SIGNOFF FAIL masirah_ere (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rebuilt, size, structure, design, placement, coverage, bench, grid, crossings, equiv, macros, gatesim
       (24 of 24), mutants, parasitics, corners, power (180.1 mW), lvs, rtl, ir, routing, drc, exceptions,
       constrained, sdc, goals
     - pass
   * - slack
     - every item met: setup +11.2 ps at SS, hold +9.7 ps at FF, and hold met in ``shift`` at every corner;
       the check failed only on the five pending rows of the third pass that this worktree still held, which
       now match nothing
   * - electrical
     - every limit met; failed only on the third pass's pending row for slew
   * - clocks
     - fail, as before the stage: clock-pin slew 65.6 ps against 60 ps at TT at one pin, and port-register
       skew 43.3 ps against 41.7 ps at FF (89 of 3,179 port registers over, bank 9's write-data leaf)

The own checks gave the fourth pass's results again (port skew 43.3 ps against 30 ps; utilization 49.59%
after routing; SLVT 16.3% of 65,249 cells); their fault runs were not repeated on this database, since the
fourth pass's had run on the same checks. ``runs/signoff.csv`` is this run's record.

With the renewed pending list and timing models (commit df8b564), ``signoff run signoff/masirah_ere.toml
--only slack,electrical,rebuilt --out build/signoff-pending`` on the same database passed all three: slack
54 of 54 items, electrical 19 of 19, rebuilt 4 of 4. ``signoff run --only clocks --out build/signoff-clocks``
then read ``OPEN clocks 19 of 24 items passed``: the five failing items (clock-pin slew at TT in three modes,
port-register skew at FF in ``func`` and ``bist``) are the ones that the pending list names.

Bank 9's write-data leaf was read further on this database, on the views' SPEF at SS and at FF alone: its
256 registers lie 25.0 to 35.0 ps (SS) and 38.7 to 45.8 ps (FF) after the mean of 474.7 and 308.6 ps, and
its clock gate, placed beside its registers, takes its clock from a long-wire repair buffer on the column
net through a stage of 79.7 ps at SS (69.7 ps at FF).

Own checks
----------

``make own-checks`` into ``build/checks-pre`` and ``make check-own-faults`` into ``build/checks-faultrun``,
both with the final database, netlist and SPEF of this pass given by absolute path:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 24 of 24 chains of 392 to 394 flops
   * - four-state
     - pass, 0 unknown control outputs after both resets
   * - memory margin
     - pass, 167.5 ps into macro inputs, 538.9 ps from read data, against 83.3 ps
   * - SLVT
     - pass, 16.3% of 65,138 cells
   * - utilization
     - pass, 47.34% at the start, 49.58% after routing
   * - port skew
     - fail, 43.3 ps against 30 ps at ``gen_bank[9].u_bank.gen_cell_data.write_data_q[231]`` (``func``,
       fast; 33.7 ps at slow)
   * - macro observation
     - pass, 3,036 of 3,036 inputs
   * - BIST on the netlist
     - pass, 4 of 4 runs, 22 macros read over AXI4-Lite, 3 injected faults read back at their first failing
       row
   * - views
     - pass, 0 disagreements on 3,315 signal pins; clk latency 474.7, 385.9 and 332.6 ps at SS, TT and FF

Every one of the eleven fault runs rejected its damaged input ("every check rejected its damaged input").

Not done in this pass
---------------------

- Late leaves: the ECO delays port registers that lie before the mean and only counts those after it (248
  in its reading). Bank 9's write-data leaf, late at routed though balanced on placement estimates, sets
  both port-skew misses; its clock gate is fed through a long-wire repair buffer on the column net, so a
  buffer of its own from the column for each clock gate, placed beside it as the taps are, is the next step.
- The clock pin over 60 ps at TT needs a clock-pin reading in the last ECO stage, after the ECO's last
  routes.
- The tree stage's hold repair on placement estimates saved 1,800 buffers that the routed database needed
  back; a hold repair at global route, on its parasitics, was not tried.
- The trunk: its five or six BUFx16f stages take 223.6 ps at SS to the column buffers, about 45 ps a stage,
  of which about half is the RC of segments up to 80 um. Wider trunk wires would shorten it, but placement
  estimates cannot show a non-default rule, so it needs a routed trial; none was run.
