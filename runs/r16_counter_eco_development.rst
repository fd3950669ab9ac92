Counter ECO, development run
============================

The counter ECO (release 1.2) with the port taps and the clock leaves in the flow itself, on release 1.1's
final database, at 12 threads on 2026-12-26 and 27. The base's build is the one of run "Release 1.1 run"
(its stage databases' sha256 are in the record "Counter ECO, first runs"). Trial 8 (flow of commit
770e6db) was stopped in its first detailed routing; trial 9 (flow of commit 91f61ed) is the development
run of the final flow, whose views and ``runs/signoff.csv`` rows the release commit carries. The sign-off
section below gives its development sign-off.

Changes against trial 6
-----------------------

- The patch joins each cone input that reads an input port to the output of the port's first buffer,
  so every port keeps its buffer as its only load (design review R35). Ten ports are tapped:
  ``rd0_addr[0]`` behind its hold buffer ``hold17055``, ``rd0_addr[1:3]`` and ``rd0_valid`` behind their
  input buffers, ``rd1_addr[0:3]`` behind their hold buffers and ``rd1_valid`` behind its input buffer.
- After legalisation the routing stage hangs each new ``clk`` flop on the leaf whose driver is nearest,
  four new flops a leaf at most (design review R36); the fix stage after routing is gone.
- Trial 9 only: a new flop whose D cone reads an input port is placed beside the gate that drives its D
  (design review R37). The patch finds one, ``u_counters.rebuild_event_q``.

Trial 8, stopped
----------------

Trial 8 ran the first two changes. The leaves came out well (97 new ``clk`` flops on 27 leaves, drivers a
median 14.5 um and at most 31.8 um away), but the first repair did not:

.. code-block:: text

   eco patch    setup WNS     7.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS   -33.0 ps, TNS    -283.5 ps,   50 endpoints; 107 slew, 0 capacitance violations
   (setup repair)  0* ... -69.734 ... u_counters.rebuild_event_q$_SDFF_PP0_/D
   eco 1: 2 cells of the release resized in place, 1 given their own master back
   eco repair1  setup WNS   -35.7 ps, TNS     -35.7 ps,    1 endpoints; hold WNS     5.1 ps, ...

After the slew repair the rebuild event's path missed setup by 69.7 ps; the setup repair mended it with 16
resizes, one of them a cell of the release to a master of another width, and the stage gave that cell its
own master back, which left -35.7 ps. A session on the same placement (scratch, 4 threads) showed the
cause: ``rebuild_event_q`` lay in the band north of the macro row at (251, 125) um, with the counter gates
that it feeds, while its compare gates lay at (303, 19) um beside the read ports on the south edge (the
ports at y = 0, x = 282 to 350 um). Before the slew repair the path read +162.7 ps, with no wire on the new
nets (design review R38); after it, -127.0 ps behind four wire buffers (the stage itself read -69.7 ps
there; the scratch session did not start the incremental global route first). The run was stopped 28 minutes
in, during its first detailed routing.

Trial 9: patch and placement
----------------------------

From ``build/eco/flow/eco_1_patch.log`` and ``eco_2_route.log``:

.. code-block:: text

   eco patch: 1 new flops capture a port path: ['u_counters.rebuild_event_q$_SDFF_PP0_']
   eco patch: 106 new registers, 132 changed register inputs, 8 changed outputs, 961 cone cells, 373 cone inputs
   eco patch: 29 cone inputs moved to a nearer net of their register's buffer tree
   eco patch: chains after the patch 392 to 400 flops, 2.0% apart
   eco patch: 1068 cells added, 444 removed, 1907 nets touched
   eco patch: u_counters.rebuild_event_q$_SDFF_PP0_ moved 50.1 um to the gate that drives its D, eco_counters_315
   eco leaves: 97 new clk flops on 28 leaves, drivers a median 11.0 um and at most 35.3 um away; 54 leaves changed
   eco leaves: 27 leaves of the patch have no new flop left and keep the release's wires

Trial 9: repair and routing
---------------------------

.. code-block:: text

   eco patch    setup WNS     7.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS   -23.0 ps, TNS    -365.7 ps,   57 endpoints; 107 slew, 0 capacitance violations
   eco repair1  setup WNS     4.2 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.1 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round1   setup WNS     5.4 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -6.4 ps, TNS      -7.4 ps,    2 endpoints; 0 slew, 0 capacitance violations
   eco repair2  setup WNS     5.4 ps, TNS       0.0 ps,    0 endpoints; hold WNS     2.9 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations

The first repair resized 9 cells and put 39 buffers on 14 nets for slew, found no setup miss, and added 25
hold buffers; no cell of the release was resized. The first round's extraction showed two hold misses
(-6.4 ps at worst) and no slew or capacitance violation, so the second round ran for hold: 8 buffers on 6
nets that were within the 10% slew margin, and 3 hold buffers.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed again
     - violations by iteration
     - detailed routing
   * - first
     - 1,517
     - 11,267, 2,434, 1,992, 946, 473, 273, 203, 127, 70, 37, 23, 14, 13, 13, 0
     - 59 min
   * - second
     - 25
     - 299, 41, 23, 5, 5, 0
     - 30 min

The final database's report (``build/eco/flow/reports/final.rpt``, SS, TT and FF with each corner's
SPEF):

.. code-block:: text

   worst setup slack (ps)   5.4
   worst hold slack (ps)   3.0
   slew violations   0
   capacitance violations   0
   standard cells   63385
   standard cell area (um2)   9060.0

Release 1.1's final report read setup +7.9 ps and hold +4.3 ps.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, 12 threads
   * - patch and filtered SPEF
     - 0.5 min (22:38:36 to 22:39:09 UTC)
   * - placement, leaves, first repair and global route
     - 10 min
   * - first detailed routing
     - 59 min
   * - first extraction and its timing
     - 12 min
   * - second repair, global route and detailed routing
     - 35 min
   * - routing stage in all
     - 117 min (6,998 s, ended 00:35:47)
   * - fill, final report, GDS
     - 6 min (final 361 s)
   * - views with standalone SDC (``make -j3``)
     - 13 min (ended 00:54:34)

The synthesis, generic netlists and base came from the build of the first runs; the plan's run-time table
takes the rest from there.

Views
-----

``make eco-views`` wrote the views from the final database; the LEF is byte for byte release 1.1's, and
each mode's standalone SDC read back within 0.1 ps of the constraints:

.. code-block:: text

   PASS sdc_view_bist setup +5.4 ps, hold +3.0 ps, 22550 endpoints, 182 objects under exceptions and case analysis, as the constraints within 0.1 ps
   PASS sdc_view_shift setup +2027.6 ps, hold +3.0 ps, 32270 endpoints, 5 objects under exceptions and case analysis, as the constraints within 0.1 ps

``make eco-compare-views`` against release 1.1's committed models: 13,068 tables in both, 20 only in the
ECO's (clock-to-output and transition of ``axi_rdata[23,25,27,28,29]``, tied in 1.1), and 2,203 at SS,
1,934 at TT and 1,857 at FF moved by more than 1 ps. The largest shifts are the read ports' setup arcs
(``rd0_addr[3]`` +136.6 ps at SS, +80.2 at TT, +49.8 at FF; ``rd0_addr[1:2]`` and ``rd1_addr[1:3]`` +78 to
+108 ps at SS), ``axi_rdata[31]``'s clock-to-output fall 80.8 ps earlier at SS, and hold arcs from -35.4 to
+13.0 ps at SS and -23.3 to +20.5 ps at FF (``rd0_valid``). The integration notes give them.

Layout
------

.. image:: images/r16_counter_eco.png

``make eco-picture ECO_PICTURE=runs/images/r16_counter_eco.png`` on trial 9's final database against
release 1.1's: 1,143 new cells (106 flops, 178 buffers, 859 logic gates); 444 cells of release 1.1
removed, 0 moved and 0 resized. The counters and the read multiplexer's new cones sit in the north band
above banks 2 to 4; the rebuild compare and ``rebuild_event_q`` sit south of the parity bank beside the
read ports; the cluster at the west end of the north band was not traced to its logic.

Development sign-off
--------------------

The views were committed first (``make eco-views-commit``, commit 13eabdd), then ``signoff run
signoff/masirah_ere_eco.toml --out build/signoff-eco --record`` ran on the final database from 00:57:48 to
02:00:23 UTC on 2026-12-27, beside the ECO's own checks and fault runs and a CI run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  placement    4 of 4 items passed, 449 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  crossings    8 of 8 items passed, 534 s
   PASS  frozen       7 of 7 items passed, 598 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  macros       7 of 7 items passed, 638 s
   PASS  corners      14 of 14 items passed, 640 s
   PASS  slack        54 of 54 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  power        4 of 4 items passed, 954 s
   PASS  rtl          7 of 7 items passed, 1151 s
   PASS  routing      5 of 5 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  exceptions   3 of 3 items passed, 3727 s
   PASS  clocks       24 of 24 items passed, 3728 s
   PASS  constrained  26 of 26 items passed, 3729 s
   PASS  sdc          30 of 30 items passed, 3742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_ere_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check's figures: ``cells_added`` 1,143 (at most 2,136), ``cells_removed`` 444 (at most 888),
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 2,914 (at most 3,814); ports, pins, pin order,
outline, placement and clock tree show no change outside the listed exceptions, and every exception
matches a change. The clocks check read 48.1 ps of clock-pin slew at TT at most
(``u_counters.rebuild_count[6]``, against 60; trial 6 read 69.3) and port skew 23.4 ps in ``func`` at SS
(at most 41.7). The record rows that ``--record`` wrote are the ``masirah_ere_eco`` rows of
``runs/signoff.csv``: setup +5.398 ps, hold +3.016 ps, cell area 9,060.04 um2, power 181.133 mW, wire
length 1.08533e6 um.

The own checks on the ECO's database, netlist and views (``make own-checks`` with the ECO's inputs), all
passing:

.. code-block:: text

   PASS scan_shift 24 of 24 chains shift, 392 to 400 flops (2.0% apart, limit 5%)
   PASS four_state 0 unknown control output values after both resets at 4 cycles
   PASS memory_margin worst slack 222.2 ps into macro inputs, 558.6 ps from read data, limit 83.3 ps, 0 pins under it
   PASS slvt SLVT 18.8% of 63385 standard cells, limit 25%
   PASS utilization starting utilization 47.34% (set 48.0%, target 48 +/- 1), now 49.49%
   PASS port_skew worst port register 23.4 ps from its clock's mean in func and bist, limit 30 ps, at gen_bank[1].u_bank.gen_cell_data.write_data_q[168]$_DFF_P_ (func, slow)
   PASS macro_observe 3036 of 3036 macro input pins observed at their own net, 0 observation outputs read outside scan
   PASS bist_netlist 4 of 4 BIST runs pass on the netlist at 0.8333 ns, 22 macros and the event counters read over AXI4-Lite, 3 injected faults read back at their first failing row, runs of 2582 and 2584 cycles
   PASS views 0 disagreements on 3315 signal pins in the LEF (602.208 x 140.400 um), 3 Liberty files (clk latency 347.1, 280.9, 246.0 ps at ss, tt, ff) and 2 netlists

Every fault run (``make check-own-faults`` on the ECO's inputs, and ``make check-eco-sdc-fault``) rejected
its damaged input.

Synthesis from a clean checkout
-------------------------------

The development run took the patched copy's synthesis and generic netlist from the build of the first
runs (synthesised at 4 threads on 2026-12-26). In the CI clone of commit 2b84048, ``make
build/eco/flow/1_synth.v build/eco/flow/generic_eco.json`` at 12 threads synthesised them again (3.4
minutes). The files differ byte for byte, since the attributes name the clone's source paths; with the
attributes taken out, which is how the patch script reads the netlist, the mapped netlists are equal
(sha256 fbc050681e4a3ffa both), and the generic netlists have the same 40,281 cells with the same
connections and the same 6,353 net names. So the patch's inputs repeat from a clean checkout.

CI
--

A clean clone of commit 13eabdd with an empty HOME ran ``.ci/run`` to exit 0 in 2,368 s (39.5 minutes),
beside the development sign-off above, and a clean clone of commit 2b84048 ran it to exit 0 in 2,072 s
(34.5 minutes) on an otherwise idle machine, over the 20 minutes aimed at and within the 180 allowed.

Not run
-------

- The release run from a clean checkout (``make signoff SIGNOFF_FLAGS=--release``), and ``make signoff``
  with the ECO in one piece.
- A first repair that sees the patch's wires (design review R38).
