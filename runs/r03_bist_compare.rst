BIST compare pipeline
=====================

Runs: ``make place THREADS=4`` on commit 3a76aab (the CI run of that commit) and on the same RTL with the
change below (a separate worktree), both with per-bank ``keep`` registers in ``ere_bank``.

Once every bank kept its own BIST registers, the worst placed paths moved to the BIST compare in the parity
bank and its neighbours. The expected bit fanned out to all 256 comparators of the bank, and the 128-bit
reduction and the first-failure enable followed in the same cycle::

    Startpoint: gen_bank[8].u_bank.expect_capture_q$_DFF_P_
    ...
         1    5.5   75.6  163.1  304.1 v _65786_/Y (OR4x1_ASAP7_75t_R)
    ...
         8   14.3   35.3   94.7  751.9 v _65881_/Y (AND2x6_ASAP7_75t_SL)
    Endpoint: gen_bank[8].u_bank.fail_row_lo_q[4]$_SDFFE_PP0P_
    -35.4   slack (VIOLATED)

The words under test are all zeros or all ones, so each macro half is now checked by one OR tree and one AND
tree on the captured word, and the expected bit only selects between the two results. The mismatch and its
row are registered before the fail record, which moves the record one edge later inside the 12-cycle flush
at the end of a run, so the run length and the results seen at the ports do not change.

.. list-table::
   :header-rows: 1

   * - placed, 4 threads
     - before
     - after
   * - worst setup slack (ps)
     - -35.4
     - +37.1
   * - total negative slack (ps)
     - -508.8
     - 0
   * - failing endpoints
     - 22
     - 0

The bench passes on the changed RTL (``signoff run --only design,bench``, all 12 runs).
