Counter ECO plan
================

Release 1.2 adds three 32-bit event counters to the register map of Masirah-ERE: read requests accepted
on port 0, read requests accepted on port 1, and reads served by reconstruction. The change is made as a
functional ECO on release 1.1's final database. Release 1.1's RTL, constraints, testbench and flow stay
as they are, so that ``make`` still rebuilds its database, and the ECO is a script on that database. The
interface specification gives the registers (section "Event counters"); this note covers how the change is
built into the routed block and what it may change.

The change
----------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``ere_counters`` (new)
     - three counters on ``clk``, reset by the core reset and by a clear, each incremented at H+1 from an
       event register of its own, which is loaded at H, with the request registers, from the accepted
       requests and the bank fields of ``rd0_addr`` and ``rd1_addr``. A rebuild is counted where both
       requests are accepted and name one data bank, the same decision that every bank makes. Taken from the
       request registers themselves, which lie across the strip, the rebuild decision and the 32-bit
       increment missed the cycle by 33.6 to 63.4 ps after the ECO's first repair
   * - ``ere_regs``
     - ``COUNTER_CTRL`` (0x020), ``READ_COUNT0`` (0x024), ``READ_COUNT1`` (0x028), ``REBUILD_COUNT``
       (0x02c) in the decode, the counters in the read multiplexer, and ``counter_clear_pulse``, a register
       on ``axi_clk`` set like ``bist_start_pulse`` by a write of 1 to ``CLEAR``
   * - ``masirah_ere``
     - the instance of ``ere_counters`` and its connections

``counter_clear_pulse`` is set at the ``axi_clk`` edge at which ``axi_bvalid`` rises for the write, from the
same term, and ``rdata`` is loaded at the edge at which ``axi_rvalid`` rises. The counters are read without a
copy in the register domain. ``axi_clk`` is ``clk`` divided by two and
synchronous, so the path from a counter flop through the read multiplexer into ``rdata`` is an ordinary
timed path of one ``clk`` period (833 ps), and all 32 bits are taken at one edge. The clear pulse is high
for one ``axi_clk`` cycle, which the counters see at two ``clk`` edges, and it is a timed path of one
``clk`` period the other way. No crossing is added, and no constraint changes.

Patches and synthesis
---------------------

Every change to a frozen file is a patch in ``eco/counters/``: ``rtl.patch`` (the RTL and the design's file
list), ``tb.patch`` (the testbench) and ``model.patch`` (the reference model and its tests). ``make``
applies them to a copy in ``build/eco/src`` and synthesises the copy with the base's settings.

ABC maps the whole flattened design at once, so the mapped netlists of 1.1 and of the patched RTL differ far
beyond the patch: the patched netlist has 11.7% SLVT cells where 1.1's had 25.3%, and no output cone of
the two netlists has the same gates. The registers that changed are therefore found on generic gate
netlists of both designs, written by Yosys from synthesis's own reading of the sources before mapping,
where logic that the patch did not touch comes out gate for gate the same. A register changed where the
structure of any of its inputs' cones differs, or where it is new. A register is named by the one public name
of its output that its mapped cell took, so a flop that synthesis merged with others keeps one identity
(design review R28).

The synthesised patch:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed registers
     - 132: the 96 counter flops, ``rebuild_event_q``, ``rdata[31:0]``, ``rresp[1]``, ``bresp[1]`` and
       ``counter_clear_pulse``
   * - of which new flops
     - 106: the 96 counter flops, ``rebuild_event_q``, ``counter_clear_pulse`` and ``rdata[29:22]``. The two
       port events are equal to ``request_valid_q``, and synthesis merges them into it. In 1.1 the ones of the ID
       (bits 30, 26, 24 and 22) shared one flop, named ``rdata[30]``, and bits 29, 28, 27, 25 and 23 were
       tied
   * - changed outputs
     - 8: ``axi_rdata[29:22]``, whose port buffers take the new flops' outputs
   * - cells copied from the patched netlist
     - 1,068: 961 gates of the changed registers' input cones, the 106 new flops and their scan-enable
       buffer
   * - cells of 1.1 swept as dead
     - 444, the old read multiplexer and decode
   * - nets that the patch touches
     - 1,907: new nets, nets that gain or lose a pin, and the clock, scan enable and scan input nets of the
       flops that the new ones join

The figures are the patch script's own (``build/eco/flow/eco_1_patch.log``), and they follow from the
patches and release 1.1's database alone.

Placing the patch
-----------------

Each copied cell starts at the mean place of the cells it connects to, new ones included, which settles
in a few dozen passes, and a place inside the macro row moves to the band beside it. The fill is removed,
every start cell is fixed, the bank channels and the gaps between banks are blocked, and the global
placer spreads the patch's cells from those places. The blockages are then removed, and only the patch's
cells are legalised into the free rows, with two sites of padding a side, while the start cells stay
LOCKED. Placed at the means of their connections alone, the patch's cells gathered in the channel of bank
3, where release 1.1 put much of the register file's read path, and no trial routing converged there
(run record "Counter ECO, first runs").

A new flop whose D cone reads an input port captures a port path, which has the cycle less the input
budget (375 ps of 833 at ``rd0_addr`` and ``rd1_addr``). The patch finds one, ``rebuild_event_q``, places it
at the mean of its D driver alone, and the routing stage moves it beside the gate that drives its D after
the spread and before legalisation. The read ports lie on the south edge, their compare gates beside them,
and the request registers and the counters in the band north of the macro row. At the mean of all its
connections the flop went north with the counter gates that it feeds, and the path then crossed the row
behind four wire buffers and missed setup by 127 ps after the first slew repair (trial 8, stopped). Beside
its D driver the crossing is on its own output, which has a whole cycle to the counter; on trial 9's
placement the first repair then found no setup miss.

A cone input that a register of the release drives joins the net of that register's buffer tree that is
cheapest to reroute near the new cell (the span of its pins plus the distance to its nearest pin),
instead of the register's own net. On the request registers the own net is the root of the broadcast
along the strip, which would otherwise be routed again.

Clock leaves
------------

The new flops are not given a tree of their own. The patch first hangs each on the leaf of the nearest
flop of its clock that sits on a tree leaf (a net of the tree builder, ``clknet_*``) reaching its clock
port through buffers alone, so never behind a clock gate or a port register's delay buffers, two new
flops a leaf at most. Those places are the patch's means, and the global placer's spread then moves the
new cells a median 22 um (trial 6). On trial 6's routed database the chosen leaves' drivers lay a median
35 um and at most 75 um from the new flops, and three clock pins read 60.2 to 69.3 ps at TT, where
sign-off allows 60 (release 1.1 read 35 ps or less); those three lay 52 to 72 um from their drivers.

So the routing stage chooses the ``clk`` leaves again once the patch is legalised, before any timing: each
new ``clk`` flop, in name order, takes the leaf whose driver lies nearest to its legal place, among the
``clknet_*`` leaves that reach the ``clk`` port through buffers and inverters alone, four new flops a leaf
at most. Four more clock pins of a SDFHx1 (about 0.6 fF each) on a leaf of a median 9 sinks add load but
shorten the stubs: on trial 8's placement the 97 ``clk`` flops (the 96 counter flops and
``rebuild_event_q``) went to 27 leaves whose drivers lie a median 14.5 um and at most 31.8 um away. A leaf
that the patch chose and that keeps no new flop is the release's leaf again and keeps its wires; the
leaves that gain a flop lose the release's extraction and are routed with the patch's nets. The stage
writes each flop's leaf and distance to ``eco_2_route_leaves.txt``.

The ``axi_clk`` flops (``rdata[29:22]`` and ``counter_clear_pulse``) keep the patch's leaves, those of the
other ``rdata`` flops, since ``rdata`` registers are port registers and their leaves lie inside the port
window. The counters are not port registers, so the 30 ps port budget does not apply to them;
``rebuild_event_q`` and the merged request events read the read ports, and sign-off's clock check judges
their arrivals against the port window. A new flop's arrival is its leaf's plus its stub, and the ECO's
repair and its extraction after routing time both.

Scan
----

The chains take every 24th flop along the stitch loop, so every chain passes every region of the block and
has members near the patch. Each new flop is given to the chain of the nearest flop of its clock whose
chain has room, at most six new flops a chain (ceil(106 / 24) + 1), and each chain takes its new flops as
one segment just ahead of one of its members of the same clock. That member is the one whose scan input
net is cheapest to reroute near the segment, so only one existing scan net changes in each chain. The
chains go from 392 to 394 flops to 392 to 400, 2.0% apart against the 5% allowed.

The new flops share one new scan-enable net, driven by a buffer of their own at their centre, whose input
joins the ``scan_en`` tree at the net that is cheapest to reroute there. Joining each flop to its
neighbour's enable net would reroute up to a hundred of those nets, each of about a hundred pins.

Every new flop is a SDFH of the size and flavour that synthesis chose, so every counter flop is a scan flop
on a chain. No chain changes clock domain at a segment, since the member after it is of the segment's
clock.

Repair and routing
------------------

The nets that the patch left alone keep release 1.1's extracted wires, and the patch's nets are estimated
from placement: the stage writes the placement's estimates to SPEF and adds to each corner's copy of the
release's extraction the estimate of every net that the extraction lacks (the patch's nets and the leaves
that gain a flop), since reading an extraction drops the estimates (design review R38). The repair then fixes slew and capacitance with the scan and BIST cases lifted, setup
below zero and hold below 5 ps in ``func`` at SS, TT and FF, and hold on the scan paths with ``scan_en``
free. Setup is repaired below zero only, so the release's passing paths (+7.9 ps at sign-off) are left as
they are, and the 5 ps hold margin lies under the 10 ps to which release 1.1's ECO repaired hold. A cell of
the release that the repair gives a master of another width gets its own master back, so no start cell
moves; one that keeps its width is resized in place. The repair's cells are legalised with the start cells
LOCKED, the wires of every net that the patch touched or whose pins the repair changed are removed, and the
block is routed once.

The routed result is then extracted and timed like sign-off. Where that shows a setup or hold miss in
``func`` or ``shift``, or a slew or capacitance violation, a second round repairs on the extracted wires
(hold below 2 ps) and routes the nets that it changed. The new loads on the request registers, which start
the broadcast to the banks, are timed there too (design review R29).

The counters' request events come from the read ports themselves (``rd0_addr[3:0]``, ``rd1_addr[3:0]``,
``rd0_valid``, ``rd1_valid``). Joined to those ports' own nets, in front of the ports' buffers, the new gates
failed sign-off's electrical check on trial 6, and moved behind the buffers' chains after routing, with no
repair after the move, the rebuild event's path from ``rd1_addr[3]`` missed setup by 8.5 ps (run record
"Counter ECO, first runs"). The patch therefore joins each such cone input to the output of the port's
first buffer (a hold buffer or the input buffer), the earliest buffered copy of the input, so the port
keeps its buffer as its only load and the first repair times the path. Those nets are left out of the
retapping above.
Fill, the final database, the GDS and the views follow with the base's own scripts. The base's final
script is run in two sessions, since the base's scripts stay as they are: the database, DEF, netlist and
extraction first, then its timing report beside the GDS and the views, which read only the first's files
(plan, section "Run time").

Frozen design and targets
-------------------------

The ECO's sign-off configuration has the same locked limits as the base and a ``[frozen]`` table that
starts from release 1.1's final database. It keeps ports, pins, pin order, outline, placement and clock
tree. The exceptions are named in the table with their reasons: the 444 swept cells of the old cones, and
the 106 new flops as clock-tree sinks. The fill comes out for the patch's placement and goes back after its
routing, but sign-off's frozen check leaves fill cells out of its comparison, and it rejects an exception
that matches no change, so the fill has no entry.

The ECO's own targets are goals in the same configuration, each at twice the synthesised patch's own count,
which leaves room for the repair's buffers and no room for a second implementation:

.. list-table::
   :header-rows: 1

   * - figure
     - patch
     - bound
   * - ``cells_added``
     - 1,068
     - at most 2,136
   * - ``cells_removed``
     - 444
     - at most 888
   * - ``cells_moved``
     - 0 outside the exceptions
     - 0
   * - ``nets_rerouted``
     - 1,907
     - at most 3,814

Everything else is judged at the base's limits: setup and hold in every mode and corner, slew and
capacitance, routing, DRC, LVS, IR drop, throughput, latency, die area, and equivalence of the final
netlist with the patched RTL's synthesis. The project's own checks run on the ECO's final database, netlist
and views as on the base's: scan shift through the 24 chains with the new flops, the four-state simulation
after reset, memory path margin, SLVT share, utilization, port-register skew, macro observation, BIST on
the ECO netlist with the counters read over AXI4-Lite, and the views. Each also runs on a damaged copy of
its input, where it must fail.
