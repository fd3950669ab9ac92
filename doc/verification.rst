Masirah-ERE verification
========================

The testbench ``masirah_ere_tb`` is written from the interface specification. It keeps its own cycle model of
the block and compares every output in every cycle, valid or not: the readies, the egress buses including
the rule that they hold while idle, ``bist_done`` and ``bist_fail``, and all AXI4-Lite outputs. Inputs carry
random values whenever their valid is low. Rows not written since reset are left out of the data compare,
so the same runs pass on netlists that start from random memory. ``model/ere_model.py`` is a Python model
of the same rules, with its own tests in ``tests/test_model.py``.

Runs
----

``signoff`` runs the bench once for each entry below, with the ``clk`` period appended.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``test=workload``
     - both ports valid every cycle and a stripe every frame, first with every request pair on one bank,
       then mixed. Prints ``cell_reads_per_cycle`` over whole frames and gives the activity for power.
   * - ``test=packing_latency``
     - back-to-back 65-byte packets (65 beats and 31 shared beats per 32 packets), tails that leave alone,
       every tail length, requests raised in every slot. Prints ``first_beat_latency_cycles``.
   * - ``test=visibility``
     - reads at H = A, A+2 and A+3 of a row being written, direct and rebuilt, both ports on one bank and
       one address, the out-of-range bank field
   * - ``test=core_reset``
     - core reset alone in mid-traffic in every slot, at 4 cycles and longer, handshakes offered in every
       cycle around it, transfers taken exactly at R0+4, AXI traffic going on through it
   * - ``test=axi_reset``
     - register reset alone with the core busy and AXI transfers offered every cycle, a BIST run that goes
       on through it
   * - ``test=both_resets``
     - both resets together and apart, each in every ``clk`` cycle of an AXI transfer, a ``START`` write
       while the core is in reset (review finding R11) and ports closed in BIST mode (R12)
   * - ``test=bist``
     - starts ignored outside BIST mode or during a run, a level held through reset, a write without its
       byte strobe, back-to-back ``START`` writes, clean results, every row zero afterwards
   * - ``test=bist_fault`` (three entries)
     - one stuck bit in one macro, one stuck bit in every macro at two rows, so that the first failing row
       is told from the last, and the complementary rows and values for every address bit
   * - ``test=axi``
     - register map, address bits 1:0, ``SLVERR``, writes to read-only registers, AW and W in either
       order, held responses
   * - ``test=illegal``
     - illegal packet shapes: byte order kept, no beat lost, no hang, normal again once the residue empties,
       and a short cell without ``eop`` before an idle cycle at every residue length on both ports

Coverage and mutants
--------------------

Line and branch coverage of the RTL over all runs is 100%. On the RTL with the route-select copies (commit
6e488b7), ``signoff`` drew two sets of mutants. All 30 of the general set are caught, and two more were
proved equivalent. Of the 20 control mutants, 17 are caught and three survive, and no legal input can show
any of them at an output:

* The parity register's clock-gate enable forced high (``ere_parity``). The register feeds only the parity
  bank's write data. It loads the same XOR at A+1 with or without the fault, because the data banks'
  write-data registers change only at a stripe's acceptance or during BIST, and BIST never overlaps a stripe
  in flight. The extra loads change only the macro's write-data pins while it does not write.
* The reset of the alignment stage's valid register lost (``ere_align``). The register then stays high for
  one cycle after the core's state is cleared, but the packer is itself in reset at the next edge when
  ``rst_n`` is low for two cycles or more, and the minimum is four.
* The reset of packer 0's ``tail`` register lost (``ere_packer``). While the core is in reset the alignment
  stage's valid register is cleared, so the register loads ``tail_next`` = 0 at the next edge whatever its
  old value. It is therefore 0 from the second reset cycle on, as with its reset, and the minimum reset is
  four cycles.

A mutant that forces the residue load of one packer byte lane was caught only on port 1 at first, since
legal traffic cannot reach that lane's case. The illegal-shape run now reaches it on both ports.

Checks on netlists
------------------

``signoff`` runs every bench run on the synthesized and the final netlist. The project's own checks in
``scripts/`` add what it does not measure: a scan shift through every chain, a four-state reset simulation
in Icarus, the BIST runs on the final netlist (kept as the BIST simulation result), and the trace of every
macro input to an observation flop.

The constraints set no clock-path transition limit (``set_max_transition -clock_path``), so the project's
own clock-pin slew measurement, which the requirements ask for only where the SDC sets one, does not
apply; ``signoff``'s clocks check judges the clock-pin slew at the typical corner against 60 ps. On the
first full pass that check read 71.7 ps at two pins, and the timing ECO on the routed database now upsizes
the drivers of such pins (see the runs).

What ran on the final netlist of the first full pass (run "First full pass"): ``signoff``'s bench on the
final netlist (gatesim, 24 of 24 runs, BIST among them), the scan shift through all 24 chains and the
four-state simulation. The memory-margin, SLVT, utilization, port-skew, macro-observation and
BIST-netlist checks and their fault runs did not run on that pass. On the second full pass (run "Second
full pass") all eight own checks ran on the final database and netlist; all pass but the port-register
skew (48.3 ps against 30 ps). Their runs on damaged inputs found that moving bank 0's row address
registers no longer hurt the memory-path margin on a routed database, whose wires stay in place; that
damage is now a chain of buffers ahead of the registers' loads.

On the third full pass (run "Third full pass") nine own checks ran on the final database, netlist and views
(a run of ``make own-checks`` beside the sign-off run, into its own build folder). All pass but the
port-register skew, which now judges ``func`` and ``bist`` against the plan's 30 ps and reads 31.6 ps; in
``shift`` it lists the figures and leaves them to sign-off's port-skew item, and it reports N/A, not a
pass, when no tree is built. The new views check compares the LEF, the three timing models and both
netlists with the pin order, the RTL's directions and the frozen outline, and its two fault runs (a LEF
without ``rd1_valid``, a fast model with ``bist_start`` as an output) were rejected when it was written.
The fault runs of the third pass's database were run to the end in the next session: all eleven rejected
their damaged inputs.

On the fourth full pass (run "Fourth full pass") the nine own checks ran on the final database, netlist
and views beside the sign-off run. All pass but the port-register skew, 43.3 ps against 30 ps at the fast
corner on bank 9's write-data leaf, which lies after the mean. All eleven fault runs rejected their damaged
inputs. The RTL change of that pass (a broadcast register copy in every bank) passed bench, coverage and
mutants with the same three control survivors as before.

On the fifth full pass (run "Fifth full pass") the nine own checks ran on the final database after its
sign-off run, through ``make signoff``. All pass but the port-register skew, 35.3 ps against 30 ps at SS
at three egress registers of packer 1, after the mean. Each fault run rejected its damaged input (twelve
rejections, two each in the macro-observation and views checks).

On run "Late-register ECO stage" the nine own checks ran on the final database, netlist and views after
its sign-off run (``SIGNOFF PASS``), through ``make signoff``, and all pass: port-register skew 26.8 ps at SS
against 30 ps, scan shift (24 chains of 392 to 394 flops), four-state, memory margin 116.1 ps, SLVT 15.6%,
utilization 47.34% at the start, macro observation (3,036 of 3,036), BIST on the netlist (4 of 4 runs) and
the views (0 disagreements). Each fault run rejected its damaged input (twelve rejections, two each in the
macro-observation and views checks).

Event counters (release 1.2)
----------------------------

Release 1.2 adds ``COUNTER_CTRL``, ``READ_COUNT0``, ``READ_COUNT1`` and ``REBUILD_COUNT`` by a functional ECO.
The base testbench and model stay as they are, and their changes are patches (``eco/counters/tb.patch`` and
``eco/counters/model.patch``) that are applied to a copy after the RTL patch.

The testbench keeps the three counters in its cycle model. At every ``clk`` edge it adds the requests
accepted at the edge before, and a rebuild where both ports were accepted for one bank below N. It writes
zero at every edge at which the core is in reset and at the two edges after ``axi_bvalid`` rises for a
``CLEAR`` write (X). A counter read is compared with the model's value after edge Y-1, where Y is the edge at
which ``axi_rvalid`` rises. X and Y are taken from the design's responses, and each is also checked to be
the first ``axi_clk`` edge after its handshakes. Every counter read in every run is compared exactly,
including those taken while traffic runs, and every run ends with a read of all three counters.

.. list-table::
   :header-rows: 1

   * - run
     - counter checks
   * - ``test=workload``
     - reads every 8 frames through the all-conflict phase (every request pair on one bank) and the mixed
       phase, and a ``CLEAR`` every 32 frames, moved by one ``axi_clk`` cycle each time. The run fails unless
       each counter has lost an event accepted at X+1 of some clear and kept one accepted at X+2.
   * - ``test=visibility``
     - reads after the reads of a row being written, both ports on one bank, bank fields of N or more (never
       a rebuild), and during the traffic with a stripe in every frame
   * - ``test=core_reset``
     - a counter read presented during a core reset in mid-traffic (4 resets) and with a stripe and both
       requests held through it (8 resets). The read must be accepted at the first ``axi_clk`` edge from
       R0+4 on, and it returns the requests counted since R0+4. In four of these resets a ``CLEAR`` is
       written 0 to 3 cycles after ``rst_n`` falls, and the run fails unless some clear falls inside the
       reset (design review R24).
   * - ``test=axi_reset``
     - a ``CLEAR`` in each of 8 register resets in mid-traffic, lost where the reset comes before its B, and
       the running count read after each. A counter read presented during a register reset must be accepted
       at G0+2 (4 resets).
   * - ``test=both_resets``
     - a counter read presented during both resets, released together and 3 cycles apart either way, and
       ``CLEAR`` writes and counter reads with a core or register reset in each ``clk`` cycle of the
       transfer. The unmapped-address writes of this run moved from 0x020 to 0x030.
   * - ``test=bist``
     - counters read in BIST mode with requests waiting, and during a run with a ``CLEAR`` in it. The final
       read follows the read of every row, so it checks counts of about 2,560 a port.
   * - ``test=axi``
     - the address sweep answers ``OKAY`` at 0x020 to 0x02c, ``COUNTER_CTRL`` reads 0, writes to the
       counters are ``OKAY`` and change nothing, writes without bit 0 or its strobe do not clear, and 0x01c
       and 0x030 answer ``SLVERR`` to reads and writes. A ``CLEAR`` is then swept over streams of conflicting
       pairs in every slot and both ``axi_clk`` phases, with the same X+1 and X+2 condition as the workload.

The model gains ``EventCounters``, stepped by the core model at every edge. Its tests check exact counts
against the accepted requests of a random run, 300 rebuilds from 300 conflicting pairs, bank fields of N
or more at N = 6 and 10, the Y-2 rule, a clear against a pair accepted at X-1 to X+3, the wrap from 2^32 - 1
to 0, the core reset (requests at E0+1 counted and then cleared, zero from E0+4 to R0+3, counting from
R0+4), a clear lost to a register reset, BIST mode and the register map.

.. list-table::
   :header-rows: 1

   * - check
     - run on the patched copy
     - result
   * - bench, 12 runs
     - ``signoff --only design,bench``
     - all pass, 0.45 s of RTL simulation in all, ``bench_cycles`` 1,720 (1,684 before)
   * - coverage
     - ``signoff --only design,bench,coverage,mutants``
     - lines 100% (432 of 432), branches 100% (158 of 158)
   * - mutants
     - the same run
     - 30 of 30 caught, two more proved equivalent; 17 of 20 control mutants caught, the three survivors
       being the base design's three above
   * - mutants, a second draw
     - ``signoff --only mutants --seed 2``
     - 30 of 30 caught; 19 of 20 control mutants caught, the survivor being bit 1 of the BIST sequencer's
       ``count_q`` inverted, in logic that the ECO does not touch
   * - model tests
     - ``python3 -m pytest`` on the copy's tests
     - 48 passed

Few mutants fall in the new logic, since the draw spreads over every module: two in ``ere_counters`` in the
first draw and one in the second, and all three are caught. The ``ere_regs`` mutants of both draws are
caught as well.

These are not checked:

* The wrap at 2^32 in RTL simulation. At 1.5 events a cycle a carry into bit 31 takes over 7e8 cycles
  (design review R33), and the testbench may not preload a counter. The largest count read is about 2,560,
  so bits 12 to 31 are never set in simulation. The model's tests cover the wrap.
* The loss of the counters in scan shift, since no run shifts the chains.
* The patched netlists, because ``gatesim`` needs the ECO's netlists and was not part of these runs.

The figures above are those of the first RTL patch. The current patch registers the rebuild event beside
the counters (design review R34), which changes no outcome at the ports, and on it the same function checks
passed again: bench 16 of 16 items, lines 442 of 442 and branches 160 of 160, mutants 30 of 30 and control
mutants 17 of 20. Sign-off's equivalence check on the ECO's patched database, before placement, found it
equal to the patched RTL's synthesis register by register (run record "Counter ECO, first runs").
