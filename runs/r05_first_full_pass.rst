First full pass
===============

Run: ``make signoff THREADS=8`` on commit d0d9067 (flow as of commit 27ce6af), in ``build/flow``, with the
GDS streamed after the part-file fix of commit 0035611. The sign-off run is ``signoff run
signoff/masirah_ere.toml`` in full, on that GDS and final database. Of the project's own checks the scan
shift and the four-state simulation ran; the others were stopped before they ran (see the end).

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
   * - detailed placement
     - -8.9
     - -16.2
     - not timed
     - not run
     - not run
     - 
     - 
   * - clock tree (placement parasitics, slow and fast)
     - +0.4
     - 0
     - +5.0
     - not run
     - not run
     - 63,212
     - 8,749.8
   * - global route (global-route parasitics)
     - +1.5
     - 0
     - +2.0
     - 0
     - not run
     - 64,706
     - 8,980.4
   * - detailed route and final (extracted, slow and fast)
     - -63.5
     - -1,317.2
     - -22.0
     - 0
     - 0 (router), 0 (deck)
     - 64,706
     - 8,980.4

The clock tree stage built the trunk and taps of the plan, added 274 delay buffers to balance the leaves
and hold each macro pair about 60 ps ahead of its registers. Global route used 15.6% of the routing
resource with no overflow (M6 26.3%, M3 23.2%), 1.16 M um of wire, and hold repair inserted 994 buffers.
Detailed route took 55 minutes at 8 threads: 13,356 violations after the first pass, 0 after the eighth,
1.048 M um of wire and 721,925 vias.

Sign-off
--------

Verdict SIGNOFF FAIL, 21 checks passed; failed: structure, crossings, grid, ir, slack, clocks, electrical,
record.

Passed: lock, size (45,799 logic cells), design, placement (utilization 49.4%), bench, coverage (100% lines
and branches), equiv, macros, gatesim, mutants (100% of all, 85% of control), parasitics, corners, lvs,
power (178.5 mW, of which 140.6 mW macros), rtl, routing, drc (0 violations), exceptions, constrained, sdc,
goals (1.5 cell reads a cycle, first-beat latency 8 cycles).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup func and bist, SS
     - -63.5 ps, 72 endpoints
     - Route-1 capture to ``u_align1.cell_data``: the read chain's XNORs see higher wire capacitance after
       extraction than the global-route estimate, and the launch register's clock arrives 86 ps after the
       capture register's, derates included. No repair ran on extracted wires.
   * - slack, hold, FF
     - -22.0 ps, 293 endpoints
     - ``row_read_q`` to ``row_capture_q`` inside a bank: the routed clock tree arrives 80 ps later at the
       capture registers than at the launch ones, where the global-route estimate had them closer.
   * - slack, hold, TT and SS
     - -11.3 ps (TT, 21 endpoints), -7.0 ps (SS, 2)
     - scan paths between banks; the flow repaired hold only at SS and FF.
   * - clocks, port skew
     - 54.3 ps against 41.7 ps
     - ``request1_address_q[2]`` clocked 54 ps before the mean arrival of 467 ps at SS.
   * - clocks, clock-pin slew at TT
     - 71.7 ps against 60 ps, 2 pins
     - ``gen_bank[7].u_bank.row_read_q[4]``: one leaf net of the tree builder.
   * - electrical, slew
     - 527 ps against 320 ps at ``bist_mode`` loads
     - ``bist_mode`` and ``scan_en`` are held by case analysis in the functional constraints, which hid their
       loads from repair; only ``scan_en`` had its case lifted for its tree.
   * - electrical, port buffers
     - 11 ports
     - the flow inserted no port buffers.
   * - grid and ir
     - 638 supply pins of 319 cells on no net
     - the clock trunk, tap and delay buffers were marked do-not-touch before ``global_connect``, which then
       skips them.
   * - crossings
     - ``u_axi_rst_sync.stage_first_n`` feeds ``scan_lockup_18``
     - the chain order put the synchronizer's first stage last in its chain's ``axi_clk`` part.
   * - structure
     - 38 unread inputs, 7 constant outputs
     - bits that the register map does not use; not listed under ``[[allow]]``.
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet.

The project's own checks on the final netlist: scan shift passed (24 chains of 378 to 379 flops, 0.3%
apart, one lockup latch each) and the four-state simulation passed (no unknown control output after both
resets). The memory-margin, SLVT, utilization, port-skew, macro-observation and BIST-netlist checks and the
fault runs did not run: the check target depends on the final database, whose flow inputs had changed
under it, and it was stopped before it rebuilt the flow.

Changes that followed
---------------------

Each cause above has a change in the flow or the configuration: port buffers and lifted cases at
repair (commit 1bf5566), ``global_connect`` ahead of the trunk's do-not-touch (1bf5566), the synchronizer's
second stage placed after its first in the chain (7550934), the unused register-map bits listed
(d3fddc6), and a timing ECO stage on the routed database that repairs setup and hold at SS, TT and FF on
extracted wires (1bf5566, d3fddc6), in which clock drivers of high-slew pins are upsized and early port
registers get clock delay buffers (1494359, d1e791f).

A trial of the port buffers and lifted cases, from the scan-stitched database, reached global route with 3
slew violations instead of 25, and its final extracted timing was -55.9 ps setup and -20.1 ps hold
(``build/flow`` of a worktree, not a commit).

The layout picture of this pass, signal layers M2 to M7 over the macro row:

.. image:: images/r05_first_route.png
