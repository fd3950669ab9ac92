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
