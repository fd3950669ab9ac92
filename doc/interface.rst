Masirah-ERE interface
=====================

Masirah-ERE stores 32-byte cells in ``NUM_DATA_BANKS`` data banks and one parity bank, takes one stripe
write in every frame of four ``clk`` cycles, and serves two egress ports with one cell read each in the other
three cycles. This note gives what is seen at the ports and registers. A testbench can be written from it
alone.

In the text, N is ``NUM_DATA_BANKS`` and B = ceil(log2(N)). An edge is a rising edge of ``clk``. A transfer
on a valid/ready interface is accepted at the edge at which both ``valid`` and ``ready`` are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1
     - clk
     - stripe handshake
   * - ``wr_row``
     - in
     - 8
     - clk
     - row of the stripe
   * - ``wr_data``
     - in
     - 256 N
     - clk
     - cell for data bank k in bits 256k+255:256k
   * - ``rdP_valid``, ``rdP_ready``
     - in, out
     - 1
     - clk
     - read request handshake of port P (P = 0, 1)
   * - ``rdP_addr``
     - in
     - 8 + B
     - clk
     - cell address, row in the upper 8 bits, bank in the lower B bits
   * - ``rdP_sop``, ``rdP_eop``
     - in
     - 1
     - clk
     - the cell is the first or the last of its packet
   * - ``rdP_bytes``
     - in
     - 6
     - clk
     - valid bytes in the cell, 1 to 32, counted from byte 0
   * - ``egP_valid``
     - out
     - 1
     - clk
     - a beat is on the egress bus of port P
   * - ``egP_data``
     - out
     - 256
     - clk
     - beat, byte i in bits 8i+7:8i
   * - ``egP_sop``, ``egP_sop_pos``
     - out
     - 1, 5
     - clk
     - a packet starts in the beat, at byte ``egP_sop_pos``
   * - ``egP_eop``, ``egP_eop_pos``
     - out
     - 1, 5
     - clk
     - a packet ends in the beat, with its last byte at ``egP_eop_pos``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - mixed
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``bist_mode``
     - in
     - 1
     - clk
     - static, selects memory test mode
   * - ``bist_start``
     - in
     - 1
     - clk
     - a rising edge starts a BIST run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - clk
     - BIST run finished, and some macro failed in it
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - clk
     - scan chain ends, ``scan_out`` is 0 until the chains are stitched

A cell's byte j is bits 8j+7:8j of the cell. The egress bus has no back-pressure.

Schedule
--------

A 2-bit slot counter counts cycles 0, 1, 2, 3 and starts at 0 in the first cycle after reset. A frame is four
cycles, slot 0 to slot 3.

* ``wr_ready`` is high in slot 0 only. A stripe can be accepted only at the edge that ends slot 0 (edge A).
* ``rd0_ready`` and ``rd1_ready`` are low in slot 1 and high in slots 0, 2 and 3.
* All three are low while the core is in reset and in each cycle that follows an edge at which ``bist_mode``
  is sampled high.

A stripe that is not presented in slot 0 waits for slot 0 of the next frame. Nothing else changes: the read
ports still see their low cycle in every frame, whether or not a stripe was written.

Each port accepts at most three requests a frame, so both ports together accept 1.5 cells a cycle, whatever
the banks and rows that the requests name.

Writes
------

A stripe accepted at edge A writes cell k of ``wr_data`` into data bank k at row ``wr_row``, for every k, and
writes the XOR of the N cells into the parity bank at the same row. All macros are written at edge A+3.

Reads
-----

A request names one cell by ``{row, bank}``. Every accepted request returns exactly one cell, and each port
returns its cells in the order in which it accepted the requests. The two ports are independent.

Requests that meet on one bank or row
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports accepted at one edge, different banks
     - each reads its bank directly
   * - both ports accepted at one edge, same bank (any rows, the same address too)
     - port 0 reads the bank directly, port 1's cell is rebuilt as the XOR of the other N-1 data banks and
       the parity bank at port 1's row. Both return the stored cell, with the same latency as a direct read.
   * - a read accepted at edge H and a stripe accepted at edge A on the same row
     - the read returns the stripe's data if H >= A+2 and the old contents if H <= A. H = A+1 cannot occur,
       because ``rdP_ready`` is low in slot 1. There is no forwarding.
   * - a read of a row that no stripe has written since the last BIST run or power-up
     - the cell is unspecified. After a BIST run every row reads as zero, direct or rebuilt.
   * - a bank field of N or more (only where N is not a power of two)
     - the request is accepted and travels as usual, its cell reads as 256 zero bits, and it never causes a
       rebuild of the other port's request

The memories are not cleared by reset. Rows written before a core reset keep their contents and read back
correctly after it.

Packets and packing
-------------------

Requests carry packet flags. A packet is a sequence of cells on one port whose first cell has ``rdP_sop`` set
and whose last has ``rdP_eop`` set. Legal traffic keeps to these rules:

* a packet has two cells or more, so ``sop`` and ``eop`` are never set on one cell,
* every cell other than a packet's last has ``rdP_bytes`` = 32,
* a cell with ``sop`` follows the previous packet's last cell, and no cell stands outside a packet.

Each port has a packer that turns the cells, in request order, into a stream of bytes and places it on the
egress bus in beats of 32 bytes. The packer holds a residue of r bytes (0 to 31) and a flag ``tail`` that says
the residue ends a packet. In each cycle it takes at most one cell, with n valid bytes (a ``rdP_bytes`` of 0 or
above 32 counts as 32), and does the following.

* With a cell, the bytes are the residue followed by the cell's n bytes, L = r + n in all.

  * If L >= 32, bytes 0 to 31 leave as a beat, and bytes 32 to L-1 become the new residue. ``tail`` is set if
    the cell has ``eop`` and L > 32.
  * If L < 32 and ``tail`` is set, the L bytes leave as a beat and the residue empties.
  * If L < 32 and ``tail`` is clear, nothing leaves. The L bytes become the residue, and ``tail`` is set if the
    cell has ``eop``.

* Without a cell, a residue with ``tail`` set leaves alone as a beat and the residue empties. A residue without
  ``tail`` waits.

So a packet's last cell that leaves a partial beat is held for one cycle, and then shares a beat with the
next packet's first cell, or leaves alone if no cell comes. A port sends at most one beat a cycle.

In a beat:

* bytes past the last valid byte of a partial beat are 0,
* ``egP_sop`` is set if the beat holds the first byte of a cell that has ``sop``, and ``egP_sop_pos`` is the
  index of that byte,
* ``egP_eop`` is set if the beat holds the last byte of a cell that has ``eop``, and ``egP_eop_pos`` is the
  index of that byte. Where a beat holds two packet ends (only with illegal traffic), the first is reported.
* ``egP_sop_pos`` is 0 when ``egP_sop`` is clear, and ``egP_eop_pos`` is 0 when ``egP_eop`` is clear.

When ``egP_valid`` is low, ``egP_data`` and the flags and positions hold the values of the last beat (0 after
reset).

A stream of 65-byte packets (three cells of 32, 32 and 1 bytes) takes 65 beats for every 32 packets when
each packet's first cell reaches the packer in the cycle after the previous packet's last cell. A last cell
accepted at the edge that ends slot 0 is followed by the empty slot 1, so its tail leaves alone, and a port
whose every last cell falls there sends 96 beats for 32 packets.

Illegal traffic is packed by the same rule, so the bytes on the bus keep their order and no beat is lost.
Only the flags can be wrong: a ``sop`` on a cell whose bytes all stay in the residue is not reported. The
packer is back to normal once its residue has emptied.

Latency
-------

Latency is counted from the first cycle in which ``rdP_valid`` is high to the cycle in which the cell's first
byte is on the egress bus.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
   * - request accepted in the cycle it is raised
     - 6
   * - request raised in slot 1, accepted in slot 2
     - 7
   * - a packet's last cell that is held by the packer
     - one more, so 7 or 8

The same figures hold for direct and rebuilt reads. The maximum is 8. A request raised while its port is
closed by a reset or by ``bist_mode`` counts from the first cycle in which its ready is high.

Resets
------

Each reset input may be asserted asynchronously and is released synchronously to its clock by a two-flop
synchronizer of its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - memories
   * - ``rst_n``
     - 4 ``clk`` cycles
     - slot counter, every pipeline valid, packer residues, egress outputs, readies, BIST state and results,
       event counters (ECO)
     - kept
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - AXI4-Lite channel state, pending responses, read data
     - kept

Core reset timing, with E0 the first edge at which ``rst_n`` is sampled low and R0 the first edge at which it
is sampled high again:

* ``rdP_ready`` and ``wr_ready`` are low in every cycle after edge E0+1, so E0+1 is the last edge at which a
  stripe or a request can be accepted.
* Core state is cleared at edge E0+4. A request accepted before that is dropped if its cell has not yet
  reached the egress bus. A stripe accepted at E0+1 or earlier is written whole, in every data bank and the
  parity bank.
* The core is in reset at every edge from E0+4 to R0+3, which clear it. The cycle after edge R0+3 is slot 0,
  the readies are high in it, and a stripe or a request can be accepted at edge R0+4. Where a new reset
  begins before R0+3, its own timing holds and the readies stay low.

While the core is in reset, ``egP_valid``, ``bist_done`` and ``bist_fail`` are low.

The AXI4-Lite slave accepts no transfer while either reset is in effect. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low while the register domain is in reset. An idle channel can take a transfer at every
``axi_clk`` edge up to E0+3 and at none from E0+4 to R0+3, and can take one again at the first ``axi_clk``
edge from R0+4 on. So a register write that would start a BIST run is never accepted while the core logic
that runs it is in reset. A response that is already pending on B or R is still delivered during a core
reset.

Register reset timing, with F0 the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low and G0 the
first at which it is sampled high: the AXI readies are low after ``axi_clk`` edge F0+1, the register domain is
cleared at every ``axi_clk`` edge from F0+2 to G0+1, and a transfer can be accepted at G0+2. A ``START`` or
``CLEAR`` write whose B response had not yet been raised is lost.

When only the register reset is applied, the core goes on serving reads and writes, and a BIST run in
progress completes. Its results can be read once the register reset has ended.

BIST
----

``bist_mode`` is static. It is changed only while ``rst_n`` is asserted. While it is high, the stripe and read
ports are closed as section Schedule gives, and the egress buses are idle from edge E0+4 of the reset in which
it rose.

A run starts on a rising edge of ``bist_start`` or on a write of 1 to ``BIST_CTRL.START``, if ``bist_mode`` is
high and no run is in progress at the edge at which it acts. Otherwise the start is ignored. A start acts at
the edge after the one that samples a rising ``bist_start``, or after the edge at which ``axi_bvalid`` rises
for a ``START`` write, and ``bist_done`` falls there. A run is in progress up to and including the edge at
which its ``bist_done`` rises. ``bist_start`` is sampled at every edge, also in reset. A rise first sampled at
an edge from E0+3 to R0+2 is not a start; one first sampled at R0+3 or later is. A run first waits 8 cycles,
so that transfers accepted before ``bist_mode`` rose leave the pipeline, then runs March C- on all 2(N+1)
macros at once, one macro access a cycle:

(w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0)

with all-zero and all-one words. The first and last elements also run upward. Counted as latency is, from
the first cycle in which ``bist_start`` is high to the first cycle in which ``bist_done`` is high, a run takes
2,582 cycles: 2 to detect the start, 8 to wait, 2,560 accesses and 12 to bring the last compare home. Counted
the same way from the cycle in which the later of the AW and W transfers of a ``START`` write is accepted, it
takes 2,584 cycles. It leaves every row at zero, so the parity of every row is consistent afterwards.

For each macro the run records whether any read differed from the expected word and the row of the first
such read, in the order of the march. ``bist_done`` rises when the run ends and stays high until the next
start or a core reset. ``bist_fail`` is high together with ``bist_done`` when any macro failed, and low at all other times.

Macro m is bank k = m / 2, half m % 2, where banks 0 to N-1 are the data banks, bank N is the parity bank, half
0 holds bits 127:0 of a cell and half 1 bits 255:128.

AXI4-Lite
---------

The slave takes one write and one read at a time. AW and W may come in either order or together. B is valid
two ``axi_clk`` cycles after the later of the AW and W handshakes, and the next AW and W are accepted after
the B handshake. R is valid two ``axi_clk`` cycles after the AR handshake, and the next AR is accepted after
the R handshake. Each ready is high whenever its channel is idle and neither reset keeps it low.
``axi_rdata``, ``axi_rresp`` and ``axi_bresp`` hold their values when their valid is low, and are 0 after a
register reset.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. A write takes effect only for
bytes whose ``axi_wstrb`` bit is set.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - 31:0
     -
     - RO
     - 0x4552_4501
     - block identifier, a constant
   * - 0x004
     - ``PARAMS``
     - 7:0
     - ``DATA_BANKS``
     - RO
     - N (10)
     - number of data banks
   * -
     -
     - 15:8
     - ``MACROS``
     - RO
     - 2(N+1) (22)
     - number of macros, so the number of ``BIST_FAIL_ADDR`` registers
   * -
     -
     - 31:16
     -
     - RO
     - 0
     - reserved
   * - 0x010
     - ``BIST_CTRL``
     - 0
     - ``START``
     - WO
     - 0
     - a write of 1 with ``axi_wstrb[0]`` set starts a run, reads 0
   * -
     -
     - 31:1
     -
     - WO
     - 0
     - reserved, writes are ignored, reads 0
   * - 0x014
     - ``BIST_STATUS``
     - 0
     - ``BUSY``
     - RO
     - not reset by ``axi_rst_n``
     - a run is in progress
   * -
     -
     - 1
     - ``DONE``
     - RO
     - not reset by ``axi_rst_n``
     - the last run has finished
   * -
     -
     - 2
     - ``FAIL``
     - RO
     - not reset by ``axi_rst_n``
     - the last run has finished and at least one macro failed in it
   * -
     -
     - 31:3
     -
     - RO
     - 0
     - reserved
   * - 0x018
     - ``BIST_FAIL_MAP``
     - 2N+1:0 (21:0)
     - ``MAP``
     - RO
     - not reset by ``axi_rst_n``
     - bit m is set if macro m failed in the last run
   * -
     -
     - 31:2N+2 (31:22)
     -
     - RO
     - 0
     - reserved
   * - 0x020
     - ``COUNTER_CTRL`` (ECO)
     - 0
     - ``CLEAR``
     - WO
     - 0
     - a write of 1 with ``axi_wstrb[0]`` set clears the three event counters, reads 0
   * -
     -
     - 31:1
     -
     - WO
     - 0
     - reserved, writes are ignored, reads 0
   * - 0x024
     - ``READ_COUNT0`` (ECO)
     - 31:0
     - ``COUNT``
     - RO
     - not reset by ``axi_rst_n``
     - read requests accepted on port 0, modulo 2^32
   * - 0x028
     - ``READ_COUNT1`` (ECO)
     - 31:0
     - ``COUNT``
     - RO
     - not reset by ``axi_rst_n``
     - read requests accepted on port 1, modulo 2^32
   * - 0x02c
     - ``REBUILD_COUNT`` (ECO)
     - 31:0
     - ``COUNT``
     - RO
     - not reset by ``axi_rst_n``
     - reads served by reconstruction, modulo 2^32
   * - 0x100 + 4m
     - ``BIST_FAIL_ADDR`` m
     - 7:0
     - ``ROW``
     - RO
     - not reset by ``axi_rst_n``
     - row of macro m's first failing read, in the order of the march, 0 if the macro did not fail
   * -
     -
     - 30:8
     -
     - RO
     - 0
     - reserved
   * -
     -
     - 31
     - ``FAIL``
     - RO
     - not reset by ``axi_rst_n``
     - macro m failed in the last run, the same as bit m of ``BIST_FAIL_MAP``

The reset column gives the value after ``axi_rst_n``. A read of ``BIST_CTRL`` or ``COUNTER_CTRL`` returns 0
with ``OKAY``. The registers marked ECO were added in release 1.2 by a functional ECO on the routed database
of release 1.1. Release 1.1 answers their addresses with ``SLVERR``. The
figures in parentheses hold for N = 10, the configuration that is built.

A read of an address outside the table returns 0 with ``SLVERR``, and a write there is ignored with
``SLVERR``. A write to a read-only register is ignored with ``OKAY``. Every other access gets ``OKAY``.

The BIST results are carried into the register domain by pipeline registers. A read whose AR is accepted 8
``clk`` cycles or more after an event sees it, where the event is the B handshake of a ``START`` write, the
edge that samples a rising ``bist_start``, or the rise of ``bist_done``. ``BUSY`` reads 1 from then on until the run ends, and
``DONE``, ``FAIL``, the map and the addresses are cleared by a start and by a core reset. A read accepted at
R0+4 or later sees them cleared.

Event counters
^^^^^^^^^^^^^^

Three 32-bit counters on ``clk`` count events of the read ports. ``READ_COUNT0`` and ``READ_COUNT1`` count the
requests accepted on port 0 and port 1. ``REBUILD_COUNT`` counts the edges at which both ports accept a request
for the same bank, which is each read that is served by reconstruction (the rebuilt cell is port 1's). A
bank field of N or more never counts as a rebuild. Each counter wraps from 2^32 - 1 to 0.

A request accepted at edge A is counted at edge A+1. A read of a counter returns all 32 bits as they stand in
one ``clk`` cycle. With Y the ``axi_clk`` edge at which ``axi_rvalid`` rises for the read (the first
``axi_clk`` edge after the AR handshake), which is also an edge of ``clk``, the value read counts every
event accepted at an edge up to and including Y-2, and none accepted at Y-1 or later. So a read taken while
traffic runs returns a count that is exact for that edge and never mixes two counts.

A write of ``COUNTER_CTRL.CLEAR`` clears all three counters together. With X the ``axi_clk`` edge at which
``axi_bvalid`` rises for that write (the first ``axi_clk`` edge after the later of the AW and W
handshakes), the counters are written with zero at ``clk`` edges X+1 and X+2. Events accepted at edges up
to and including X+1 are not in the count after the clear, and events accepted at X+2 and later are. So where a clear and a count meet at one edge, the clear wins and the event is lost. A clear
written during a BIST run or with the ports idle behaves the same.

.. list-table::
   :header-rows: 1

   * - event
     - counters
   * - core reset alone (``rst_n``)
     - cleared at every edge at which the core is in reset (E0+4 to R0+3). Requests accepted up to E0+1 are
       counted and then cleared. Requests accepted at R0+4 and later are counted. A ``CLEAR`` write is
       accepted at E0+3 at the latest, so its X is R0+1 at the latest and its clear falls inside the reset.
       No AXI transfer is accepted from E0+4 to R0+3, and the first read accepted after that returns the
       events since R0+4
   * - register reset alone (``axi_rst_n``)
     - not changed, and counting goes on. A read accepted at G0+2 or later returns the running count
   * - both resets
     - as for the core reset
   * - ``bist_mode`` high
     - not changed, since the read ports accept nothing. BIST never clears them
   * - scan shift
     - the counter flops are scan cells, so their contents are lost. A core reset clears them afterwards

At N = 10 the map covers 22 macros. Macro m is reported in bit m of ``BIST_FAIL_MAP`` and in
``BIST_FAIL_ADDR`` m, as listed below.

.. list-table::
   :header-rows: 1

   * - m
     - ``BIST_FAIL_ADDR`` m
     - bank
     - half
     - cell bits
     - macro instance
   * - 0
     - 0x100
     - D0
     - lo
     - 127:0
     - ``gen_bank[0].u_bank.u_ram_lo``
   * - 1
     - 0x104
     - D0
     - hi
     - 255:128
     - ``gen_bank[0].u_bank.u_ram_hi``
   * - 2
     - 0x108
     - D1
     - lo
     - 127:0
     - ``gen_bank[1].u_bank.u_ram_lo``
   * - 3
     - 0x10c
     - D1
     - hi
     - 255:128
     - ``gen_bank[1].u_bank.u_ram_hi``
   * - 4
     - 0x110
     - D2
     - lo
     - 127:0
     - ``gen_bank[2].u_bank.u_ram_lo``
   * - 5
     - 0x114
     - D2
     - hi
     - 255:128
     - ``gen_bank[2].u_bank.u_ram_hi``
   * - 6
     - 0x118
     - D3
     - lo
     - 127:0
     - ``gen_bank[3].u_bank.u_ram_lo``
   * - 7
     - 0x11c
     - D3
     - hi
     - 255:128
     - ``gen_bank[3].u_bank.u_ram_hi``
   * - 8
     - 0x120
     - D4
     - lo
     - 127:0
     - ``gen_bank[4].u_bank.u_ram_lo``
   * - 9
     - 0x124
     - D4
     - hi
     - 255:128
     - ``gen_bank[4].u_bank.u_ram_hi``
   * - 10
     - 0x128
     - D5
     - lo
     - 127:0
     - ``gen_bank[5].u_bank.u_ram_lo``
   * - 11
     - 0x12c
     - D5
     - hi
     - 255:128
     - ``gen_bank[5].u_bank.u_ram_hi``
   * - 12
     - 0x130
     - D6
     - lo
     - 127:0
     - ``gen_bank[6].u_bank.u_ram_lo``
   * - 13
     - 0x134
     - D6
     - hi
     - 255:128
     - ``gen_bank[6].u_bank.u_ram_hi``
   * - 14
     - 0x138
     - D7
     - lo
     - 127:0
     - ``gen_bank[7].u_bank.u_ram_lo``
   * - 15
     - 0x13c
     - D7
     - hi
     - 255:128
     - ``gen_bank[7].u_bank.u_ram_hi``
   * - 16
     - 0x140
     - D8
     - lo
     - 127:0
     - ``gen_bank[8].u_bank.u_ram_lo``
   * - 17
     - 0x144
     - D8
     - hi
     - 255:128
     - ``gen_bank[8].u_bank.u_ram_hi``
   * - 18
     - 0x148
     - D9
     - lo
     - 127:0
     - ``gen_bank[9].u_bank.u_ram_lo``
   * - 19
     - 0x14c
     - D9
     - hi
     - 255:128
     - ``gen_bank[9].u_bank.u_ram_hi``
   * - 20
     - 0x150
     - P (parity)
     - lo
     - 127:0
     - ``gen_bank[10].u_bank.u_ram_lo``
   * - 21
     - 0x154
     - P (parity)
     - hi
     - 255:128
     - ``gen_bank[10].u_bank.u_ram_hi``
