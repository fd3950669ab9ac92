First synthesis and the bank count
==================================

Run: ``make synth`` at N = 6, 8 and 10 side by side (build folders ``build/flow-N6``, ``-N8``, ``-N10``),
ORFS synthesis at the slow corner with the 833.3 ps clock, LVT RVT SLVT, no adder map, ``-noabc``. RTL at
commit 350800c, with the packer and register file in.

The customer's rule sets N to the value from 6 to 10 whose logic cell count before scan lies nearest 50,000.
Logic cells are the standard cells less buffers and ties, as ``flow/scripts/synth_summary.py`` counts them
from the flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - N
     - macros
     - standard cells
     - logic cells
     - flops
     - SLVT share
   * - 6
     - 14
     - 34,416
     - 32,144
     - 6,352
     - 16.3%
   * - 8
     - 18
     - 41,765
     - 39,154
     - 7,628
     - 17.0%
   * - 10
     - 22
     - 48,212
     - 45,193
     - 8,898
     - 14.8%

Each bank adds about 3,000 logic cells, as the plan estimated. N = 10 gives 45,193, the nearest to 50,000,
so we set ``NUM_DATA_BANKS`` to 10 (commit 77333b3) and leave it there. The outline follows from it:

* core length 32 + 11 x 51.44 = 597.9 um (597.888 um on the placement grid),
* core height 133.92 um, from 30,899 um2 of macros and 7,383 um2 of cells after scan at 48%,
* die 602.208 x 138.240 um, a strip of 4.4 to 1.

The testbench passes at 6, 8 and 10 on copies of the RTL with that default, which covers the out-of-range
bank field at 6 and 10.

Later, ``ere_bank`` keeps its command and BIST compare registers with ``keep`` (see the record "First
placement"). The synthesis that followed gave 48,636 standard cells and 45,598 logic cells at N = 10.
