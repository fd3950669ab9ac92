Release 1.2 run
===============

Run: ``make signoff SIGNOFF_FLAGS=--release`` (12 threads, the count pinned in the Makefile) in a clean
clone of commit d819454 beside the shared folder, on an empty build folder under /var/cache, on an
otherwise idle machine, started at 03:17:34 UTC on 2026-12-27, in the session's first minute. Commit
d819454 carries the development run's views (``eco/counters/views/``) and ``runs/signoff.csv`` rows, and
differs from commit 2b84048, which committed them, in documents only. Each stage's time is in
``build/flow/stage_times.txt`` and ``build/eco/flow/stage_times.txt``; the table at the end gives them.

Base rebuild
------------

Every stage database of the base came out byte for byte equal to run "Release 1.1 run"'s (sha256, first
16 digits, as listed in the record "Counter ECO, first runs", section "Base rebuild"):

.. code-block:: text

   1_synth           44c5cc1d4f582de4    3_3_repair_design b4818102017eab6c
   2_1_scan          a4396d00553f1b75    3_4_place         e5dff0fbfd820dad
   2_2_floorplan     c796bf1b3d235e15    4_1_cts_tree      e60af6efa36fdde2
   2_3_tapcell       7da60df12b00616a    4_1_cts           7459890d6bad17b9
   2_4_pins          a80cf11c895cfe81    4_2_observe       0f83042f9598d60d
   2_5_pdn           47db3829e2aced23    5_1_grt           15657d0de80e4844
   3_1_global_place  6167d2049ca49982    5_2_route         b1842c2576a67b77
   3_2_scan_stitch   1a52309e832c10e9    5_3_eco           cc651ae53c68360c
   6_1_fill          7bc1b4fee3d01a63    final             7bc1b4fee3d01a63

Detailed routing gave release 1.1's violations by iteration (19,869, 2,474, 1,674, 74, 13, 9, 9, 4, 0)
and the base's ECO stage its one round (2,780, 347, 322, 13, 0; setup +7.9 ps, hold +4.3 ps, no second
round). So the frozen design was rebuilt.

Base sign-off
-------------

``signoff run signoff/masirah_ere.toml --out build/signoff --release``, from 05:40:29 to 06:52:41 UTC
(4,332 s), beside the base's own checks and fault runs and the ECO's routing:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  crossings    8 of 8 items passed, 250 s
   PASS  macros       7 of 7 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 519 s
   PASS  electrical   19 of 19 items passed, 528 s
   PASS  corners      14 of 14 items passed, 536 s
   PASS  slack        54 of 54 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 752 s
   PASS  power        4 of 4 items passed, 795 s
   PASS  rtl          7 of 7 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1935 s
   PASS  routing      5 of 5 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2617 s
   PASS  exceptions   3 of 3 items passed, 4324 s
   PASS  clocks       24 of 24 items passed, 4325 s
   PASS  constrained  26 of 26 items passed, 4325 s
   PASS  sdc          30 of 30 items passed, 4332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS masirah_ere: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` passed: the views and figures that the run wrote equal the committed ones.

The base's own checks (``build/own-checks.log``, ended 06:05:33) all passed, with release 1.1's figures:

.. code-block:: text

   scan_shift     24 of 24 chains shift, 392 to 394 flops (0.5% apart, limit 5%)   PASS
   four_state     0 unknown control output values after both resets at 4 cycles   PASS
   memory_margin  worst slack 222.1 ps into macro inputs, 558.8 ps from read data, limit 83.3 ps, 0 pins under it   PASS
   slvt           SLVT 18.9% of 62686 standard cells, limit 25%   PASS
   utilization    starting utilization 47.34% (set 48.0%, target 48 +/- 1), now 49.37%   PASS
   port_skew      worst port register 23.4 ps from its clock's mean in func and bist, limit 30 ps   PASS
   macro_observe  3036 of 3036 macro input pins observed at their own net, 0 observation outputs read outside scan   PASS
   bist_netlist   4 of 4 BIST runs pass on the netlist at 0.8333 ns, 22 macros read over AXI4-Lite, 3 injected faults read back at their first failing row   PASS
   views          0 disagreements on 3315 signal pins in the LEF (602.208 x 140.400 um), 3 Liberty files and 2 netlists   PASS

and every fault run (``build/own-faults.log``, ended 06:12:43) rejected its damaged input.

ECO
---

The ECO's synthesis ran beside the base's flow (138 s, ended 03:19:55); the rest started on the base's
final database. The patch, the placement, the leaves and both rounds gave the development run's figures
line for line (record "Counter ECO, development run"):

.. code-block:: text

   eco patch: 106 new registers, 132 changed register inputs, 8 changed outputs, 961 cone cells, 373 cone inputs
   eco patch: chains after the patch 392 to 400 flops, 2.0% apart
   eco patch: 1068 cells added, 444 removed, 1907 nets touched
   eco patch: u_counters.rebuild_event_q$_SDFF_PP0_ moved 50.1 um to the gate that drives its D, eco_counters_315
   eco leaves: 97 new clk flops on 28 leaves, drivers a median 11.0 um and at most 35.3 um away; 54 leaves changed
   eco patch    setup WNS     7.9 ps, TNS       0.0 ps,    0 endpoints; hold WNS   -23.0 ps, TNS    -365.7 ps,   57 endpoints; 107 slew, 0 capacitance violations
   eco repair1  setup WNS     4.2 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.1 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round1: 1517 nets to route again
   eco round1: routing 1, violations by iteration: 11267, 2434, 1992, 946, 473, 273, 203, 127, 70, 37, 23, 14, 13, 13, 0
   eco round1   setup WNS     5.4 ps, TNS       0.0 ps,    0 endpoints; hold WNS    -6.4 ps, TNS      -7.4 ps,    2 endpoints; 0 slew, 0 capacitance violations
   eco: a second round for hold, shift hold
   eco repair2  setup WNS     5.4 ps, TNS       0.0 ps,    0 endpoints; hold WNS     2.9 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round2: 25 nets to route again
   eco round2: routing 1, violations by iteration: 299, 41, 23, 5, 5, 0

The two hold misses of the first round's extraction are ``u_counters.rebuild_event_q``'s D (-6.4 ps, the
rebuild event's port path) and a scan input in ``shift``; the second repair mended them with 3 hold
buffers and 8 slew buffers on 6 nets within the slew margin. The ECO's final report (SS, TT and FF, each
with its own SPEF): setup +5.4 ps, hold +3.0 ps, no slew or capacitance violation, 63,385 cells, 9,060.0
um2. Its final database is byte for byte the development run's (sha256 fd8339b5bdf0ee8f both).

The first round's detailed routing took 71.8 minutes against the development run's 58.8: its first
iteration (27.9 minutes against 17.2) ran beside the base's sign-off, own checks and fault runs, which the
development run did not have. The routing stage took 136.6 minutes (8,194 s, ended 07:54:56) against 117.

The ECO's fill and final report took 4.5 minutes (ended 07:59:24), and its GDS and views, side by side,
ended at 08:10:37.

ECO sign-off
------------

``signoff run signoff/masirah_ere_eco.toml --out build/signoff-eco --release``, from 08:10:37 to 09:10:25
UTC, beside the ECO's own checks and fault runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  bench        16 of 16 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  macros       7 of 7 items passed, 302 s
   PASS  crossings    8 of 8 items passed, 426 s
   PASS  frozen       7 of 7 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 490 s
   PASS  electrical   19 of 19 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  slack        54 of 54 items passed, 499 s
   PASS  corners      14 of 14 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  rtl          7 of 7 items passed, 1441 s
   PASS  routing      5 of 5 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1852 s
   PASS  exceptions   3 of 3 items passed, 3574 s
   PASS  clocks       24 of 24 items passed, 3575 s
   PASS  constrained  26 of 26 items passed, 3576 s
   PASS  sdc          30 of 30 items passed, 3584 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS masirah_ere_eco: 31 passed; not applicable: antenna, levels, faults

``record`` applies here, since the development run's rows are committed, and passed: the figures equal
them. The frozen check's figures: ``cells_added`` 1,143 (at most 2,136), ``cells_removed`` 444 (at most
888), ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 2,914 (at most 3,814). Clock-pin slew at
TT 48.144 ps at most (``u_counters.rebuild_count[6]``, against 60; the base's 32.251 ps), port skew in
``func`` at SS 23.4 ps on ``clk`` (at most 41.7), IR drop 2.85% (base 2.81%), power 181.13 mW (base
181.31).

The ECO's own checks (``build/own-checks-eco.log``, ended 08:29:30) all passed:

.. code-block:: text

   scan_shift  24 of 24 chains shift, 392 to 400 flops (2.0% apart, limit 5%)  PASS
   four_state  0 unknown control output values after both resets at 4 cycles  PASS
   memory_margin  worst slack 222.2 ps into macro inputs, 558.6 ps from read data, limit 83.3 ps, 0 pins under it  PASS
   slvt  SLVT 18.8% of 63385 standard cells, limit 25%  PASS
   utilization  starting utilization 47.34% (set 48.0%, target 48 +/- 1), now 49.49%  PASS
   port_skew  worst port register 23.4 ps from its clock's mean in func and bist, limit 30 ps, at gen_bank[1].u_bank.gen_cell_data.write_data_q[168]$_DFF_P_ (func, slow)  PASS
   macro_observe  3036 of 3036 macro input pins observed at their own net, 0 observation outputs read outside scan  PASS
   bist_netlist  4 of 4 BIST runs pass on the netlist at 0.8333 ns, 22 macros and the event counters read over AXI4-Lite, 3 injected faults read back at their first failing row, runs of 2582 and 2584 cycles  PASS
   views  0 disagreements on 3315 signal pins in the LEF (602.208 x 140.400 um), 3 Liberty files (clk latency 347.1, 280.9, 246.0 ps at ss, tt, ff) and 2 netlists  PASS

and every fault run on the ECO's inputs (``build/own-faults-eco.log``), the SDC view's among them,
rejected its damaged input.

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time, 12 threads
   * - base: synthesis to detailed placement
     - 03:34:40
     - 17.1 min
   * - base: clock tree and observation
     - 03:39:38
     - 5.0 min
   * - base: global route
     - 03:50:59
     - 11.4 min
   * - base: detailed route
     - 04:40:34
     - 49.6 min
   * - base: ECO stage (one round)
     - 05:31:53
     - 51.3 min
   * - base: fill and final report
     - 05:37:24
     - 5.5 min
   * - ECO: synthesis and generic netlists, beside the base
     - 03:19:55 (synthesis)
     - 2.3 min
   * - ECO: patch
     - 05:38:15
     - 0.4 min
   * - ECO: placement, leaves, first repair, global route
     - 05:50:34
     - 12.3 min
   * - ECO: first detailed routing, extraction and timing
     - 07:12:24
     - 81.8 min (routing 71.8)
   * - ECO: second repair, global route, detailed routing
     - 07:54:56
     - 42.5 min (routing 29.6)
   * - ECO: fill and final report
     - 07:59:24
     - 4.5 min
   * - ECO: GDS and views
     - 08:10:37
     - 11.2 min
   * - base: GDS, views, then sign-off, own checks and fault runs, beside the ECO
     - 06:52:41
     - 75.3 min
   * - ECO: sign-off, own checks and fault runs
     - 09:10:31
     - 59.9 min
   * - in all
     - 09:10:31
     - 352.9 min (5 hours 53 minutes)

The run exceeded the 5-hour budget by 53 minutes, so it does not meet the release's time limit, though
both configurations passed. The plan's estimate of 282 minutes took the base's flow at 72 minutes; it
took 139.8. The ECO after the base's final database took 213.1 minutes, the development run's chain
(about 200) plus 13 minutes of contention in the first routing. The plan's section "Run time" and design
review R39 give the levers; none was tried in this run.

Layout
------

The ECO's final database is byte for byte the development run's, so its picture is that run's (record
"Counter ECO, development run", section "Layout", ``runs/images/r16_counter_eco.png``); it was not
drawn again.

Not run
-------

- A release run within the 5-hour budget.
- ``make clock-insertion`` on this run's databases (the base's equals run "Release 1.1 run"'s byte for
  byte).
