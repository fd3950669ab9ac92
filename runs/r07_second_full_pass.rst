Second full pass
================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit d1e791f, in a clean worktree whose
synthesis was copied from the first pass (its inputs were unchanged, so the content stamps matched). The
flow ran from the scan swap to the GDS with the changes that the first full pass called for: port
buffers, the mode inputs' trees built with their cases lifted, the trunk joined to the supplies, each
synchronizer's second stage after its first in the scan chain, and the timing ECO on the routed database
with its clock changes.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard cells
     - cell area um2
   * - clock tree (placement parasitics, SS and FF)
     - +0.4
     - 0
     - +5.0
     - not run
     - not run
     - 63,407
     - 8,929.1
   * - global route (global-route parasitics, SS and FF)
     - +0.3
     - 0
     - -0.2 (1 endpoint)
     - 0
     - not run
     - 63,948
     - 8,970.8
   * - detailed route, extracted, before the ECO (SS, TT, FF)
     - -62.3
     - -1,376.0
     - -23.2 (595 endpoints)
     - 0
     - 0 (router)
     - 63,948
     - 8,970.8
   * - ECO, as the repair saw it
     - +5.6
     - 0
     - +5.0
     - 0
     - 0 (router)
     - 65,137
     - 9,057.9
   * - final, extracted (SS, TT, FF)
     - -31.7
     - -248.4 (23 endpoints)
     - -9.1 (7 endpoints)
     - 0
     - 0 (router)
     - 65,137
     - 9,057.9

Port buffers: 2,657 on inputs and 601 on outputs, with ``bist_mode`` and ``scan_en`` free of their cases
for the buffering and the electrical repair. The clock tree added 288 delay buffers and its repair 8,386 hold
buffers (11,659 on the first pass). Global route used 15.6% of the resource with no overflow and 1.16 M um
of wire; detailed route took 47 minutes at 8 threads, from 12,448 violations after the first pass to 0
after the eighth, 1.045 M um of wire.

The ECO upsized 17 clock drivers (the macro clock buffers of ten columns among them), put 3 delay buffers
on the clock pins of ``request1_address_q[2]`` and ``u_regs.rdata[10]``, resized 109 cells, added 6 setup
and 696 hold buffers, and routed 2,698 nets again with no violation left.

Of the 23 setup misses after the ECO, the worst start at the route-select registers
``gen_bank[0].u_bank.route1_capture_q`` and ``gen_bank[1].u_bank.route1_capture_q`` and end at
``u_align1.cell_data``, as in the ECO trial (run "Timing ECO on the routed database"). The three worst hold
misses in the stage report are AXI read-address inputs into ``u_regs.read_word`` at FF (-5.7 ps and
less); the report names no others. 26 pins are over the 320 ps slew limit at SS, at most by 27 ps; the
worst are scan-input and capture nets of bank 1.

Sign-off
--------

Verdict SIGNOFF FAIL, 23 checks passed; failed: slack, clocks, electrical, ir. Lock was not applicable in
the worktree, which has no locked limits beside it; the main checkout's run of the lock check passes.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup func and bist, SS
     - -31.7 ps, 23 endpoints
     - route-select registers ``route1_capture_q`` of banks 0 and 1 to ``u_align1.cell_data``
   * - slack, hold, FF (all modes)
     - -9.1 ps, 2 endpoints (``gen_bank[10].u_bank.row_read_q[0]`` to a scan input in bank 4)
     - nets that the ECO timed on placement estimates
   * - clocks, clock-pin slew at TT
     - 83.2 ps against 60 ps at 2 pins (``gen_bank[9].u_bank.capture_q[163]``)
     - not among the drivers that the ECO's slow-corner reading found over 45 ps
   * - electrical, slew
     - 12 pins at SS, 14 at FF, at most 347 ps against 320 ps
     - scan-input and capture nets that the ECO's routes lengthened
   * - ir
     - 8.0% on VDD, 9.2% on VSS, against 3%
     - already 2.7% at the best-fed cell: M8 and M9 straps of 1.6 um at a 25 um pitch with one 1.6 um feed
       point a bump (22 for VSS) are too thin for 179 mW

Passed now and not on the first pass: structure (the unused register-map bits listed), grid (the trunk on
its supplies), crossings (the synchronizer's second stage after its first in the chain) and the port
skew items of clocks. Power 178.9 mW on the bench workload, 140.6 mW of it in the macros (estimate). The record check's figures were
written to ``runs/signoff.csv`` by this run.

Own checks
----------

Run: ``make own-checks`` on this pass's final database, netlist and SPEF, with ``CHECK_REQUIRE_TREE=1``,
in the same worktree, while the sign-off run went on (``make signoff`` runs them again after it).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - scan shift
     - pass
     - 24 chains of 377 to 380 flops shift (0.8% apart, limit 5%)
   * - four-state
     - pass
     - no unknown control output after both resets
   * - memory-path margin
     - pass
     - 153.3 ps into macro inputs, 535.5 ps from read data, limit 83.3 ps
   * - SLVT share
     - pass
     - 14.8% of 65,137 standard cells, limit 25%
   * - utilization
     - pass
     - 47.26% at the start (target 48 +/- 1), 49.48% now
   * - port-register skew
     - fail
     - 48.3 ps from the mean at ``gen_bank[7].u_bank.row_read_q[4]`` (shift, slow), limit 30 ps
   * - macro observation
     - pass
     - 3,036 of 3,036 macro input pins observed
   * - BIST on the netlist
     - pass
     - 4 of 4 runs, 3 with an injected fault found at its macro and row

Runs on damaged inputs (``make check-own-faults`` on this pass's final database and netlist, after the
memory-margin damage was replaced by a buffer chain in commit 1ee5611): every one of the nine runs was
rejected, each by its own check: scan shift (23 of 24 chains), four-state (93 unknown values), macro
observation (twice: a buffered macro input, an observation output read outside scan), BIST on the netlist
(1 of 4 runs), memory margin (-335.7 ps, 16 pins), SLVT (75.0%), port skew (78.6 ps) and utilization (the
floorplan set for 55%). Inside ``make signoff`` the fault runs had stopped at the memory-margin run: its old
damage, moving bank 0's row address registers, left a routed database's margin at 453.1 ps, and a first
chain of twelve buffers left it at 245.0 ps, both accepted. These fault runs time the database without
the SPEF, which is why their baseline margin differs from the own check's 153.3 ps.

The layout picture of this pass, signal layers M2 to M7 over the macro row:

.. image:: images/r07_second_route.png
