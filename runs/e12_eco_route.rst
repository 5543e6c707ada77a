ECO routing with guides (E12)
=============================

Run E12 repeats the ECO of R12 on R12's routed database (synthesis of commit
da9c072), with the repair script changed as the R12 record proposed, and with
the repair and routing sessions run by hand on 6 and 8 threads.

Cause of the failed ECO routing
-------------------------------

In R12 the repair session ended with global_route -end_incremental, but no
global route had been run in that session, and the detailed router deletes
the guides once it has routed. The incremental global route printed nothing,
and the routing session found no guide on any layer::

   [INFO DRT-0036] M1 guide region query size = 0.

The repair session now runs a plain global_route after the wires of the
changed nets are removed. The global router passes over nets that have
wires, so it routed exactly the changed nets, and every one of them got
guides::

   [INFO GRT-0014] Routed nets: 867
   eco: 867 of 867 changed nets have guides

The routing session then read guides for the whole block (M1 guide region
query size 260,619, against 260,085 in R12's detailed route) and started
without violations.

A new session routes everything
-------------------------------

The routing session ran its first iteration over the whole block, not over
the changed nets, and more slowly than the full detailed route:

.. list-table::
   :header-rows: 1

   * - point of the first iteration
     - R12 detailed route, 10 threads
     - E12 ECO routing, 8 threads
   * - 10%
     - 1 min 39 s, 11.7 GB
     - 3 min 0 s, 17.5 GB
   * - 20%
     - 3 min 47 s, 23.3 GB
     - not reached after 6 min, 35.6 GB

It was stopped after 18 minutes. The detailed router keeps its own copy of
the design between calls, and its incremental mode routes only what changed
since its last call in the same session. A session that starts from a saved
database rips up and routes every net again, so an ECO routed this way costs
a full detailed route (about 2 hours and 42 GB). The repair cannot share the
routing session either, because the router's copy alone holds most of the
machine's 47 GB.

Consequence
-----------

The final stage stays on the detailed route. The ECO's repair sequence, which
won 70 ps on R12's routed layout mostly by resizing around hold cells, moves
to the global route stage, ahead of detailed routing. make eco and make
eco-route stay as stages outside the chain, with the guide fix above. The
ECO's routing session was not run to the end, so its violations and its
handling of DRT-1231 are still untested.
