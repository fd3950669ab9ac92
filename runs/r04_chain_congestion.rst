Global route congestion from rebuilt chains
===========================================

Runs: ``make route THREADS=8`` on commit 517c436 (``build/flow``), and a side trial at 4 threads with the chain
sums kept (the change that became commit f493cf1).

After the clock tree, global route with the platform's 25% reserve stopped with::

    42,201 overflows after two passes: M4 25,889, M6 9,317, M2 6,853

The overflow sat at x = 200 to 400 um, y = 90 to 140 um, above the macro row at the centre. The nets there
ran from far banks' write-data registers straight to XNOR gates near the centre: bank 9 bit 18 at x = 552 um
fed XNORs at x = 442 and 274 um, and bank 0 bit 19 at x = 43 um fed one at x = 340 um. Synthesis had rebuilt
the parity chain and both read chains as balanced trees, so each half of the strip sent about five times 256
bits across the centre instead of the plan's 768 chain bits, and M6 is the only horizontal layer over the
macros.

Each bank's chain sum is now a kept wire in ``ere_bank``, so the XOR stays beside its bank.

.. list-table::
   :header-rows: 1

   * - figure
     - chains rebuilt as trees
     - chain sums kept
   * - global route overflow, 25% reserve
     - 42,201
     - 18
   * - global route overflow, committed reserve
     - 0 after 14 passes, 13 min
     - 0 after the first pass, 30 s
   * - wire length at global route
     - 1.78 M um
     - 1.11 M um
   * - setup WNS at global route before repair (ps)
     - -351.4
     - -134.2 (``rst_n`` bound alone, fixed in c84b840)

With a reserve cut to 10% and then 5%, the tree-shaped build did route globally, but its setup repair on
routed parasitics missed by 132.6 ps at 11 endpoints and was stopped.

The clock tree of these runs has about 500 ps of insertion delay: a five-stage trunk reaches the taps at
255 to 316 ps and the leaf trees add the rest. With 5% derates on that latency every port input missed hold
by about 90 ps, and hold repair inserted 11,858 buffers. A shorter trunk is the next change to the tree.
