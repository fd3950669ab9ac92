Runs
====

One row a run that decided something. Slack in ps at the slow corner, area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area um2
     - record
   * - synthesis at N = 6, 8, 10
     - 350800c
     - synthesis
     -
     -
     -
     -
     -
     -
     - First synthesis and the bank count
   * - N = 10, chains in strips
     - 86fbfe5
     - detailed placement
     - -900.5
     - -27,727.8
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 8, loop chains, no setup repair
     - 05e9272
     - detailed placement
     - -91.1
     -
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 8, loop chains, setup repair
     - 05e9272
     - detailed placement
     - -25.6
     - -327.1
     - not run
     - not run
     - not run
     -
     - First placement
   * - N = 10
     - 025f4ae
     - detailed placement
     - -6.6
     - -37.4
     - not run
     - not run
     - not run
     - 7,383
     - First placement
