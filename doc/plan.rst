Masirah-ERE plan
================

Masirah-ERE is the egress read engine of one slice of the switch's coded cell buffer. It stores 32-byte cells
in ``NUM_DATA_BANKS`` (N) data banks and one parity bank, takes one stripe write in each frame of four cycles,
and serves two egress ports with one cell read each in the other three cycles. A read that meets the other
port's read on one bank is rebuilt from the other banks and parity, so the block sustains 1.5 cell reads a
cycle for any bank pattern. It is one flat level, ``masirah_ere``, in ASAP7 at 1.2 GHz, with March C- memory
BIST and full scan. What is seen at the ports and registers is in the interface specification; this note
covers how the block is built and why its sizes are what they are.

Buffer
------

Each bank is two ``fakeram_256x128`` macros that share a row address: the low macro holds bits 127:0 of a
cell, the high macro bits 255:128. A bank holds 256 cells, and a stripe is one row across all banks. The
parity bank's row is the XOR of the data banks' rows. With N data banks there are 2(N + 1) macros.

We chose N by the customer's sizing rule: the value from 6 to 10 whose logic cell count before scan lies
nearest 50,000 at the first synthesis. Each bank costs about 3,000 logic cells, and N = 10 came to 45,193
against 39,154 at 8 and 32,144 at 6, so N = 10 with 22 macros. The counts are in the run record "First
synthesis and the bank count".

Pipeline
--------

All timing after a handshake is fixed, with no stall. Edges are counted from the read handshake H and the
stripe handshake A.

.. list-table::
   :header-rows: 1

   * - edge
     - read pipeline
     - placed at
   * - H
     - request registers (valid, address, flags)
     - south centre
   * - H+1
     - bank command registers, decoded in each bank from the broadcast requests
     - north end of each bank channel
   * - H+2
     - macro read
     - macros
   * - H+3
     - capture registers, clock-gated on the access
     - south end of each channel
   * - H+4
     - port sums (alignment stage), request flags rejoin
     - centre
   * - H+5
     - packer and egress output registers
     - south edge, above each port's pins

.. list-table::
   :header-rows: 1

   * - edge
     - write pipeline
   * - A
     - data banks' write-data registers and row register
   * - A+1
     - parity write data, from two half chains that meet at the parity bank
   * - A+2
     - every bank command register takes the write
   * - A+3
     - macro write in all macros

The slot counter keeps the write edge A+3 apart from every read edge H+2: a request accepted at A+1 would
read at A+3, so the read ports are not ready in slot 1. Latency from the first valid cycle to the first byte
on the bus is six cycles, seven when the request first meets the slot-1 cycle, and one more for a packet's
last cell that the packer holds. The worst case is 8 against the limit of 9, so one edge is spare. We keep it
for the longest wire stage if placed timing asks for it.

Each port has one 256-bit XOR chain along the strip. A bank adds its captured cell into the chain of the port
that it read for and zero otherwise. A direct read is then a sum with one nonzero term, a rebuilt read the
sum of the other data rows and parity. Both leave the alignment stage at the same edge, so order and latency
match without any reorder buffer.

Floorplan
---------

The block is a strip between the ingress cell writer to the north and the egress port logic to the south.
The floorplan is drawn per bank, so that it follows N.

* One row of macros runs west to east. From the west: the 32 um west region (AXI slave, register file, BIST
  sequencer), then banks D0 to D(N/2-1), the parity bank P, and D(N/2) to D(N-1). Both read chains and the
  parity chain meet at P in the centre.
* In each bank the west macro is mirrored (MY) and the east macro is not, so both pin edges face one channel
  of 16 um. Neighbouring banks stand 2 um apart under a placement blockage.
* The macro pins set the order inside a channel: read data in the south 37 um, write data above it, and
  address, enables and clock at the north end. The capture registers therefore sit low in the channel and
  feed the chains in the south band, the write-data registers sit in the middle, fed from the north edge,
  and the command registers sit at the north end.
* North edge: cell k's 256 stripe pins spread over bank Dk's width, with the row, valid and ready pins over
  the centre. South edge: port 0's request and egress pins west of the centre, port 1's east of it, and
  ``clk`` and ``rst_n`` between them. West edge: AXI4-Lite, BIST and scan.

Sizes
^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - from
   * - macro
     - 16.72 x 84.0 um, 1,404.5 um2
     - kit LEF
   * - bank pitch
     - 51.44 um
     - two macros (33.44 um), a 16 um channel, a 2 um gap
   * - core length
     - 32 + 51.44 (N + 1) = 597.9 um at N = 10
     - west region and banks
   * - macro area
     - 22 x 1,404.5 = 30,899 um2
     - 2(N + 1) macros
   * - cell area after scan
     - 7,555 um2
     - scan swap of the frozen RTL at N = 10
   * - core height
     - (30,899 + 7,555) / 0.48 / 597.9 = 134.0 um, 136.08 um on the 2.16 um grid
     - starting utilization of 48%
   * - core
     - 597.888 x 136.080 um, 81,361 um2
     - frozen at RTL freeze
   * - die
     - 602.208 x 140.400 um, 84,550 um2
     - core plus a 2.16 um margin, frozen at RTL freeze
   * - bands
     - 36.72 um south of the macro row, 15.36 um north of it
     - chain and packer logic to the south, stripe pins and command registers to the north

The outline was fixed at RTL freeze from these rules, on the RTL of commit f493cf1, and never grows
afterwards; the floorplan check holds the placed design to it. An earlier RTL, before the BIST compare was
pipelined, gave 7,383 um2 of cells and a core 133.92 um high.

Stage distances
^^^^^^^^^^^^^^^

The longest wires are the broadcast from the request registers at the south centre to the command registers
at the north end of the outer channels (about 300 um along the strip and 115 um up, so about 415 um of
route at N = 10), and the read chains from the outer capture registers to the port sums at the centre
(about 260 um). At the first placement the broadcast kept 91 ps of slack and the chain missed by 3 ps, so
the spare latency edge is not spent yet.

Power grid
^^^^^^^^^^

The block is fed from the chip's bumps on M9. We assume a bump every 50 um in both directions for each rail,
with the two rails on a checkerboard 25 um apart and a 16 um square pad, so 36 VDD and 22 VSS bumps land on
the die. Each bump feeds the M9 straps of its net that lie under its pad.

The drop at the typical corner may not pass 3% per rail, which is 21 mV at 0.7 V. We budget 18.9 mV, the 3%
of the slow corner's 0.63 V, and share it between the levels of the grid as below. The current comes from
the second full pass's power run (178.9 mW at the workload), with 3 mW added to each macro as the limits
do.

.. list-table::
   :header-rows: 1

   * - region
     - power
     - current at 0.7 V
   * - 22 macros (Liberty plus 3 mW each)
     - 140.6 mW
     - 201 mA, 9.1 mA a macro
   * - channels between the macro pairs
     - 18.6 mW
     - 26.6 mA
   * - south band
     - 11.9 mW
     - 17.0 mA
   * - north band
     - 7.7 mW
     - 11.0 mA
   * - west region
     - 0.1 mW
     - 0.2 mA

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - grid
     - reading
   * - bump to M9 and M8
     - 3 mV
     - M8 and M9 straps of 2 um (the layers' widest) at 5 um a net, a VDD M9 strap under each VDD bump
       column, V8 arrays at a 0.114 um cut pitch on every crossing
     - 0.3 mV (VDD), 0.9 mV (VSS)
   * - M7 to M5
     - 8 mV
     - M7 and M6 straps of 0.288 um at 10.8 um, M5 straps of 0.12 um at 10.8 um over the cells and at
       2.16 um over each macro to its M4 bars, V6 arrays at a 0.078 um cut pitch
     - 3.4 mV, 4.3 mV
   * - M4 macro bars, M2 and M1 rails, V1 to V4
     - 6 mV
     - rails of 0.018 um on every row, joined to M5 by via stacks at each M5 strap
     - 4.2 mV, 3.5 mV
   * - total
     - 18.9 mV
     -
     - 9.1 mV (1.30%), 8.5 mV (1.21%)

The readings come from ``make ir-report`` on the placed database of the third pass with the power of the second
pass's sign-off run (167.4 mW matched to placed cells). Each level's share is the drop that goes away when its
layers are made ideal (``IR_IDEAL``), so the shares do not add up exactly. This is a design aid; sign-off's
IR check on the routed database decides.

The second pass's grid had M8 and M9 straps of 1.6 um at 25 um, fed at one 1.6 um point under each bump. It
dropped 8.0% on VDD and 9.2% on VSS, and 39 mV of the worst VDD drop of 56 mV sat in M8 and M9, since the
current of each bump spread out from one point in a thin mesh. M5 to M7 stay as they were, because global
routing uses them for signals and the new top alone brings the drop well under budget.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 833.3 ps
     - datapath, BIST, slot counter
   * - ``axi_clk``
     - 1,666.7 ps
     - register file, divided from ``clk`` outside the block

The SDC writes the ``axi_clk`` period as exactly twice the ``clk`` period from one variable. Written as
833.3 and 1666.7 ps, OpenSTA finds no common period and pairs edges 0.1 ps apart. The two clocks are timed
together and never cut apart, so every path between them is an ordinary timed path.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - as above
     - ``bist_mode`` = 0, ``scan_en`` = 0
   * - ``bist``
     - as above
     - ``bist_mode`` = 1, ``scan_en`` = 0
   * - ``shift``
     - both at 10 ns
     - ``bist_mode`` = 0, ``scan_en`` timed

In ``shift`` we leave ``scan_en`` free with an input delay. OpenSTA passes no edge through an ICG whose test
enable is held at 1, so holding it would leave the gated capture registers untimed.

Port budgets count from the register nearest the mean clock arrival, which the constraints choose when
they are read. Every stage from the clock tree on reads its parasitics before the constraints, and again
after them for the loads that they set, so that register is chosen on the wires that the stage times
(design review R18): the tree stage on placement estimates, global route on its own routes after routing
and before any repair, the ECO and the final report on the extraction. On the fifth full pass, whose
stages read the constraints first, the reference lay 14 ps before the mean at global route and about
35 ps before it on the routed tree.

Clock tree
^^^^^^^^^^

``clk`` enters at the south centre and feeds a placed trunk running east and west through the south band,
with a column buffer for each bank channel and the west region, and a tree below each tap. The tree plan:

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - reason
   * - buffers
     - trunk and column BUFx16f, taps BUFx12, the tree below the taps BUFx4 to BUFx12, all SLVT; clock
       gates take their SLVT twin
     - the flops keep LVT; the clock cells are under 2% of the cells, against the 25% SLVT share
   * - trunk repeaters
     - one at least every 80 um along the trunk's legs
     - at SS a BUFx16f SLVT has about 14 ps of intrinsic delay, 312 ohm of drive and 2.3 fF of input, and
       the tree's wire estimate (M5, 19.3 ohm and 0.172 fF per um) gives an optimal spacing of
       sqrt(2 x 14.7 ps / (19.3 ohm/um x 0.172 fF/um)) = 94 um and about 0.41 ps per um
   * - trunk and column nets
     - a non-default rule of double spacing at the minimum width, routed on the clock's layers M4 to M7
     - double width breaks the kit's width tables (M4 and M5 allow 0.024, 0.12 um and up, M6 and M7 0.032,
       0.16 um and up); double spacing takes the coupling off the trunk
   * - free registers
     - in taps of at most 256 registers each, split from south to north in their column
     - a tap of 801 registers took 170 ps from its entry on the fifth pass, a gated leaf of 256 about 130
   * - branch drivers
     - each column buffer at the centre of its loads' pins; each buffer of the tree builder with more than
       one load moved there where that shortens its farthest load by 10 um or more
     - on the fifth pass a branch buffer sat 84 um from its farthest leaf (design review R19)
   * - target
     - register clock mean under 350 ps at SS; leaves within 10 ps of the latest leaf's mean; port
       registers within 30 ps of the mean
     - the trunk's longest path is about 390 um, some 160 ps at the estimate, and a leaf about 100 ps

Before the tree is built each clock gate is moved to the centre of the registers that it gates, and its
column is the one nearest that centre, so that no gate takes its clock from a far column. Each column
buffer drives the column's register taps, its clock gates and its macro buffer; leaves that arrive early
are delayed at their entry until their mean register arrival is within 10 ps of the latest leaf's,
measured once before any delay is added. The macro clock pins hang on taps about 60 ps ahead of their
channel's registers. This meets the macros' 50 ps input hold by skew instead of delay chains, and the read
data gets the same time back on its capture path. Port registers sit within 30 ps of the mean arrival in
``func`` and ``bist``, which is the budget of the functional port paths at 1.2 GHz and is held by the
project's own port-skew check. In ``shift`` every flop is a port register of ``scan_in`` or ``scan_out``
and the period is 10 ns, so those registers are held by sign-off's port-skew item alone, against its own
limit. The tree stage reports the column inputs (the trunk's delay), and at SS and FF the registers'
minimum, mean and maximum clock arrival and the earliest and latest port register against the mean.

The routed tree is checked again in the ECO: a clock gate whose registers are all port registers and all
early gets delay at its clock pin, and a single port register more than 27 ps early (the 30 ps budget less
the 10% by which the ECO's reading runs above sign-off's) gets delay at its own clock pin; a clock driver
whose pins see more than 45 ps at any corner, against sign-off's 60 ps at TT, takes the next size. A late
port register cannot be delayed into place, and a BUFx24 has no larger size, so before its round the ECO
moves the driver of a leaf whose port registers lie more than 27 ps late, or of a clock pin over 45 ps, to
the centre of its load pins where that shortens its farthest load by 20 um or more (design review R19). The
tree stage already places every branch driver so, and on a clean pass nothing moves.

The scan chains are stitched in clock-leaf order: along the stitch loop the flops are grouped by the column
whose tap clocks them and by clock gate, so that most shift paths join two flops of one leaf and need no
hold delay for the skew between leaves.

Margins
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - period at SS 0.63 V 100 C
     - 833.3 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV on cells and nets
   * - macro read path
     - 218 ps clock to output in the kit's typical view, with 10% derate 240 ps, leaving about 500 ps for the
       capture register's setup and wiring
   * - memory path margin
     - setup slack of at least 83 ps (10% of the period) into macro inputs and from macro outputs to capture
       registers, with BIST logic in place
   * - placed timing
     - worst setup slack no worse than -42 ps (5%) before the clock tree
   * - SLVT share
     - at most 25% of cells

Timing that rests on the fakeram views is an estimate: the kit ships one typical view of the macro, which we
derate by 10%.

Run time
--------

A release is the signed-off block rebuilt by ``make signoff`` from an empty build within one session, so
the whole run, sign-off, own checks and fault runs included, is held to 5 hours on this machine (15 cores,
48 GB), at 12 threads, the count pinned in the Makefile. Stage times on 8 threads, from the stage logs and
content stamps of the fifth full pass (build of run "Fifth full pass", stages up to placement from the
fourth pass's build) and of run "Late-register ECO stage", against the budget of each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - fifth pass and late-register run, 8 threads
     - budget, 12 threads
     - how
   * - synthesis
     - 2.3 min
     - 3 min
     -
   * - scan swap, floorplan, taps, pins, power grid
     - 3.1 min
     - 4 min
     -
   * - global placement, scan stitch, repair, detailed placement
     - 11.1 min
     - 12 min
     -
   * - clock tree
     - 6.5 min
     - 10 min
     - the tree plan above adds no step that routes
   * - global route
     - 33.0 min
     - 20 min
     - 1,651 hold endpoints found there on the fifth pass, most from the early reference register (R18)
   * - detailed route
     - 65.2 min
     - 55 min
     - more threads
   * - timing ECO
     - 249.6 min (two rounds; the first routed three times in 140 min)
     - 60 min, 110 with a second round
     - one routing a round; a second round only where the first round's extraction needs one
   * - last ECO stage
     - 67.6 min
     - none
     - its shift hold repair is part of each ECO round
   * - late-register stage
     - 104.3 min
     - none
     - the tree stage places branch drivers at their loads; the ECO moves one only where needed
   * - fill, final report, GDS
     - 7.3 min
     - 8 min
     -
   * - views
     - 10.0 min
     - 10 min
     -
   * - sign-off
     - 59.2 min
     - 65 min, beside the next two
     - side by side, since none reads another's result
   * - own checks
     - 16.3 min, after sign-off
     - beside sign-off
     -
   * - fault runs
     - 20.5 min, after the own checks
     - beside sign-off
     -
   * - total
     - 656 min
     - 247 min, 297 with a second ECO round
     -

Each stage appends its wall time to ``build/flow/stage_times.txt``.

Release 1.2 adds the counter ECO to the same run (ECO plan). The ECO's synthesis runs beside the base's
flow, and the rest of the ECO starts on the base's final database. Beside it, at a lower priority (nice
10), run the base's GDS and views, then its sign-off, and the base's own checks and fault runs (at nice
19, below the sign-off) once the ECO's first detailed routing begins its third iteration, so that its two
sweeps over the whole die share the machine only with the sign-off. The ECO's sign-off starts once its GDS, LEF and Liberty are written,
the only views that it reads, and the base's sign-off has ended (two sign-offs in their first minutes
with the own checks and fault runs beside them ran out of memory), with its final report, SDC views, own
checks and fault runs beside it at nice 10. The ECO's stages, with the times of the
one-round development run (flow of commit 843a2bc, 12 threads, run record "Counter ECO, one-round
development run") and of the release run of commit d819454 (run record "Release 1.2 run", 12 threads,
from an empty build):

.. list-table::
   :header-rows: 1

   * - stage
     - one-round development run
     - release run of d819454
     - budget, 12 threads
   * - the base to its final database
     - (release 1.1's build)
     - 139.8 min (03:17:34 to 05:37:24 UTC)
     - 140 min, frozen
   * - synthesis of the patched copy
     - (earlier build)
     - 2.3 min, beside the base's flow
     - 3 min, beside the base
   * - generic netlists, patch and filtered SPEF
     - (earlier build)
     - 0.4 min after the base
     - 1 min
   * - placement, leaves, first repair and global route
     - 10.4 min (15:30:35 to 15:41:00 UTC)
     - 12.3 min
     - 12 min
   * - first detailed routing: pin access, then iterations
     - 63.8 min (3.8, then 60.0: the two sweeps 13.6 and 14.5)
     - 79.4 min (7.6, then 71.8: the sweeps 27.9 and 15.7 beside the base's sign-off)
     - 66 min
   * - post-processing, extraction and timing of the first round
     - 4.6 min (no second round)
     - about 10 min, then a second round of 42.5 for two hold misses
     - 6 min
   * - fill, final database and extraction
     - 1.1 min (fill 0.3; the two-session final stage 0.75, timed on its rebuild)
     - 4.5 min, the final report included
     - 2 min
   * - LEF and Liberty, the GDS beside them
     - about 3 min
     - 2.4 min (to the last Liberty, 08:01:45)
     - 4 min
   * - sign-off beside the SDC views, own checks and fault runs
     - 52.7 min (17:14:49 to 18:07:31 UTC, beside its own checks and fault runs at nice 10)
     - 59.9 min (08:10:37 to 09:10:31 UTC, after the SDC views)
     - 60 min
   * - ECO in all, after the base's final database
     - 135.6 min, the stages above added
     - 213.1 min (05:37:24 to 09:10:31 UTC)
     - 151 min
   * - run in all
     -
     - 352.9 min
     - 291 min

Where the time goes, and what the order above changes (design review R39):

- The base takes 140 minutes to its final database and cannot change, so the ECO must end its sign-off
  within 160 minutes of it. The one-round development run's stages add up to 135.6 minutes after the
  base, alone on the machine; with the base's 139.8 and 0.4 for the patch the run would take 276 minutes.
  In a release run the base's sign-off shares the machine with the ECO's routing from its start, and the
  base's own checks and fault runs with its later iterations and post-processing, so about 280 to 290
  minutes are to be expected, if the base's sign-off (72 minutes in run "Release 1.2 run") ends before
  the ECO's LEF and Liberty are written, about 83 minutes after the base's final database. No run has
  measured the order above from an empty build yet.
- Every detailed routing costs two sweeps over the whole die, whatever the change (13.6 and 14.5 minutes
  alone, 27.9 and 15.7 beside the base's sign-off, own checks and fault runs), then about 32 minutes of
  later iterations, of which the first guides-tiles iteration ran on about one thread for 9 minutes. The
  base's own checks and fault runs, which compile and simulate on many cores, therefore wait for the
  third iteration, at nice 19, so that the base's sign-off, which the ECO's waits for, goes first. At nice
  10 beside the sweeps the base's sign-off gets little more than the three cores that the router leaves,
  so it may end after the ECO's LEF and Liberty and hold up the ECO's sign-off; no run has measured that.
- Memory: the ECO's routing holds 20 to 22 GB. The ECO's sign-off with its final report, SDC views, own
  checks and fault runs beside it peaked at 29.3 GB used (test on the one-round run's build, ``free`` every
  10 s, with one SDC view session of 3.9 GB at a time; two at a time add one more); with the base's sign-off, own checks and fault runs all starting beside it as well, the
  out-of-memory killer ended the ECO's sign-off seven minutes in. So the ECO's sign-off waits for the
  base's.
- The second round ran in both earlier runs for the same two hold endpoints; with the first repair on the
  patch's estimated wires (design review R38) the first round's extraction showed none, so it did not run.
- The ECO's sign-off takes 53 to 60 minutes, most of it in its timing audits (``exceptions``, ``clocks``,
  ``constrained`` and ``sdc`` end together), one thread each, of which ``shift``'s is the longest. It
  reads only the GDS, LEF and Liberty of the views, so it starts once those are written; the final report
  (3 to 7 minutes) and then the SDC views with their checks run beside it, two sessions at a time: side
  by side they took about 9 minutes in run "Release 1.2 run", and one at a time, with the final report
  first, 53.6 minutes beside the sign-off, as long as the sign-off itself.
- Routing only the changed nets with the other wires held (the sign-off command's notes on closing,
  section "ECOs") was tried and not adopted (run record "Held routing trials"): its first iteration took 4
  minutes instead of 17, but held wires over the new cells left violations that only freeing those nets
  mends, and a pass with them free costs what the unheld routing's first iterations cost. A held pass with
  the nets over the new cells free beforehand and routed afresh fell to 786 violations in five iterations,
  85 held nets among their nets, at 4 threads; its time alone at 12 threads, and a way to end its last
  violations without a full second pass, are not known.

Test
----

BIST runs March C- on all macros at once at 1.2 GHz. Its multiplexers sit in front of the command and
write-data registers and its comparators behind the capture registers, so every functional macro pin is
driven by a register and read into one. Results travel to the register file through pipeline registers.
The sequencer's command reaches the banks through one register stage; its enable and data bit are
registered in every bank, in the same cycle, so that no single register drives the write-data selects of
all banks across the strip.

Scan is full, in 24 chains within 5% of one another in length, swapped and stitched by our own scripts after
placement, since the flow's scan replacement fails on this kit. A macro is a black box to test, so each
macro's 138 input nets are folded by XOR trees into eight observation flops beside it. Every capture
register is a scan flop and so is controllable.
