Held routing trials
===================

Purpose: shorten the counter ECO's routing stage, which took 136.6 minutes of the 353 of run "Release 1.2
run" (design review R39). Two levers were tried on 2026-12-27 at the development build (base of release
1.1 already built, patch of run "Counter ECO, development run"): routing the changed nets with every other
wired net held (the sign-off command's notes on closing, section "ECOs"), and a first repair that sees the
patch's wires (design review R38). The held routing was committed at 0247dec, 431cae3, e11c1f3 and a8aa118
and removed again, since it gave no gain; the trials' own scripts were scratch copies of those procedures
run on a checkpoint, outside the repository.

Held routing
------------

Each net that keeps its wires becomes a special net for the routing: its wires copied as special wires
(boxes with truncated ends, vias as vias), its guides put aside and restored after, its wires detached and
attached again, and, after the routing, its wires compared with those it had. The router needed three
workarounds on this version (OpenROAD 26Q2):

- With the held nets' guides left in place it stopped with DRT-0218 (a guide not connected to its pins).
- It destroys every net's wires when it writes its result, special nets' included, so the held wires are
  detached for the routing.
- Its pin access replaces the access points of the cells that it analyses and leaves a special net's pins
  pointing at the old ones, and then stops with a segmentation fault in ``dbITerm::setAccessPoint`` when it
  writes them back. Clearing the held pins' access points avoids that, but then a net that a later pass
  frees has none (DRT-0218 again), so a later pass needs ``pin_access`` first with every net a signal net
  (3 minutes 14 seconds). Routing the passes with ``-no_pin_access`` after one ``pin_access`` instead made
  the first iteration take about 15 minutes at 23 GB and end with 12,660 violations; that attempt was
  stopped.

Trials on the development run's first checkpoint (``eco_2_route_round1_groute.odb``: the first repair
done, 1,517 nets without wires, globally routed), with every other wired net held (66,398 nets, 1,292,537
shapes, none of odd width), 12 threads:

.. code-block:: text

   iteration          0      1      2      3      4
   violations     8,291  2,661  2,138  1,533  1,325
   wall time       4:32   3:58   1:37   3:41   3:05      (pin access 2:12 before)

   unheld, development run (record "Counter ECO, development run") and release run:
   violations    11,267  2,434  1,992    946    473   ... 0 at iteration 14
   wall time      17.2 min first iteration alone; 27:54, 15:42, 2:37, 3:43, 2:53 beside the base's sign-off
                  (pin access 7:35 before)

A trial of the same at 6 threads gave the same counts, and after its four iterations the 1,533 violations (644 shorts, 458 of them on M2; 576 end-of-line keep-outs;
120 metal spacing; 120 end-of-line spacing; 46 cut spacing) named 289 held nets, most of them with wires
over the new cells, which a held net cannot leave. Freeing by geometry before the routing covers them only
in part:

.. code-block:: text

   nets with shapes over a new cell, box grown by    layers          nets freed   of the 289
   0                                                 M1 M2                  869          225
   0                                                 M1 to M3             1,631          259
   0.1 um                                            M1 to M3             2,006          267
   0.3 um                                            M1 to M4             3,137          283

A trial with the 3,633 nets within 0.3 um of a new cell on any layer free (6 threads, beside another)
began 10,641, 2,253 and was stopped.

Development attempts of the whole routing stage with the held routing in passes (the held nets that a
pass's violations name are free in the next, keeping their wires), 12 threads, with the R38 change below:

- Pass 1, three iterations, every wired net held: 8,341, 2,663, 2,164 violations; 541 held nets among
  their nets.
- Pass 2, those nets free with their wires and the nets routed in pass 1 free too: its first iteration
  took about 12 minutes at 23 GB and ended with 2,599 violations, more than pass 1 left. It was stopped: a
  pass whose free nets keep their wires costs what the unheld routing's first iterations cost, and the
  held routing then saves nothing.

So the flow routes unheld, as before. Not tried to the end: a second pass that routes every free net
afresh, its wires removed, which keeps the fast first iteration but may stall again on other held nets
(a trial of it was started beside the routing stage below).

First repair on the patch's wires (R38)
---------------------------------------

The routing stage writes the placement's estimates to SPEF and reads, at each corner, the release's
extraction with the estimate of every net that it lacks added (``eco/merge_spef.py``). On the attempts
above, whose stages up to the routing are the current flow's:

.. code-block:: text

   merge spef: 66383 extracted nets, 1468 nets added from the estimate          (each of 3 corners)
   Found 982 unannotated drivers.
   eco patch    setup WNS  -115.9 ps, TNS   -1102.2 ps,   28 endpoints; hold WNS   -13.3 ps, TNS     -62.1 ps,   12 endpoints; 157 slew, 0 capacitance violations
   eco repair1  setup WNS     4.2 ps, TNS       0.0 ps,    0 endpoints; hold WNS     5.1 ps, TNS       0.0 ps,    0 endpoints; 0 slew, 0 capacitance violations
   eco round1: 1501 nets to route again

against ``eco patch`` setup +7.9 ps, hold -23.0 ps at 57 endpoints and 107 slew violations, and 1,517
nets to route, without it (development run). The 982 unannotated drivers are nets that the estimate has
no wires for either.

Whether the first round's extraction then needs no second round is open. The routing stage of the current
flow (unheld, with the estimates) started at 13:38 UTC and gave the lines above; in its first detailed
routing iteration the kernel's out-of-memory killer ended it (``Out of memory: Killed process ...
(openroad.bin)``, 16 GB resident), when a ``make -n signoff`` meant to print the sign-off target's
commands ran its recipe instead (a recipe that calls ``$(MAKE)`` runs under ``-n``) and started both
sign-off configurations beside it. Those runs were stopped; their folders are outputs only.

Held pass with free nets routed afresh
--------------------------------------

Started beside the routing stage above, at 4 threads, on the first checkpoint of the attempts above (with
the estimates, 1,501 nets to route): the 860 nets with M1 or M2 shapes over a new cell are free before
the first pass, and every free net's wires are removed before each pass, so that no free net carries
routing into it. 65,546 nets held with 1,257,664 shapes. Pass 1, five iterations, at 4 threads, beside
the sign-off runs above and then a CI run:

.. code-block:: text

   iteration          0      1      2      3      4
   violations     9,969  2,712  2,244  1,167    786
   wall time      23:04  15:07   5:09   6:50   3:55      (pin access 7:17 before)

85 held nets were among the 786 violations' nets, against 289 after four iterations with no net free
beforehand, and the count fell about as the unheld routing's did (946 and 473 at iterations 3 and 4). Its
second pass, which routes the free nets afresh again with those 85 free, repeats the first pass's work;
it was stopped at landing without a result. A pass that keeps the last pass's routes while freeing only
the named nets would carry routing into the pass, which made the earlier second pass slow. Not measured
at 12 threads alone.
