Timing ECO on the routed database
=================================

The first full pass met setup and hold at global route on estimated wires and missed both on extracted
ones (-63.5 ps setup, -22.0 ps hold). The ECO stage (``flow/scripts/eco.tcl``, between detailed route and
fill) extracts the routed wires in a session of its own, makes the clock changes of
``flow/scripts/eco_clock.tcl`` on them, repairs setup and hold at SS, TT and FF, places only the new and
resized cells with every other cell locked, removes the wires of the nets whose pins changed or moved, and
routes those again incrementally.

Trial on the first pass
-----------------------

Run: ``flow/scripts/eco.tcl`` of commit d3fddc6 (without the clock changes) at 4 threads on the routed
database of run "First full pass", then ``flow/scripts/final.tcl`` on its output, in ``build/lead`` of the
working checkout (not a make target).

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS, extracted, SS (ps)
     - -63.5
     - -26.5
   * - setup TNS (ps), failing endpoints
     - -1,317.2, 73
     - -80.2, 8
   * - hold WNS, extracted (ps)
     - -22.0
     - -10.0
   * - hold failing endpoints
     - 854
     - 2
   * - cells added, resized
     -
     - 505 (500 hold buffers), 105
   * - nets routed again
     -
     - 4,201
   * - detailed route violations after the ECO
     -
     - 0
   * - standard-cell area (um2)
     - 8,980.4
     - 9,122.0

The repair saw +5.6 ps setup and +5.0 ps hold. What is left after the ECO's own route is the difference
between the placement estimate, which times the nets that the repair changed, and their routed wires.

The eight setup misses left all start at ``gen_bank[0].u_bank.route1_capture_q``, the route-select register
of port 1 in bank 0, at the west end of the strip. It drives the select of all 256 bits of the bank's read
chain stage through a buffer tree, and its paths to ``u_align1.cell_data`` cross half the strip. A copy of
the register for each group of chain bits would cut that fanout in the RTL; the RTL is frozen, so this is
recorded as the reason for such a change and not made here.

Three things went wrong on the way, each fixed before the trial above:

* ``repair_timing`` on a routed design takes the estimates for changed nets from global routing, and stopped
  on an untouched 72-pin net (RSZ-0074). The stage answers the routed-design test with no, so changed nets
  are estimated from placement.
* ``extract_parasitics`` in the ECO's own session dropped the router's patches from the wires, and the
  ECO's detailed route then found broken nets throughout (``checkConnectivity``). Extraction now runs in a
  session of its own.
* A cell swap made with the placement estimate and incremental global route running stopped the timer
  (EST-0104). The clock changes now come first, on the extracted wires alone.
