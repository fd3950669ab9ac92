Counter ECO, one-round development run
======================================

The counter ECO (release 1.2) with the first repair on the patch's estimated wires (design review R38), on
release 1.1's final database, at 12 threads on 2026-12-27, alone on the machine. The routing stage is that
of commit 8afe627, unchanged since; ``make -j3 eco eco-views`` ran it from 15:30:35 UTC in the work tree
(build ``/var/cache/masirah-ere/s17-build``, whose base is that of run "Release 1.1 run"; its patch stage
was kept from an earlier build of the same inputs). The ECO's final stage was then split into two sessions
(commit 843a2bc) and its first session run again on this run's fill database; the views were written again
from that, and the development sign-off ran on them. These are the views and ``runs/signoff.csv`` rows
that the release commit carries.

Patch and placement
-------------------

From ``build/eco/flow/eco_1_patch.log`` and ``eco_2_route.log``, as in run "Counter ECO, development run":

.. code-block:: text

   eco patch: 106 new registers, 132 changed register inputs, 8 changed outputs, 961 cone cells, 373 cone inputs
   eco patch: chains after the patch 392 to 400 flops, 2.0% apart
   eco patch: 1068 cells added, 444 removed, 1907 nets touched
   eco patch: u_counters.rebuild_event_q$_SDFF_PP0_ moved 50.1 um to the gate that drives its D, eco_counters_315
   eco leaves: 97 new clk flops on 28 leaves, drivers a median 11.0 um and at most 35.3 um away; 54 leaves changed

Repair and routing
------------------

.. code-block:: text

   eco patch    setup WNS  -115.9 ps, TNS   -1102.2 ps,   28 endpoints; hold WNS   -13.3 ps, TNS     -62.1 ps,   12 endpoints; 157 slew, 0 capacitance violations
   eco repair1  setup WNS     4.2 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.1 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round1: 1501 nets to route again
   eco round1: routing 1, violations by iteration: 11484, 2399, 2004, 940, 486, 199, 175, 115, 61, 37, 4, 4, 0
   eco round1   setup WNS     5.4 ps, TNS       0.0 ps,    0 endpoints; hold WNS     2.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco free     setup WNS -4556.0 ps, TNS -17577971.5 ps, 9412 endpoints; hold WNS     2.0 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco: the first round's extraction needs no second round

The first timing reads the release's extraction with the placement estimate of every net that it lacks
(1,468 nets), so it sees the patch's wires: setup -115.9 ps at 28 endpoints and hold -13.3 ps at 12, which
the first repair mended (slew: 9 cells resized and 39 buffers on 14 nets; hold: 17 buffers; no cell of the
release resized). The first round's extraction then showed no miss in ``func`` or, with the cases lifted
(``eco free``), in shift hold, so the second round did not run. The ``eco free`` setup figure is the
shift paths timed at the functional clock with the cases lifted, which only its hold figure is read for.

Detailed routing, by iteration (``DRT-0199`` and ``DRT-0267`` lines):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time
   * - pin access and track assignment
     -
     - 3.8 min (from the global-route checkpoint at 15:41:00)
   * - 0 (whole die)
     - 11,484
     - 13.6 min
   * - 1 (whole die, shifted)
     - 2,399
     - 14.5 min
   * - 2 to 8
     - 2,004, 940, 486, 199, 175, 115, 61
     - 16.4 min
   * - 9 to 11 (guides tiles; iteration 9 on about one thread)
     - 37, 4, 4
     - 11.5 min (9.0 of them in iteration 9)
   * - 12 (stubborn tiles)
     - 0
     - 3.9 min
   * - in all
     -
     - 63.8 min (the iterations 60.0)

The final report (``build/eco/flow/reports/final.rpt``; SS, TT and FF, each reading the extraction):

.. code-block:: text

   worst setup slack (ps)   5.4
   worst hold slack (ps)   2.0
   slew violations   0
   capacitance violations   0
   standard cells   63366
   standard cell area (um2)   9058.2

Release 1.1's final report read setup +7.9 ps and hold +4.3 ps; run "Counter ECO, development run" read
+5.4 and +3.0 after its two rounds.

Two-session final stage
-----------------------

The run's final stage was the base's final script in one session (321 s). Commit 843a2bc splits it: the
database, DEF, netlist and extraction first (``eco/final.tcl``), then the timing report
(``eco/final_report.tcl``) beside the GDS and the views. Both sessions, run outside make into a scratch
folder on this run's fill database, gave its final database, DEF and netlist byte for byte, its SPEF but
for the ``*DATE`` line, and its final report byte for byte; the first session took under a minute there.
``post19.sh`` then rebuilt the final database through the new rule (45 s, byte for byte the same as the
scratch one) and the views from it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, 12 threads
   * - placement, leaves, first repair and global route
     - 10.4 min (15:30:35 to 15:41:00 UTC)
   * - first detailed routing
     - 63.8 min
   * - post-processing, extraction and timing of the first round, stage report
     - 4.6 min
   * - routing stage in all
     - 78.6 min (4,713 s, ended 16:49:28)
   * - fill and final stage in one session
     - 5.5 min (final 321 s, ended 16:54:59)
   * - views with standalone SDC (``make -j3``)
     - 12 min (the last Liberty 16:58:02, the SDC checks ended 17:06:57)
   * - first session of the split final stage, on its rebuild
     - 0.75 min (45 s)
   * - sign-off beside the SDC view's fault run, own checks and fault runs at nice 10
     - 52.7 min (17:14:49 to 18:07:31 UTC)

Development sign-off
--------------------

The views were committed first (commit f734a99), then ``signoff run signoff/masirah_ere_eco.toml --out
build/signoff-eco --record`` ran from 17:14:49 to 18:07:31 UTC, beside the ECO's own checks, fault runs
and the SDC view's fault run, at nice 10 (``/var/cache/masirah-ere/post19.sh``, uncommitted):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 109 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  crossings    8 of 8 items passed, 391 s
   PASS  frozen       7 of 7 items passed, 402 s
   PASS  macros       7 of 7 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 451 s
   PASS  electrical   19 of 19 items passed, 453 s
   PASS  corners      14 of 14 items passed, 455 s
   PASS  slack        54 of 54 items passed, 459 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  power        4 of 4 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  routing      5 of 5 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  exceptions   3 of 3 items passed, 3138 s
   PASS  clocks       24 of 24 items passed, 3139 s
   PASS  constrained  26 of 26 items passed, 3140 s
   PASS  sdc          30 of 30 items passed, 3149 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masirah_ere_eco: 30 passed; not applicable: antenna, levels, faults, record

Figures (``build/signoff-eco/report.json``): setup +5.373 ps (func, SS), hold +1.97 ps (func, FF);
``cells_added`` 1,124 (at most 2,136), ``cells_removed`` 444 (at most 888), ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 2,883 (at most 3,814); clock-pin slew 48.327 ps at TT at most
(``u_counters.rebuild_count[6]``, against 60); port skew in ``func`` at SS 23.4 ps on ``clk`` (at most
41.7) and 21.7 ps on ``axi_clk``; IR drop 2.85%; power 181.13 mW; cell area 9,058.2 um2.

The timing audits (``exceptions``, ``clocks``, ``constrained`` and ``sdc`` end together) ran on one thread
each, from about 7.6 minutes into the run; the ``shift`` mode's took the longest, as in run "Release 1.2
run".

Own checks (``build/own-checks-eco.log``, ended 17:45:41) all passed:

.. code-block:: text

   scan_shift     24 of 24 chains shift, 392 to 400 flops (2.0% apart, limit 5%)   PASS
   four_state     0 unknown control output values after both resets at 4 cycles   PASS
   memory_margin  worst slack 215.4 ps into macro inputs, 558.6 ps from read data, limit 83.3 ps, 0 pins under it   PASS
   slvt           SLVT 18.8% of 63366 standard cells, limit 25%   PASS
   utilization    starting utilization 47.34% (set 48.0%, target 48 +/- 1), now 49.49%   PASS
   port_skew      worst port register 23.7 ps from its clock's mean in func and bist, limit 30 ps, at u_regs.rdata[23]$_SDFFE_PN0P_ (func, slow)   PASS
   macro_observe  3036 of 3036 macro input pins observed at their own net, 0 observation outputs read outside scan   PASS
   bist_netlist   4 of 4 BIST runs pass on the netlist at 0.8333 ns, 22 macros and the event counters read over AXI4-Lite, 3 injected faults read back at their first failing row, runs of 2582 and 2584 cycles   PASS
   views          0 disagreements on 3315 signal pins in the LEF (602.208 x 140.400 um), 3 Liberty files (clk latency 343.2, 277.2, 242.1 ps at ss, tt, ff) and 2 netlists   PASS

Every fault run on the ECO's inputs (``build/own-faults-eco.log``, ended 17:49:26) rejected its damaged
input, and the SDC view's (``build/eco-sdc.log``) too: ``differs: inputs with a setup path: view 2706,
constraints 2707``. The standalone SDC views read back within 0.1 ps of the constraints (``sdc_view_func``
setup +5.4 ps, hold +2.0 ps, 22,551 endpoints; ``bist`` the same; ``shift`` hold +2.0 ps, 32,270
endpoints). The LEF is byte for byte release 1.1's.

make signoff on the finished build
----------------------------------

``make signoff`` (commit 2716652, without ``--record``) then ran on this build, where every stage was done,
from 18:12:57 UTC: of the ECO, only the final report (through its new rule) and the GDS ran again; the
base's views were written again; and, since the routing log already held the router's third iteration, both
sign-offs, both configurations' own checks and fault runs, and the ECO's SDC views started within five
minutes of each other. The base's sign-off passed (``SIGNOFF PASS masirah_ere: 30 passed; not applicable:
frozen, antenna, levels, faults``), its own checks all passed and every fault run rejected its damaged
input, and the ECO's SDC views read back within 0.1 ps; but at 18:25:41 the out-of-memory killer ended the
ECO's sign-off (its main process, 11.4 GB resident), seven minutes in, and the target failed. So ``make
signoff`` (commit fdb63d4) starts the ECO's sign-off only once the base's has ended, with the ECO's final
report, SDC views and their checks beside it, one session at a time (two for the SDC views since the next
commit).

The ECO's part of that order alone (``/var/cache/masirah-ere/phasec.sh``, uncommitted: the ECO's sign-off
with the final report, SDC views and checks, own checks and fault runs beside it at nice 10, on this build,
from 19:21:45 UTC) peaked at 29.3 GB used (``free`` every 10 s, peak at 19:35:56), against 47 GB.
The ECO's sign-off passed there in 53.8 minutes (``SIGNOFF PASS masirah_ere_eco: 31 passed; not applicable:
antenna, levels, faults``, its ``record`` item 18 of 18 against the rows committed above), beside a CI run
for its last 24 minutes; the own checks and fault runs passed. The final report with the SDC views and
their checks, one session at a time, took 53.6 minutes (ended 20:15:20), as long as the sign-off, so ``make
signoff`` writes the SDC views two sessions at a time: one ``view_sdc.tcl`` session on the same database
peaked at 3.9 GB resident (``/usr/bin/time -v``, 4.8 minutes, its SDC byte for byte the built one).

Layout
------

.. image:: images/r19_counter_eco.png

``make eco-picture ECO_PICTURE=runs/images/r19_counter_eco.png`` on this run's final database against
release 1.1's: 1,124 new cells (106 flops, 159 buffers, 859 logic gates); 444 cells of release 1.1
removed, 0 moved and 0 resized. The counters and the read multiplexer's new cones sit in the north band
above banks 2 to 4, the rebuild compare and ``rebuild_event_q`` south of the parity bank beside the read
ports, as in run "Counter ECO, development run".

What this run does not show
---------------------------

- The run time of ``make signoff`` from an empty build: the base was not rebuilt, nothing ran beside the
  ECO's routing, and the new order of ``make signoff`` (the base's sign-off after the router's third
  iteration, the ECO's sign-off after its LEF and Liberty) ran only in part, outside make (the ECO's
  sign-off beside its own checks and fault runs).
- That the release run repeats these figures: its ``rebuilt`` and ``record`` items will say.
