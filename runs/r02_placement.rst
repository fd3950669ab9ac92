First placement
===============

Runs: ``make place`` at N = 8 (``build/flow-N8``) and N = 10 (``build/flow``), 8 threads. Slow corner,
ideal clocks, 5% OCV, 25 ps setup uncertainty, placement parasitics, scan flops swapped in and chains
stitched. Target at placement: worst setup slack no worse than -42 ps (5% of the period).

Scan chains cut into strips
---------------------------

The first stitching cut the strip into 24 vertical slices. In ``func`` the last flop of each eastern chain
then drove ``scan_out`` on the west edge across the whole block::

    Startpoint: gen_bank[9].u_bank.gen_cell_data.write_data_q[251]$_DFF_P_
    Endpoint: scan_out[23] (output port clocked by clk)
    -900.5   slack (VIOLATED)

The port budget holds in every mode, so the wire had to go. Each chain now runs east along one band and back
along another, so that it starts and ends at the west edge. The scan port paths then met, and setup repair
after placement took the N = 8 run from -91.1 to -25.6 ps.

Registers merged across banks
-----------------------------

The remaining misses at N = 10 were BIST compare paths from ``gen_bank[4].u_bank.expect_capture_q``, and the
macro write enables of bank 9 came from bank 5::

    Startpoint: gen_bank[5].u_bank.command_write_q$_SDFF_PP0_
    Endpoint: gen_bank[9].u_bank.u_ram_hi.u_macro
    223.4   slack (MET)

Synthesis had merged registers that hold equal values in every bank (write command, BIST check and
expected value) into one flop for the block. ``ere_bank`` now marks them ``keep``, so each bank has its own
copy beside its macros (commit e0027ba). The placed figures below are from before that change.

Results
-------

.. list-table::
   :header-rows: 1

   * - path group (ps)
     - N = 10
     - N = 8
   * - worst setup slack
     - -6.6
     - -25.6
   * - total negative slack
     - -37.4
     - -327.1
   * - failing endpoints
     - 8
     - 16
   * - broadcast, request to command registers
     - +91.2
     - +126.5
   * - chain, capture to port sums
     - -2.9
     - +115.7
   * - into macro inputs
     - +223.4
     - +205.4
   * - macro read to capture
     - +430.8
     - +519.4

Macro figures rest on the typical-only fakeram view and are estimates. Utilization after placement is
48.9%. The density map below has its densest 5 um bin at 64%, in the south band at the centre where both
chains and the packers meet. The parity channel itself is not crowded (R10).

.. image:: images/r02_place_density.png

The placer gathers the command registers around x = 240 to 365 um instead of each channel's north end, and
pulls the outer banks' capture registers up to about 115 um toward the centre. Both keep timing but move the
clock sinks away from their macros, which the clock tree has to allow for.

Not done in this run: clock tree, routing, hold, IR drop. ``scan_en`` has no buffer tree yet, and its fanout
breaks the slew limit at placement.
