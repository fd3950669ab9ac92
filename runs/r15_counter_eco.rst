Counter ECO, first runs
=======================

The first runs of the counter ECO (release 1.2), on release 1.1's final database, at 8 and then 12 threads
on 2026-12-26. The base's database is the one of run "Release 1.1 run", copied from that run's build (its
sha256 below), since the base stages repeat exactly. No ECO run reached a routed database in the session,
so the ECO has no sign-off yet, and release 1.2 is not made. Trials 1 to 4 are stopped runs of the ECO's
routing stage; trial 5 is the flow of commit 714de99.

Synthesised patch
-----------------

The trials ran the first RTL patch, whose counters took their events from the request registers (the RTL
patch of commit a74a4f5; section "Timing of the patch before routing" gives the change after them). That
patch, synthesised with the base's settings, has 49,450 cells (1.1: 49,234). ABC mapped the whole
design anew: 11.7% SLVT against 25.3% in 1.1's netlist, and no output cone has the same gates in both. The
changed registers were therefore found on generic gate netlists written before mapping
(``eco/patch_netlist.py``, from ``build/eco/flow/eco_1_patch.log``):

.. code-block:: text

   eco patch: 105 new registers, 131 changed register inputs, 8 changed outputs, 905 cone cells, 368 cone inputs
   eco patch: 24 chains traced, 392 to 394 flops
   eco patch: 20 cone inputs moved to a nearer net of their register's buffer tree
   eco patch: chains after the patch 392 to 400 flops, 2.0% apart
   eco patch: 1011 cells added, 444 removed, 1832 nets touched

The 1,011 cells are the 905 cone gates, the 105 new flops and the new flops' scan-enable buffer. A first
version of the script matched registers by any public name of their output. It counted
``axi_rdata[30:23]`` as the changed outputs and would have left ``axi_rdata[22]`` on the flop that 1.1 had
merged for the ID's ones (design review R28); it now names a register by its mapped cell's name.

Sign-off's ``frozen`` check on the patched database before placement (a trial configuration pointing
``files.odb`` at ``eco_1_patch.odb``, first script version) gave ``cells_added=1010 cells_removed=444
cells_resized=0 cells_moved=0``, with ports, pins, pin order and outline unchanged, and the placement
and clock-tree items failing only on the 444 swept cells and the 105 new sinks that the frozen table now
names.

Sign-off's logic group on trial 4's patched database, before placement (a trial configuration that points
``files.odb`` at it, ``--only equiv,structure,crossings,frozen``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 200 s
           note: compared only with scan_en = 0
   FAIL  frozen       6 of 7 items passed, 223 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

So the database with the copied cones, the swept gates and the new flops on their leaves and chains is
equal, register by register, to the patched RTL's synthesis. The frozen table's other exceptions match
the patch's changes exactly (444 swept cells, 105 new sinks); ``FILLER_*`` matches nothing there because
the fill comes out only in the next stage.

Routing trials
--------------

Every trial placed the patch with the release's cells LOCKED, repaired, removed the wires of the touched
nets and routed once.

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - violations by iteration
     - outcome
   * - 1: patch packed beside the register file, each new flop on its neighbour's scan enable and chain
       place, cone inputs on their registers' own nets (8 threads)
     - 1,493
     - 24,913, 12,814, 11,950, then 11,831 at 40% of the fourth
     - stopped: no progress
   * - 2: as 1, with 1,139 more nets whose M1, V1 or M2 wires crossed a new cell (12 threads)
     - 2,453
     - 25,884, 22,124 at 30% of the second
     - stopped: the crossing wires were not the cause
   * - 3: patch padded two sites a side, one scan-enable buffer for the new flops, one chain segment a
       chain, cone inputs on the nearest net of their register's buffer tree (12 threads)
     - 1,458
     - 14,474, 4,852, 3,623, 3,207, 3,040, 2,973
     - stopped: every violation of the last pass lay in bank 3's channel
   * - 4: as 3, with the patch's cells started in the bands beside the macro row (991 of 1,010 moved out
       of it)
     - 1,478
     - 16,229 at 80% of the first
     - stopped: no better than trial 3, and the counters' setup worse (below)

The base's own ECO on run "Release 1.1 run" routed 2,631 nets from 2,780 violations to 0 in five
iterations. Trial 3's report of its sixth pass (``-drc_report_iter_step 1``) put all 2,973 violations in
10 um bins between x = 200 and 220 um and y = 80 and 120 um, the channel between bank 3's macros (x = 205
to 221 um), where release 1.1 placed much of the register file's read path and where the patch's cells had
gathered round it. The channel is 16 um wide, and its routing was already taken by the bank's own logic.
The violations are shorts, end-of-line and cut spacing on M2 to M7 (trial 2's first iteration: 4,016
shorts on M3, 2,142 on M2, 1,811 on M4, 740 on M6). The patch's nets are long besides: the 96 count bits
run from the counters to the read multiplexer, and the clock stubs of the new flops reach leaves up to 102
um away (median 34 um). Trial 1 also rerouted whole nets of a hundred pins for the scan enable and the scan inputs, which trial 3
no longer touches.

   * - 5: the registered rebuild event (below), and the patch spread by the global placer with the
       release's cells fixed and the macro channels blocked, then legalised with padding (12 threads)
     - 1,508
     - 12,992, 2,735, 2,025, 903, 541, 368, 233, 194, 140
     - converging when the session's work ended; the violations of its second and third passes lay in the
       north band above banks 2 and 3 (x = 140 to 220 um, y = 120 to 140 um)

So the routing did not converge in trials 1 to 4. Moving the patch out of the macro row alone did not help,
since its cells and nets then crowded the band. Trial 5, with the global placer, came down to 140 violations
in nine passes and was still routing, with its
violations in the north band above banks 2 and 3, when the session's work ended. Hanging fewer new flops
on far clock leaves would shorten the patch's nets further.

Timing of the patch before routing
----------------------------------

On trial 3's first round, on the release's extracted wires and placement estimates for the patch's nets:

.. code-block:: text

   eco patch    setup WNS     7.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS   -20.0 ps, TNS    -178.8 ps,   42 endpoints; 106 slew, 0 capacitance violations
   eco repair1  setup WNS   -33.6 ps, TNS    -123.8 ps,    7 endpoints; hold WNS     6.4 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The slew repair (25 buffers, 9 cells resized) left 65 setup endpoints from -286.5 ps, all on the counters:
the rebuild event is decided from the request registers, about 100 um east of the counters, and then runs
through the 32-bit increment within one cycle. The setup repair took them to -33.6 ps on seven endpoints
(``u_counters.rebuild_count[28]`` the worst) and could go no further with sizing and buffering. Trial 4,
with the counters in the north band, started from -343.3 ps on 51 endpoints and ended at -63.4 ps on 12,
``u_counters.rebuild_count[31]`` the worst. Before the
repair the worst setup path was the release's own, at +7.9 ps. The RTL patch now registers each event in ``ere_counters`` at the
edge that loads the request registers, from the accepted requests and the bank fields of the request
ports, so the count still moves at H+1 and the specification, testbench and model stand. The two port
events equal ``request_valid_q``, and synthesis merges them into it; the rebuild event is a new flop,
``rebuild_event_q``, so the decision now ends on a flop and the increment starts from one. The patch
script on the new synthesis:

.. code-block:: text

   eco patch: 106 new registers, 132 changed register inputs, 8 changed outputs, 961 cone cells, 373 cone inputs
   eco patch: 1037 of 1067 new cells moved out of the macro row to the bands beside it
   eco patch: 24 chains traced, 392 to 394 flops
   eco patch: 29 cone inputs moved to a nearer net of their register's buffer tree
   eco patch: chains after the patch 392 to 400 flops, 2.0% apart
   eco patch: 1068 cells added, 444 removed, 1905 nets touched

On this patch the patched copy passes ``signoff run signoff/masirah_ere_eco.toml --only
design,bench,coverage,mutants`` again (bench 16 of 16 items, lines 442 of 442 and branches 160 of 160,
mutants 30 of 30, control 17 of 20, the base's three survivors), and sign-off's logic group on its
patched database before placement gives structure 7 of 7, crossings 8 of 8 and equivalence 6 of 6, with
frozen failing only on ``FILLER_*`` as before (106 new sinks now). Trial 5 placed this patch with the
global placer (maximum legalisation move 8.7 um), and its first repair closed setup and hold on
placement estimates without resizing a cell of the release:

.. code-block:: text

   eco patch    setup WNS     7.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS   -30.3 ps, TNS    -194.3 ps,   41 endpoints; 107 slew, 0 capacitance violations
   eco 1: 0 cells of the release resized in place, 0 given their own master back
   eco repair1  setup WNS     3.6 ps, TNS       0.0 ps,    0 endpoints; hold WNS     6.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The only setup miss before the repair was the new input path into ``rebuild_event_q`` (-75.5 ps).

Trial 6: the routed ECO
-----------------------

Trial 6 is trial 5's flow again (commit 172c8b5, which only adds a checkpoint before each detailed
routing), at 12 threads on 2026-12-26 from 15:17 UTC. It repeated trial 5's passes exactly and went on to
converge. Below 100 violations the router works in "guides tiles" passes, single-threaded; the first took
14 minutes.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed again
     - violations by iteration
   * - first, after the repair on placement estimates
     - 1,508
     - 12,992, 2,735, 2,025, 903, 541, 368, 233, 194, 140, 99, 36, 3, 3, 0
   * - second, after the repair on the first round's extraction
     - 96
     - 1,084, 163, 89, 9, 4, 3, 3, 16, 11, 0

The first round's extraction gave:

.. code-block:: text

   eco round1   setup WNS     1.1 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -6.3 ps, TNS      -9.6 ps,    2 endpoints; 4 slew, 0 capacitance violations
   eco repair2  setup WNS     1.1 ps, TNS       0.0 ps,    0 endpoints; hold WNS     2.8 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The second round added nine buffers on seven nets for slew and two hold buffers. Six of the slew nets
are release nets in bank 3's channel that the first round routed again (``capture_q[108]``,
``capture_q[242]``, ``write_data_q[0]`` and ``[17]``, and ``rdata[31]`` and ``[8]``, whose registers
took new cones); the seventh is a counter net. The hold misses were ``u_counters.read_count0[30]`` and bank
4's ``row_compare_q[1]``. So the placement estimates missed the detours that these nets took through the
crowded channel. The routing stage took 144 minutes (first round 88, second 56); the second round alone
costs a full detailed routing, since each costs about 20 minutes for the first iteration whatever the
change.

Trial 7 tried to estimate the patch's nets from the global route instead (``estimate_parasitics
-global_routing``), so that the first repair would see those detours. Its first repair stopped with
``RSZ-0074 Failed to build tree from global routes for pin 'load_slew10468/Y'``, a release net, and the
flow keeps the placement estimates.

Sign-off of the routed database
-------------------------------

``signoff run signoff/masirah_ere_eco.toml`` on trial 6's final database (views committed first) failed
two items, and passed every other item that had ended when the fixes below were made:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 451 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between: rd0_addr[0], rd0_addr[1], rd0_addr[2], rd0_addr[3], rd0_valid and 5 more
   FAIL  frozen       6 of 7 items passed, 475 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

The counters' request events read the read ports, and the patch joined their new gates to the ports'
own nets, ahead of the ports' buffers (for ``rd0_addr[0]`` ahead of a hold buffer of the release). A new
stage on the routed database, ``eco/eco_fix.tcl``, moves each new load of an input port to the output of
the port's buffer chain (the net that the request registers read) and routes the 20 nets again. The
frozen check leaves fill cells out, so ``FILLER_*`` matched nothing and the frozen table no longer names
it.

Fix stage on trial 6's database
-------------------------------

The same sign-off run then failed ``clocks`` as well, once its timing audits ended:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 3636 s
           fail slew/func/TT: 69.289 ps (at most 60), u_counters.read_count1[5]$_SDFF_PP0_/CLK; 3 of 9543 pins over

The three pins are counter flops whose leaves' drivers lay 52 to 72 um away. The rest of that run passed:
27 checks, with ``slack`` 54 of 54, ``equiv`` 6 of 6, ``routing`` 5 of 5, ``drc`` 3 of 3, ``lvs`` 7 of 7
and ``goals`` 7 of 7. Its ``--record`` rows were not committed, since the database changes again. The own
checks on that database all passed (scan shift 24 chains of 392 to 400 flops, four-state, memory margin
222.1 ps, SLVT 18.8%, utilization 49.49%, port skew 24.3 ps, macro observation 3,036 of 3,036, BIST on the
netlist 4 of 4 runs with the counters read, views), and every fault run rejected its damaged input.

The fix stage (``eco/eco_fix.tcl``, flow of commit 671deac, 12 threads, 19:30 to 20:26 UTC) took the
routed database of trial 6:

- It moved 17 new loads of the ten read-port inputs to the outputs of their input buffers.
- It timed the new flops' clock pins at TT on its own extraction and moved the ten over 50 ps (52.0 to
  69.3 ps) to leaves of ``clock_tap_bank3_3`` whose drivers lie 1.4 to 6.0 um from them.
- It routed the 30 changed nets again: 216 violations after the first iteration and none at the end (the
  DRC report is empty). The line with the violations by iteration was lost, since the stage's timing
  extraction wrote its log over the stage's own log; the extraction's log has its own name since.

On the stage's extraction the new flops' clock pins read 49.5 ps at most at TT (from 69.3), with no slew
or capacitance violation and hold at +2.6 ps. Setup failed on two endpoints:

.. code-block:: text

   worst setup slack (ps)   -8.5
   total negative setup slack (ps)   -9.0
   setup endpoints failing   2

   rd1_addr[3] (in) -> hold13253 (29.7 ps) -> input6865 (50.3 ps) -> eco_counters_312 ... -> u_counters.rebuild_event_q   -8.5 ps
   gen_bank[9].u_bank.capture_q[113] -> u_align0.cell_data[113]                                                   -0.5 ps

The first is the price of the move: the rebuild event's compare of the two ports' bank fields now starts
behind each port's hold and input buffers, about 80 ps later, and no repair runs after the move. The second
is a path of the release, whose slack fell by about 1.6 ps; its cause was not analysed. So the fix stage's
database is not signed off, and its views were not committed. The next change moves both fixes into the
patch script, so that the first repair and routing see them: the cone inputs on input ports join the
ports' buffered nets there, and the new flops choose their leaves by their drivers' distance.

.. image:: images/r15_counter_eco.png

The picture (``eco/picture_data.py`` and ``eco/picture.py``, run by hand on the fix stage's database
against release 1.1's final database) marks the 1,123 cells that release 1.1 lacks: 106 new flops, 158
buffers and 859 logic gates. The tool counted 444 cells of release 1.1 removed, none moved and none
resized. Most of the patch sits in the north band above banks 2 to 4, where the counters and the read
multiplexer's new cones lie. The clusters at the west end and south of the parity bank were not traced
to their logic.

Base rebuild
------------

A clean worktree of commit c17c318, whose base flow equals release 1.1's, ran ``make final`` at 12 threads
on an empty build beside this work, at low priority. Every database up to global route came out byte for
byte equal to run "Release 1.1 run"'s; the run was stopped after global route, so that its detailed routing
would not share the memory with the ECO's.

.. list-table::
   :header-rows: 1

   * - stage
     - sha256 (first 16 digits), both runs
   * - ``1_synth``
     - 44c5cc1d4f582de4
   * - ``2_1_scan``
     - a4396d00553f1b75
   * - ``2_2_floorplan``
     - c796bf1b3d235e15
   * - ``2_3_tapcell``
     - 7da60df12b00616a
   * - ``2_4_pins``
     - a80cf11c895cfe81
   * - ``2_5_pdn``
     - 47db3829e2aced23
   * - ``3_1_global_place``
     - 6167d2049ca49982
   * - ``3_2_scan_stitch``
     - 1a52309e832c10e9
   * - ``3_3_repair_design``
     - b4818102017eab6c
   * - ``3_4_place``
     - e5dff0fbfd820dad
   * - ``4_1_cts_tree``
     - e60af6efa36fdde2
   * - ``4_1_cts``
     - 7459890d6bad17b9
   * - ``4_2_observe``
     - 0f83042f9598d60d
   * - ``5_1_grt``
     - 15657d0de80e4844
   * - ``5_2_route``
     - b1842c2576a67b77 (release run only)
   * - ``5_3_eco``
     - cc651ae53c68360c (release run only)
   * - ``6_1_fill`` and ``final``
     - 7bc1b4fee3d01a63 (release run only)

Function checks of the patched copy
-----------------------------------

``signoff run signoff/masirah_ere_eco.toml --only design,bench,coverage,mutants`` on the patched copy of
the first RTL patch (4 threads) passed: design 14 of 14, bench 16 of 16 items (12 runs, ``bench_cycles`` 1,720), line and branch
coverage 100% (432 and 158), mutants 30 of 30 and control mutants 17 of 20 (the three survivors are the
base's, in ``ere_parity``, ``ere_align`` and packer 0's ``tail``). The model's 48 tests pass. A later bench
run with the counter reads printed after each BIST run's results passed design and bench again.

Not run
-------

- A sign-off of the fix stage's database (its own extraction shows the setup misses above), its fill,
  final database and views, and the own checks on it.
- ``make signoff`` with the ECO in one piece, and the release run from a clean checkout.
- The patch script's own handling of port inputs and clock leaves, which the fix stage stands in for.
