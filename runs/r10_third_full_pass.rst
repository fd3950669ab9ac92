Third full pass
===============

Run: ``make gds views THREADS=8`` at commit f21d2bc and then ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at the release commit b7a9e78, in one clean worktree. Synthesis was copied from a
build of the same RTL, and the stages up to detailed routing were built at commit 1667f07, whose flow inputs
up to that stage equal the later commits' (the content stamps matched, so make went on from the ECO). The
release commit changes no flow input against f21d2bc, so its make signoff rebuilt nothing before sign-off.
A ``make ir-report`` at 2 threads in the same build rewrote the stages from the scan swap to placement
(their stamps include the thread count); they were built again at 8 threads, and the placed database came
out byte-identical to the first (same SHA-256), so the clock tree stage's stamp still matched. The pass carries
the fixes that the second full pass called for: a new top of the power grid fed under the bump pads, 16
copies of each route-select capture register, and a routed ECO in two rounds with electrical repair.

Power grid
----------

The second pass's IR drop of 8.0% (VDD) and 9.2% (VSS) was split by grid level with ``make ir-report`` on
its final database: each level's layers were made ideal in turn, with the power of its sign-off run.

.. list-table::
   :header-rows: 1

   * - VDD, second pass grid
     - worst drop
     - median drop
   * - as built
     - 56.3 mV
     - 37.5 mV
   * - M8, M9 and V8 ideal
     - 17.1 mV
     - 4.4 mV
   * - M5 to M7 and V5 to V7 ideal
     - 38.6 mV
     - 28.0 mV
   * - M1 to M4 and V1 to V4 ideal
     - 47.6 mV
     - 33.8 mV

About 39 mV of the worst 56 mV sat in M8 and M9: each bump fed one 1.6 um point on a 1.6 um strap, and the
current spread out from it through a mesh at a 25 um pitch. The new grid has M8 and M9 straps of 2 um, the
layers' widest, at 5 um a net, with a VDD M9 strap under the centre of each VDD bump, and each bump feeds
the straps under its 16 um pad (three VDD or two VSS straps, at points 2 um apart). M5 to M7 are unchanged,
since they carry signals. On the third pass's placed database, with the second pass's power:

.. list-table::
   :header-rows: 1

   * - placed database, ``make ir-report``
     - VDD
     - VSS
   * - as built
     - 9.1 mV (1.30%)
     - 8.5 mV (1.21%)
   * - M8, M9 and V8 ideal
     - 8.8 mV
     - 7.6 mV
   * - M5 to M7 and V5 to V7 ideal
     - 5.7 mV
     - 4.2 mV
   * - M1 to M4 and V1 to V4 ideal
     - 4.9 mV
     - 5.0 mV

These readings are a design aid. The sign-off figure is sign-off's ``ir`` check below.

Route-select paths
------------------

The second pass's worst setup path, from its extracted timing at SS (``report_checks`` on its final
database and SPEF, abridged):

::

    clock_trunk_w_e/Y (BUFx16f_ASAP7_75t_L)                  46.2  196.1
    clock_column_bank2/Y (BUFx16f_ASAP7_75t_L)                97.9  294.0
    clock_delay_* (5 x BUFx2_ASAP7_75t_L)                     106.7  400.7
    clock_tap_bank2/Y, 3 tree levels                          128.9  529.6 ^ gen_bank[0].u_bank.route1_capture_q/CLK
    gen_bank[0].u_bank.route1_capture_q/QN                    67.1  596.7
    place6395/Y (BUFx10_ASAP7_75t_L), fanout 9                 37.8  634.4
    place6387/Y (BUFx24_ASAP7_75t_SL), fanout 28              117.5  751.9
    wire18870/Y (BUFx16f_ASAP7_75t_SL), fanout 27              43.1  795.0
    _37231_/Y (NOR2x2), then 5 XNOR2 and 1 XOR2               469.9 1264.9 v u_align1.cell_data[141]/D
    capture clock: clock_column_bank5, 6 x BUFx2, ICG, 3 levels      1274.3   u_align1.cell_data[141]/CLK
    uncertainty -25.0, reconvergence +4.9, setup -21.0              1233.1   required
    slack                                                           -31.7

The path splits into 88.6 ps of clock skew (launch 529.6 ps, capture 441.0 ps after the edge), 198.4 ps of
select fan-out through three buffers to 256 AND gates spread over the bank's width, and 469.9 ps of AND and
XOR chain with its wires across two banks to the port sum. The launch register sits on bank 2's tap, at the
end of the west trunk (five stages after the root against four to bank 5's column), and its column buffer
drives a long net (97.9 ps). The balancing adds delay buffers until each leaf's mean arrival matches, so
the far column's late trunk is matched only on the mean, and a register far from its tap buffer, as this
one is, still arrives late. The capture register hangs on the alignment stage's gated clock, a leaf of its
own.

The fix is the RTL change of commit 6e488b7: each bank has 16 copies of each route-select capture register,
one for each group of 16 chain bits, so each copy drives 16 gates beside it. Synthesis of the new RTL gave
48,262 standard cells and 9,393 flops in the flow's synthesis summary. The bench, coverage and
mutants passed on it (``signoff run --only lock,design,bench,coverage,mutants``, design review row R14).

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - slew faults
     - router violations
     - standard cells
     - cell area um2
   * - placement (CI run of f21d2bc, 4 threads)
     - +18.3
     - 0
     - not run
     -
     - not run
     -
     -
   * - clock tree (placement parasitics, SS and FF)
     - +5.4
     - 0
     - +5.0
     - 0
     - not run
     - 62,151
     - 8,941.6
   * - global route (global-route parasitics, SS and FF)
     - +0.6
     - 0
     - +5.0
     - 3
     - not run
     - 62,338
     - 8,958.4
   * - detailed route, extracted, before the ECO (SS, TT, FF)
     - -23.1
     - -52.7 (4 endpoints)
     - -20.4 (43 endpoints)
     - 68
     - 0
     - 62,338
     - 8,958.4
   * - ECO round 1, as its repair saw it
     - +5.2
     - 0
     - +5.0
     - 3
     -
     -
     -
   * - ECO round 1, extracted again
     - -27.0
     - -641.9 (50 endpoints)
     - +1.1
     - 3
     - 308
     -
     -
   * - ECO round 2, as its repair saw it
     - +5.5
     - 0
     - +5.1
     - 3
     - 308
     - 62,888
     - 9,002.4
   * - final, extracted (SS, TT, FF)
     - -26.8
     - -607.5 (49 endpoints)
     - +4.4
     - 3
     - 308
     - 62,888
     - 9,002.4

Against the second pass, setup before the ECO improved from -62.3 to -23.1 ps and hold misses from 595 to
43 endpoints, and the route-select paths no longer appear among the failing ones. The hold buffers of the
clock tree stage fell from 8,386 to 7,743 (``make hold-classes``: 6,833 on port inputs, 6,620 of them on
``wr_data``, 845 on scan shift, 64 others).

ECO
---

The first round upsized 13 clock drivers and put 331 delay buffers on the clock pins of port registers more
than 40 ps before the mean (3 on the second pass), then repaired 18 slew nets, setup and hold (173 hold
buffers). It moved or added cells next to routed nets in the north band over banks 0 and 1, and its router
left 308 violations there (shorts and spacing, mostly between signal nets and the clock nets of that
corner, many at the new delay buffers) that 64 iterations did not clear. A first attempt of that round had
stopped on a scan-enable pin without an access point (DRT-1231); the stage now removes that net's wires and
routes again, as it did here.

The second round, on a new extraction, found setup at -27.0 ps on 50 endpoints (the broadcast from
``broadcast_active_q`` to the write-data registers of bank 8, through buffers of fan-out 56 to 77), hold met,
and 3 slew faults. It upsized 2 more clock drivers, repaired setup and 9 hold endpoints, and rerouted 26
nets. Its router again ended at the same 308 violations. The final extraction reads -26.8 ps, so the
repair's estimates for the broadcast's rebuilt nets were again about 30 ps optimistic.

A stage that removes the wires of every net in the violation report and routes them again was tried on the
first round's database: it had 1,047 violations after its first router pass, and the pass went on without
it.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at the release commit b7a9e78, with ``signoff run
signoff/masirah_ere.toml --release --out build/signoff-release`` beside it. Results of the make run, by
check (``lock`` reads N/A in a worktree outside the project folder; ``signoff lock`` in the project passes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rebuilt, size, placement, structure, design, bench, coverage, grid, equiv, macros, crossings,
       gatesim (24 of 24), mutants, parasitics, corners, power, lvs, rtl, routing (0 violations), drc
     - pass
   * - ir
     - pass, 1.99% (13.9 mV) on VDD and 2.37% (16.6 mV) on VSS against 3%, worst at (156.2, 120.7 um), fed
       at 756 VDD and 322 VSS points under the pads
   * - slack
     - open: setup -26.8 ps at SS in ``func`` and ``bist`` (49 endpoints), hold -7.4 ps at FF (26
       endpoints) and -8.7 ps at SS in ``shift`` (one endpoint)
   * - electrical
     - open: 3 pins at SS and 2 at TT up to 440 ps against 320 ps (``observe_split_23/B``, ``_69444_/B``)
   * - clocks
     - every clock-pin slew, skew and port-skew item passes (24 of 24); the one failing item is the pending
       row for clock-pin slew, which nothing fails under any more
   * - sdc, constrained, exceptions, goals
     - pass (die area 84,550 um2 against the frozen outline's 84,551)
   * - record
     - N/A with ``--record``, which wrote 16 figures to ``runs/signoff.csv``

Verdict of the make run: ``SIGNOFF FAIL masirah_ere (not signed off): 25 passed; failed: clocks; open:
slack, electrical``. The only failure is the stale pending row, which was removed after the run, so the
same results now read as open. Verdict of the release run: ``SIGNOFF FAIL masirah_ere (not signed off): 25
passed; failed: slack, clocks, electrical, record``. The release bars allow nothing open, and its record
check compared the new figures with the second pass's ``runs/signoff.csv`` before the make run renewed it
(``timed_endpoints`` 76,474 against 74,269). Power at the workload is 179.7 mW.

The IR reading at sign-off (1.99% and 2.37%) is higher than the report stage's on the placed database
(1.30% and 1.21%): sign-off feeds each point through a small square on the strap, where the report stage
feeds the whole strap under the pad, and the final database draws 9 mW more.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 24 chains of 390 to 392 flops (0.5% apart)
   * - four-state
     - pass, no unknown control output after both resets at 4 cycles
   * - memory margin
     - pass, 124.0 ps into macro inputs, 543.8 ps from read data, limit 83.3 ps
   * - SLVT share
     - pass, 14.8% of 62,888 cells
   * - utilization
     - pass, 47.32% at the start, 49.42% now
   * - port skew
     - fail, 31.6 ps against 30 ps in ``func`` at SS, at ``gen_bank[0].u_bank.gen_cell_data.write_data_q[216]``
   * - macro observation
     - pass, 3,036 of 3,036 inputs
   * - BIST on the netlist
     - pass, 4 of 4 runs, 22 macros read over AXI4-Lite (run "BIST on the final netlist")
   * - views
     - pass, 0 disagreements on 3,315 signal pins, 3 timing models, 2 netlists

These ran with ``make own-checks`` into ``build/checks-pre`` beside the sign-off run, and again in the make
run after its sign-off, on the same final database, with the same nine results. The make run then stopped
before its fault runs: the script that damages the netlist for the observation check's fan-out fault
crashed (``re.sub`` read the escaped names of the new netlist as group references), so ``make signoff``
exited 1 on that and on the port-skew check. The script was fixed after the release commit (460dfc9), and
``make check-own-faults`` was started again at that commit on the same database; its result is below if it
finished in this session. The views check's two fault runs were rejected when the check was written.

That run (``make check-own-faults`` at 460dfc9 on this pass's final database and netlist, absolute paths so
that no flow stage was remade) finished in the next session: every one of the eleven checks rejected its
damaged input, with these readings (the summary keeps one line a check, so the second macro-observation
and views faults show in place of the first):

.. code-block:: text

   scan_shift      23 of 24 chains shift, 390 to 392 flops (0.5% apart, limit 5%)   FAIL
   four_state      93 unknown control output values after both resets at 4 cycles   FAIL
   macro_observe   3036 of 3036 macro input pins observed at their own net, 1 observation outputs read outside scan   FAIL
   bist_netlist    1 of 4 BIST runs pass on the netlist at 0.8333 ns, 22 macros read over AXI4-Lite, 0 injected faults read back at their first failing row   FAIL
   memory_margin   worst slack -327.6 ps into macro inputs, 549.6 ps from read data, limit 83.3 ps, 16 pins under it   FAIL
   slvt            SLVT 74.1% of 62888 standard cells, limit 25%   FAIL
   port_skew       worst port register 78.4 ps from its clock's mean in func and bist, limit 30 ps, at u_packer0.eg_valid (func, slow)   FAIL
   utilization     starting utilization 47.32% (set 55.0%, target 48 +/- 1), now 49.42%   FAIL
   views           1 disagreement on 3315 signal pins in the LEF (602.208 x 140.400 um), 3 Liberty files and 2 netlists   FAIL

The make target ended with "every check rejected its damaged input"; the fast-model views fault was
rejected for its own cause (``bist_start is output``).

Not done in this pass
---------------------

- The clock tree was not changed: insertion delay stays about 510 ps and the clock tree stage added 7,743
  hold buffers. The report targets (``make hold-classes``, ``make clock-insertion``) measure it.
- The failing setup paths (the bank-8 broadcast), the hold misses and the slew net were read only as far as
  the pending list says.
