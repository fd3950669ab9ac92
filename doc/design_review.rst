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
