Runs
====

One row a run that decided something. Slack in ps at the slow corner, area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area um2
     - record
   * - synthesis at N = 6, 8, 10
     - 350800c
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and the bank count
   * - N = 10, chains in strips
     - 86fbfe5
     - detailed placement
     - -900.5
     - -27,727.8
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 8, loop chains, no setup repair
     - 05e9272
     - detailed placement
     - -91.1
     -
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 8, loop chains, setup repair
     - 05e9272
     - detailed placement
     - -25.6
     - -327.1
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 10
     - 025f4ae
     - detailed placement
     - -6.6
     - -37.4
     - not run
     - not run
     - not run
     - 7,383
     - First placement
   * - N = 10, keep on bank registers
     - 3a76aab
     - detailed placement (4 threads)
     - -35.4
     - -508.8
     - not run
     - not run
     - not run
     -
     - BIST compare pipeline
   * - N = 10, BIST compare pipelined
     - worktree of b267935
     - detailed placement (4 threads)
     - +37.1
     - 0
     - not run
     - not run
     - not run
     -
     - BIST compare pipeline
   * - N = 10, chains rebuilt as trees
     - 517c436
     - global route
     - -351.4 before repair
     -
     - +5.0 at the tree
     - 42,201 at 25% reserve, 0 at 5%
     - not run
     - 9,082 after the tree
     - Global route congestion from rebuilt chains
   * - N = 10, chain sums kept (trial)
     - trial of 517c436
     - global route
     - -134.2
     -
     - +5.0
     - 0
     - not run
     - 9,027
     - Global route congestion from rebuilt chains
   * - N = 10, all of the above
     - f493cf1
     - detailed placement
     - -8.9
     - -16.2
     - not run
     - not run
     - not run
     -
     - First full pass
   * - N = 10, first full pass
     - d0d9067
     - final (extracted), sign-off
     - -63.5
     - -1,317.2
     - -22.0 (FF)
     - 0
     - 0
     - 8,980.4
     - First full pass
   * - N = 10, port buffers and lifted cases, CI run
     - d1e791f
     - detailed placement (4 threads)
     - -8.6
     - -16.0
     - not run
     - not run
     - not run
     -
     - First full pass
   * - routed ECO trial on the first pass
     - d3fddc6 (ECO script)
     - ECO and final (extracted)
     - -26.5
     - -80.2
     - -10.0
     - 0
     - 0 (router)
     - 9,122.0
     - Timing ECO on the routed database
   * - N = 10, second full pass
     - d1e791f
     - ECO, final (extracted), sign-off
     - -31.7
     - -248.4
     - -9.1 (FF)
     - 0
     - 0 (router)
     - 9,057.9
     - Second full pass
   * - N = 10, BIST runs on the final netlist
     - b7a9e78 (third pass's netlist and testbench)
     - final netlist, gate-level BIST, 4 of 4 runs pass
     -
     -
     -
     -
     -
     -
     - BIST on the final netlist
   * - N = 10, scan shift on the final netlist
     - b7a9e78 (third pass)
     - final netlist, scan shift, 24 of 24 chains
     -
     -
     -
     -
     -
     -
     - Scan shift on the final netlist
   * - N = 10, new grid, route-select copies, two-round ECO
     - 1667f07 to b7a9e78
     - final, GDS, sign-off
     - -26.8
     - -607.5
     - -7.4 (FF)
     - 0
     - 0 (sign-off's checker)
     - 9,002.4
     - Third full pass
   * - N = 10, per-bank broadcast copies, fixed balancing target, leaf-order scan, gated-leaf clock ECO
     - d0f5009 to 06491d0
     - final, GDS, sign-off
     - -0.7
     - -0.7
     - +6.0 (func); -12.6 (shift)
     - 0
     - 0 (sign-off's checker)
     - 9,135.5
     - Fourth full pass
   * - fourth pass with the last ECO stage
     - 1ba22bd
     - final, GDS, sign-off
     - +11.2
     - 0
     - +9.7 (every mode)
     - 0
     - 0 (sign-off's checker)
     - 9,143.6
     - Fourth full pass, section "Last ECO stage"

   * - N = 10, clock gates moved to their registers before the tree, clock-pin reading in the last ECO
       stage
     - 8443225
     - final, GDS, sign-off (views of 5da38ca)
     - -6.4 (sign-off; +16.7 in the flow's final report, whose port budgets were measured without wires)
     - -29.3 (9 endpoints, on the next stage's extraction)
     - +10.0 (sign-off, every mode)
     - 0
     - 0 (sign-off's checker)
     - 9,371.1
     - Fifth full pass, section "Sign-off of the final database"
   * - fifth pass with the late-register ECO stage (branch buffers moved to their loads, constraints read
       after the extraction)
     - f83115e (sign-off at 8ee300e)
     - final, GDS, sign-off: SIGNOFF PASS
     - +9.7
     - 0
     - +10.0 (every mode)
     - 0
     - 0 (sign-off's checker)
     - 9,371.8
     - Late-register ECO stage

   * - release 1.1: SLVT tree with split taps and drivers at their load pins, constraints after
       parasitics, one ECO stage, from an empty build at 12 threads
     - f56ff87 (started on fb3c959)
     - flow, views, sign-off: SIGNOFF FAIL on ``rebuilt`` only (views of the run before)
     - +7.9
     - 0
     - +4.3 (every mode)
     - 0
     - 0 (sign-off's checker)
     - 8,960.8
     - Release 1.1 run

   * - counter ECO, routing trials 1 to 4 on release 1.1's database (patch at its connections' means,
       packed, then padded, with one scan-enable buffer, chain segments and buffer-tree taps)
     - 258a79a, a74a4f5
     - ECO detailed routing, stopped (best 2,973 after six iterations)
     - -33.6 to -63.4 (counters, placement estimate)
     - -123.8 to -423.9
     - +6.4 to +7.0
     -
     - not routed
     -
     - Counter ECO, first runs
   * - counter ECO, trial 5: registered rebuild event, patch spread by the global placer
     - 714de99
     - ECO detailed routing, converging (12,992 to 140 in nine iterations) at the end of the session's work
     - +3.6 (placement estimate)
     - 0
     - +6.0
     -
     - not routed
     -
     - Counter ECO, first runs
   * - counter ECO, trial 6: trial 5's flow to the end, then its first sign-off
     - 172c8b5
     - ECO final database and views; sign-off failed electrical (port buffers), clocks (TT clock-pin slew
       69.3 ps) and frozen (fill exception)
     - +1.1 (final report)
     - 0
     - +2.7
     - 0
     - 0 (sign-off's checker)
     - 9,058.5
     - Counter ECO, first runs
   * - counter ECO, trial 8: port taps and clock leaves in the flow
     - 770e6db
     - ECO first detailed routing, stopped: the rebuild event's port path missed setup after the first
       repair
     - -35.7 (placement estimate)
     - -35.7
     - +5.1
     - 0
     - not routed
     -
     - Counter ECO, development run
   * - counter ECO, trial 9: the development run, rebuild event's flop beside its compare gates
     - 91f61ed
     - ECO final database and views; development sign-off SIGNOFF PASS (30 passed)
     - +5.4 (final report)
     - 0
     - +3.0
     - 0
     - 0 (sign-off's checker)
     - 9,060.0
     - Counter ECO, development run
   * - release 1.2 run: base and counter ECO from an empty build at 12 threads, ``--release``
     - d819454 (flow of 91f61ed)
     - flow, views, sign-off of both: SIGNOFF PASS masirah_ere (30 passed) and SIGNOFF PASS masirah_ere_eco (31 passed); 5 hours 53 minutes (353 minutes),
       over the 5-hour budget
     - +7.9 base, +5.4 ECO
     - 0
     - +4.3 base, +3.0 ECO
     - 0
     - 0 (sign-off's checker)
     - 8,960.8 base, 9,060.0 ECO
     - Release 1.2 run

   * - held routing trials: the ECO's changed nets routed with the other wires held; first repair on the
       patch's estimated wires
     - 0247dec to a10d1fd
     - ECO routing stage (attempts stopped in routing)
     - -115.9 at the first timing, +4.2 after the first repair
     - -1,102.2, then 0
     - -13.3, then +5.1
     -
     - 2,599 left after a second held pass's first iteration (stopped)
     -
     - Held routing trials
   * - counter ECO, one-round development run: first repair on the patch's estimated wires
     - 843a2bc
     - ECO sign-off (SIGNOFF PASS)
     - +5.4 (sign-off +5.373)
     - 0
     - +2.0 (sign-off +1.97 at FF)
     - 0
     - 0
     - 9,058.2
     - Counter ECO, one-round development run

``runs/signoff.csv`` holds the main figures of run "Release 1.1 run"; ``signoff run --record`` wrote it
(through ``make signoff SIGNOFF_FLAGS=--record``), and the sign-off's record check compares later runs
with it.
