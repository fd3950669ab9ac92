Design review
=============

The plan was reviewed before design work by reading and hand calculation, in independent passes on normal
operation, limits and mode changes, and budgets. A second reading of the plan against the requirements added
R11 and R12. Every fix below is in the plan and the interface specification, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The packer never packs
     - Packets of 32, 32 and 1 bytes from an empty residue. Each cell filled or ended its own beat, so the
       residue stayed empty and no tail shared a beat with the next head.
     - serious
     - A packet's last cell that leaves a partial beat is held for one cycle, then shares the next head's
       beat or leaves alone.
     - bench run ``test=packing_latency``: shared beats, positions, 65 beats per 32 packets
   * - R2
     - No latency margin
     - A request raised in the ready-low cycle needed 9 cycles with 8 register stages, and any added stage
       made it 10.
     - serious
     - Half sums folded into the port sums and the packer into the egress register, so 6 stages. Worst case
       8 of 9.
     - bench runs ``test=packing_latency`` and ``test=workload``, figure ``first_beat_latency_cycles``
   * - R3
     - Ready accepts during reset
     - The synchronized reset asserts after an edge, but the ready register loaded at that edge is still
       high, so a handshake at the next edge is taken and dropped by the reset.
     - serious
     - Each ready output is its register ANDed with the inverse of the synchronized reset.
     - bench runs ``test=core_reset``, ``test=axi_reset`` and ``test=both_resets``
   * - R4
     - Macro inputs not observable in scan
     - A stuck-at fault on a macro input net beyond its driving flop reaches no scan flop, because the macro
       is a black box to test.
     - serious
     - XOR trees fold each macro's 138 inputs into eight observation flops beside it.
     - own checks ``check-macro-observe`` and ``check-scan-shift`` on the final netlist
   * - R5
     - Clock periods not exactly 2:1
     - 833.3 and 1666.7 ps have no common period in OpenSTA, which pairs edges 0.1 ps apart.
     - serious
     - The SDC writes the ``axi_clk`` period as twice the ``clk`` period from one variable.
     - ``signoff run --early`` and the timing check in ``func`` and ``bist``
   * - R6
     - The sizing rule breaks the fixed outline
     - About 35,000 cells at N = 8 makes the nearest-50,000 rule pick N = 10, whose macro row is about
       600 um against a 515 um core.
     - serious
     - The floorplan is drawn per bank and the outline comes from the first synthesis at the chosen N.
     - run record "First synthesis and the bank count"
   * - R7
     - Broadcast longer than budgeted
     - Address and enable pins sit at the north end of the macro, so the path from the south centre to the
       command registers is about 300 to 315 um at N = 8.
     - minor
     - Command registers at the north end of each channel, path read first in placed timing.
     - run record "First placement"
   * - R8
     - Stripe pins too dense over one channel
     - 256 pins over a 16 um channel need a 0.0625 um pitch.
     - minor
     - Cell k's pins spread over bank Dk's whole width, about 0.19 um a pin.
     - pin order file and the floorplan check in CI
   * - R9
     - ``scan_en`` timed in no mode
     - Held at 0 in ``func`` and ``bist`` and at 1 in ``shift``, so the net is never timed and the gated
       capture registers get no clock in ``shift``.
     - minor
     - ``scan_en`` is a timed input in ``shift``.
     - timing in ``shift``
   * - R10
     - Centre too full
     - Half-sum registers for both chains and parity put about 2,000 flops and 1,300 XORs in the parity
       channel.
     - minor
     - Half-sum registers removed. Only the port sums and the parity write data stay at the centre.
     - placement density map in the run record "First placement"
   * - R11
     - AXI accepts a BIST start while the core is in reset
     - ``rst_n`` held low, ``axi_rst_n`` released, ``bist_mode`` = 1. The AXI readies follow only their own
       reset, so a write of ``BIST_CTRL.START`` is accepted and dropped by the core in reset, and no run
       follows.
     - serious
     - The AXI readies also follow the core reset through a register on ``axi_clk``, and the core logic is
       cleared two edges after its synchronizer, so no AXI transfer is accepted while the core is in reset.
     - bench run ``test=both_resets``
   * - R12
     - Stripe and read ports accept transfers in BIST mode
     - With ``bist_mode`` = 1 and the core out of reset, the readies kept following the slot counter. An
       accepted stripe was never written, and an accepted read could launch a false beat.
     - serious
     - ``wr_ready`` and ``rdP_ready`` are low while ``bist_mode`` is high, and ``bist_mode`` changes only in
       reset.
     - bench runs ``test=both_resets`` and ``test=bist``
   * - R13
     - IR drop over budget at the bumps
     - 178.9 mW fed at one 1.6 um point under each bump, into M8 and M9 straps of 1.6 um at 25 um, dropped
       8.0% on VDD and 9.2% on VSS on the second full pass, 39 mV of it in M8 and M9.
     - serious
     - M8 and M9 straps of 2 um at 5 um a net, each bump feeding the straps under its 16 um pad, with an IR
       budget per grid level in the plan's power-grid section.
     - ``make ir-report`` at placement, sign-off's ``ir`` check on the run record "Third full pass"
   * - R14
     - One route-select register gates 256 chain bits
     - On the second full pass ``route1_capture_q`` of banks 0 and 1 reached ``u_align1.cell_data`` 31.7 ps
       late at SS, through a buffer tree that spread the select over the bank's width.
     - serious
     - 16 copies of each route-select capture register in every bank, one for each group of 16 chain bits.
     - bench, coverage and mutants on the new RTL, sign-off's ``slack`` check on the run record "Third full pass"
   * - R15
     - One BIST enable register drives every bank's write-data selects
     - On the third full pass ``broadcast_active_q`` at the centre reached the write-data registers of bank
       8 through buffers of fan-out 56 to 77 and missed setup by 26.8 ps at SS in ``func`` and ``bist``.
     - serious
     - The sequencer's enable and data bit are registered again in every bank in the same cycle as the
       central broadcast registers, so each bank's selects hang on a register beside them.
     - bench, coverage and mutants on the new RTL, sign-off's ``slack`` check on the run record "Fourth full
       pass"
   * - R16
     - Clock tree balanced to a moving target, and shift paths between leaves
     - On the third full pass the tree's balancing rounds aimed at each round's latest leaf, which the
       rounded delays of the round before had made later, so every leaf followed it to about 500 ps; the
       scan chains, stitched by position alone, joined flops of two clock leaves at 3,519 of 9,369 steps,
       and the tree stage put 7,743 hold buffers in, 845 of them on shift paths. The routed ECO then found
       bank 0's whole write-data leaf 44 to 57 ps early and gave each of its 256 registers a delay buffer.
     - minor
     - The balancing target is the first round's latest leaf mean; scan flops are stitched in clock-leaf
       order; the ECO delays a gated leaf whose registers are all early at its clock gate, and single port
       registers from 27 ps early, against the plan's 30 ps.
     - ``make hold-classes`` and ``make clock-insertion`` on the tree stage, the own port-skew check on the
       run record "Fourth full pass"
   * - R17
     - A clock gate's clock column chosen from its placed position
     - On the fourth full pass the tree stage gave each clock gate the column nearest to where global
       placement had left it, and the tree builder then moved the gate to its registers. Bank 9's write-data
       gate moved 128.5 um east and took its clock from bank 6's column over a 148 um net with a long-wire
       repair buffer, so its 256 registers arrived up to 46 ps after the mean at FF, over sign-off's
       port-skew limit.
     - minor
     - The tree stage moves each clock gate to the centre of its registers before it chooses the gate's
       column.
     - the tree stage's leaf arrivals and the ECO's clock reading on the run record "Fifth full pass", and
       sign-off's port-skew item, which passes on that pass's final database
   * - R18
     - Port budgets measured on a tree without wires
     - The constraints choose the register nearest the mean clock arrival as the port budgets' reference when
       they are read, and every stage from the clock tree on read them before any parasitics. On the fifth
       full pass that register lay 14 ps before the mean at global route and about 35 ps before it on the
       final extraction, so the flow's final report read setup +16.7 ps where sign-off read -6.4 ps at
       ``rd1_valid``, and input hold paths read harder than they are.
     - minor
     - A stage reads its parasitics first, then the constraints, then the parasitics again (for the loads
       that the constraints set). The late-register ECO stage and the final report do so; the stages from
       the clock tree to the last ECO stage keep the old order until the next full pass, since changing
       them reruns the pass.
     - the run record "Late-register ECO stage"
   * - R19
     - A branch buffer of the tree far from its loads
     - The tree builder left branch buffers at one end of their loads: on the fifth full pass bank 5's
       ``clkbuf_2_2_0`` sat 84 um above its farthest leaf, whose registers arrived 35.3 ps after the mean,
       and ``clkbuf_2_3_0``, a BUFx24, drove a register 46 um away at 62.8 ps of slew at TT. No larger size
       and no delay helps either.
     - minor
     - After the last ECO stage, the driver of a port register's leaf that lies more than 27 ps late, and
       of a clock pin over 45 ps of slew, moves to the centre of its loads' box where that shortens its
       farthest load by 20 um or more; only its nets are routed again, and one more repair round follows.
     - the run record "Late-register ECO stage"
   * - R20
     - A clock tree without a plan
     - The register clock mean was 459.9 ps at SS on run "Late-register ECO stage", 55% of the period, and
       the derates of the constraints act on all of it. The trunk reached the column buffers' inputs at
       216 ps over LVT BUFx16f stages of 46 ps on average; the column buffers sat at mid-height of the macro
       row whatever their loads; the free registers of a column hung on one tap, 801 of them in bank 3,
       170 ps deep where a gated leaf of 256 took about 130; and every leaf was delayed to the latest.
     - minor
     - A tree plan in the plan's section "Clock tree": SLVT clock buffers and clock gates, repeaters every
       80 um from the wire's RC at SS, taps of at most 256 registers, each column buffer at the centre of its
       load pins and each branch driver of the tree builder moved there, and double spacing on the trunk and
       column nets (the kit's width tables rule out double width).
     - the tree stage's report and ``make clock-insertion`` on the run record "Release 1.1 run"
   * - R21
     - Input hold repaired by thousands of buffers
     - The worst ``wr_data`` hold path at FF on the fifth pass's tree before repair (``make hold-path``),
       ``wr_data[1094]`` into bank 4's ``write_data_q[70]``, missed by 24.9 ps: the reference register's
       early arrival 258.4 ps (derate 0.95), 32.6 ps of data path, the capture register's late arrival
       302.9 ps (derate 1.05), no common-path credit, since an input delay with a reference pin pairs with
       no clock path of the capture, 8 ps of uncertainty and a 5.0 ps hold time. Of the 44.5 ps between the
       two arrivals, 28.8 ps are the 10% derate spread over the capture's whole insertion and 15.6 ps the
       capture leaf's lateness against the reference. The fifth pass put 10,433 hold buffers in, 7,448 on
       ``wr_data`` by the end of global route, whose reference register was chosen 14 ps early (R18).
     - minor
     - The largest term scales with the insertion delay, so the tree plan (R20) shortens it; every stage
       reads its constraints after its parasitics, so the reference is no longer early. The interface
       contract (input ``-min`` 0 at the mean arrival) and the hold margins stay.
     - ``make hold-path`` and ``make hold-classes`` on the run record "Release 1.1 run"
   * - R22
     - ECO rounds that route several times
     - On the fifth pass the ECO's first round routed three times in 140 minutes (the router stopped twice
       on DRT-1231 at pins of nets that the round had not touched, and each attempt began from the last
       one's unfinished wires), its second round twice, and the last ECO and late-register stages routed
       once and twice more: seven routings of the whole block after detailed routing.
     - minor
     - One ECO stage: unchanged cells stay LOCKED through the round's detailed placement, the wires of every
       net whose pins changed or moved are removed, each round routes once, and a second round runs only
       where the first round's own extraction shows a miss in func or shift, a slew or capacitance
       violation, or a clock pin to change. The shift hold repair of the last ECO stage is part of each
       round and the late-register move comes before the first. A DRT-1231 stop still removes that net's
       wires and routes again; its cause is not known.
     - the ECO stage's log on the run record "Release 1.1 run"
   * - R23
     - A release that cannot be rebuilt in a session
     - The signed-off block took its stages from the fifth pass's build: by the stage logs the flow, sign-off,
       own checks and fault runs take 656 minutes at 8 threads, longer than a session.
     - serious
     - A budget for each stage in the plan's section "Run time", 5 hours in all at 12 threads, with the ECO
       in one stage and sign-off, own checks and fault runs side by side; each stage's time is recorded.
     - ``build/flow/stage_times.txt`` of the run record "Release 1.1 run"

Counter ECO
-----------

The register map change of release 1.2 and its ECO plan were reviewed the same way, by a reading that had
only the requirements, the plan (with the interface specification) and the ECO plan. It worked the clear
and count collisions, each reset alone and both, the read path between the two clocks, scan and BIST
modes, and the ECO's method. The counting, read and clear rules came out consistent with the pipeline,
and no 32-bit read can tear. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - A clear caught by a core reset had two outcomes
     - Reading "B is valid two ``axi_clk`` cycles after the handshake" as four ``clk`` edges, a ``CLEAR``
       write whose W is accepted at E0+3 raises B at R0+3 after the shortest reset, and its clear at R0+4
       and R0+5 loses a request that the reset row says is counted.
     - serious
     - The specification now defines X and Y as the first ``axi_clk`` edge after the handshakes, as the RTL
       has them, so such a clear has its X at R0+1 at the latest and falls inside the reset; the reset row
       says so.
     - bench run ``test=core_reset`` (counter read in the first cycle after the reset)
   * - R25
     - Chain balance without a stated mechanism
     - Read as leaf-ordered chains over regions, 96 counter flops on about five chains would give one chain
       412 flops or more against 392, over 5%.
     - serious
     - The chains take every 24th flop along the stitch loop, so every chain passes every region, and the
       patch caps each chain at ceil(105 / 24) + 1 = 6 new flops. The plan now says both.
     - patch log (392 to 400 flops); own scan shift check on the ECO netlist
   * - R26
     - No timing after the ECO's route
     - The repair works on placement estimates and the block was routed once with nothing after, while the
       rerouted clock leaves of the new flops move their old sinks' arrivals.
     - serious
     - The ECO stage extracts its routed result and times it like sign-off, and a second repair round, with
       its own routing, runs where that shows a miss in func or shift or a slew or capacitance violation.
     - the ECO stage's log on the run record of the counter ECO; sign-off's slack item
   * - R27
     - Pulse and read edges not stated in the plan
     - If the clear pulse were set at the W handshake's next edge like the write's other effects, the
       counters would be cleared two edges early.
     - minor
     - The plan states that ``counter_clear_pulse`` is set at the edge at which ``axi_bvalid`` rises and
       ``rdata`` is loaded at the edge at which ``axi_rvalid`` rises.
     - bench clear checks
   * - R28
     - A merged output flop kept its old outputs
     - 1.1's synthesis drove ``axi_rdata`` bits 30, 26, 24 and 22 (the ones of the ID) from one flop named
       ``rdata[30]``. The patch matched registers by any public name of their output, so bit 22 did not count
       as changed and would have stayed on ``rdata[30]``, whose cone now carries bit 30 alone.
     - serious
     - Registers are named by the name that their mapped cell took, so the changed outputs are
       ``axi_rdata[29:22]``, each on its new flop.
     - patch log; sign-off's equivalence of the final netlist with the patched synthesis
   * - R29
     - New loads on the request registers
     - The rebuild compare and the counter enables load ``request_valid_q`` and the bank fields, which start
       the 415 um broadcast to the banks.
     - minor
     - No change; the ECO stage's extraction and sign-off time those paths with the new loads.
     - ECO final timing report; sign-off's slack item
   * - R30
     - The new ``rdata`` flops are port registers
     - A new ``rdata`` flop on an ``axi_clk`` leaf outside the port window would break the port budget.
     - minor
     - No change; their leaves are those of the nearest ``axi_clk`` flops, which are the other ``rdata``
       and register-file flops, and the port-skew checks judge them.
     - own port-skew check and sign-off's clocks item on the ECO database
   * - R31
     - Leaf slew argued at TT only
     - The plan's slew argument used release 1.1's 35 ps at TT.
     - minor
     - The constraints set no clock-path slew limit, so sign-off's clock-pin slew at TT (60 ps) is the
       judged limit; the ECO's repair reads slew at SS, TT and FF.
     - sign-off's clocks item on the ECO database
   * - R32
     - Own checks missing from the plan's list
     - The plan listed sign-off's checks alone for the ECO.
     - minor
     - The plan lists the own checks that ``make signoff`` runs on the ECO database.
     - ``make signoff``
   * - R33
     - Upper counter bits unreachable in simulation
     - At 1.5 events a cycle a carry into bit 31 takes over 7e8 cycles, so no bench run reaches it.
     - minor
     - The model's tests cover the wrap; the bench cannot preload a counter, since it may not reach inside
       the design. A mutant on an upper bit that survives stays listed.
     - model tests; the ECO's mutant run
   * - R34
     - The rebuild count misses its cycle
     - In the ECO's trials the rebuild decision ran from the request registers, which lie across the strip
       (``request1_address_q`` in the south band, ``request_valid_q`` in the north), into the 32-bit
       increment of ``rebuild_count`` in one cycle, and missed by 33.6 to 63.4 ps after the first repair.
     - serious
     - ``ere_counters`` registers the rebuild event at the edge that loads the request registers, from the
       accepted requests and the request ports' bank fields, so the count still moves at H+1 and the
       specification stands. The port events equal ``request_valid_q`` and merge into it.
     - bench and equivalence on the patched copy; the ECO's slack once it is routed
   * - R35
     - New gates on the read ports ahead of their buffers
     - The rebuild compare and the accept terms read ``rd0_addr[3:0]``, ``rd1_addr[3:0]``, ``rd0_valid`` and
       ``rd1_valid``, and the first patch joined its gates to those ports' own nets, so ten ports met logic
       with no buffer between (sign-off's electrical check on trial 6). Moved after routing behind the
       buffers' chains with no repair after the move, the rebuild path missed setup by 8.5 ps.
     - serious
     - The patch joins each such cone input to the output of the port's first buffer, and the first repair
       times the path.
     - patch log (ten ports and their taps); sign-off's electrical and slack items on the ECO database
   * - R36
     - Clock stubs chosen before the spread
     - The patch hung each new flop on the leaf of its nearest flop at the patch's places, and the spread moved
       the new cells a median 22 um. On trial 6 the leaves' drivers lay up to 75 um from the new flops, and
       three clock pins read 60.2 to 69.3 ps at TT against 60.
     - serious
     - After legalisation the routing stage hangs each new ``clk`` flop on the leaf whose driver is nearest,
       four new flops a leaf at most; a leaf of the patch that keeps no new flop keeps its release wires.
     - the routing stage's leaf list; sign-off's clocks item on the ECO database
   * - R37
     - The rebuild event's flop across the macro row
     - Placed at the mean of all its connections, ``rebuild_event_q`` went to the north band with the
       counter gates that it feeds, 110 um from its compare gates beside the read ports on the south edge, and
       its port path, which has the cycle less the 375 ps input budget, missed setup by 127 ps after the first
       slew repair (trial 8, stopped).
     - serious
     - A new flop whose D cone reads an input port is placed beside the gate that drives its D; its own
       output, with a whole cycle to the counter, crosses the row.
     - the routing stage's log on trial 9 (no setup miss in the first repair); sign-off's slack item
   * - R38
     - The first repair times the patch's nets without wires
     - The routing stage estimates the patch's nets from placement and then reads the release's extraction,
       and reading it drops the estimates: a new net that the slew repair does not rebuffer carries its pins'
       load alone (``eco_counters_net_269``, rebuild_event_q's output, read 5.58 fF of wire before the read
       and 0.00 after, on trial 9's placement). So the first setup and hold repair is optimistic on the new
       nets, and the first round's extraction finds what it missed.
     - minor
     - The routing stage writes the placement's estimates to SPEF (``estimate_parasitics -spef_file``)
       and reads, at each corner, the release's extraction with the estimate of every net that it lacks
       added (``eco/merge_spef.py``; 1,468 nets, which leaves 982 drivers unannotated, as before the
       patch). With it the first timing read setup -115.9 ps at 28 endpoints, hold -13.3 ps at 12 and 157
       slew violations, against +7.9 ps, -23.0 ps at 57 and 107 without it, and the first repair mended
       them. In run "Counter ECO, one-round development run" the first round's extraction then read setup
       +5.4 ps and hold +2.0 ps, shift hold included, so the second round did not run, and the ECO's
       sign-off passed.
     - the routing stage's log (``merge spef``, ``eco patch`` and ``eco round1`` lines); sign-off's slack
       item on that run
   * - R39
     - The release run over its 5-hour budget
     - The plan's run-time estimate for release 1.2 (282 minutes) took the base's flow at 72 minutes to its
       final database. The release run from an empty build measured 139.8 minutes for the base, and the
       ECO after it, with its sign-off, kept the development run's chain (two routing rounds, views, then
       sign-off), so the run came to 5 hours 53 minutes (353 minutes).
     - serious
     - Open until a release run ends within 5 hours. The plan's section "Run time" lists where the ECO's
       time goes. Routing the changed nets with every other wired net held as a special net was tried (run
       record "Held routing trials") and gives no gain: its first iteration took 4 minutes against 17, but
       the held wires over the new cells left violations that only freeing those nets mends, and a second
       pass with them free took 12 minutes for its first iteration and ended it with 2,599 violations, more
       than the first pass left; the flow routes unheld. Since then: the first repair sees the patch's
       wires (R38), which spared the second round; the ECO's sign-off starts once its GDS, LEF and Liberty
       are written and the base's sign-off has ended, with the final report, SDC views, its own checks and
       fault runs beside it at nice 10; and the base's own checks and fault runs wait, at nice 19, until the
       ECO's router begins its third iteration. The one-round development run's stages add up to
       135.6 minutes after the base's final database, against the 160 that remain.
     - stage times of the run records "Release 1.2 run", "Held routing trials" and "Counter ECO, one-round
       development run"
