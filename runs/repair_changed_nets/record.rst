Routed-database repair on the changed nets only
================================================

The ``route-repair`` stage of run r08 repaired slew, setup and hold on the extracted routed database, and then took the wires off every signal net and routed all 74,535 of them again. That re-route took 30 minutes of the stage's 34, peaked at 29.0 GB on 8 threads, and gave back most of the setup margin that the repair had just built (+40.9 ps with the changed nets estimated, +3.7 ps extracted). Because the last slew repair ran before it, 19 data pins at SS ended over the 320 ps limit. Routing around the kept wires instead, as the flow's own incremental detailed route does, was stopped at 30 GB in its first iteration.

The router's first iteration holds the state of every 4 um tile of a checkerboard batch that a net to route crosses, about 25 MB a tile, whatever the number of nets. A route of 100 nets in a 20 um square took 3 GB, and the same 100 nets spread over the die would take the memory of the whole die. So the stage now routes only the nets that the repair changed, and splits them by the centre of their guides into four vertical strips of the die, routed one session each:

- nets on every new, resized, moved or reconnected cell, and nets whose M1 or M2 wire crosses such a cell, lose their wires (888 nets on r08);
- every other signal net is made special for the route, with its wire detached and its guides set aside, and where it comes within 5 um of a guide of a net being routed its wire is copied as special wires, which the router keeps as fixed shapes of their own net;
- after the route the special wires are removed, the wires attached again and the guides restored, and each new wire is checked to lie inside the 5 um window in which the router saw the fixed shapes;
- a violation that the router cannot clear against a fixed wire leaves its nets to a last session, which routes them with none of them fixed and stops on any violation left.

Two traps of the router shaped this. Its write-back of access points crashes on the pins of special nets that still hold access points from the first route, so every pin's access points are cleared before each route (the router computes them again). A second route in the same session stopped with DRT-0218 ("Guide is not connected to design") on the nets that the first route had seen as special, so each strip runs in a session of its own.

Run
---

Run r08's flow folder (commit fe4421c, old outline) was copied, and the trial stage scripts were run on it with 4 threads, so that the route stage and everything before it were r08's.

.. code-block:: text

   before repair, slow: setup 17.9 ps, hold 17.5 ps
   after repair, changed nets estimated, slow: setup 40.9 ps, hold 22.0 ps
   Instances added: 102, changed or moved: 157, removed: 0
   Nets to route: 888, 312 of them over changed cells
   Routing 1: 63 nets, 74787 nets set aside, 15564 of them copied as fixed shapes, 267 bins of 5 um
   Route strip 1: 252 s, peak memory 6.8 GB
   Route strip 2: 488 s, peak memory 12.3 GB
   Route strip 3: 514 s, peak memory 12.8 GB
   Routing 4: 964 s, 5 violations
   violation type: Short
           srcs: net:_043338_ net:net19363
           bbox = (194.6070, 44.3160) - (194.6750, 44.3340) on Layer M2

Strips 1 to 3 routed clean and passed the window check. Strip 4 kept a short and an end-of-line spacing fault on M2 against fixed wires through all 64 iterations, and the session stopped, because the violation report names its nets as ``net:NAME`` and the first reading of it found none. Strip 4 was then run again with that fix and with its route stopped after 20 iterations, from the database that strips 1 to 3 had written:

.. code-block:: text

   Routing 4: 491 s, 5 violations
   Routing 4: 4 nets named by violations are left to the last session
   Route strip 4: 502 s, peak memory 10.4 GB
   Routing retry: 4 nets, 74846 nets set aside, 6229 of them copied as fixed shapes, 75 bins of 5 um
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 27th stubborn tiles iteration.

The last session brought the 5 violations down to 1 and stopped after 541 s on it, a short on M2 at (187.56, 88.13) between ``_036214_`` and the fixed wire of ``_062206_``. The last session frees only the nets that a violation names, and the one left is against a fixed wire of a net that it does not name. So the stage has not yet given a clean database on r08, and the extracted figures after the re-route, the final stage and sign-off's slack, electrical and routing checks on it are not measured here.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, every signal net routed again (8 threads)
     - Changed nets in strips (4 threads)
   * - nets routed
     - 74,535
     - 888
   * - stage time
     - 34 min 11 s
     - repair 2 min 6 s, strips 1 to 4 in 4 min 15 s, 8 min 10 s, 8 min 36 s and 8 min 22 s, last session not finished
   * - peak memory
     - 29.0 GB
     - 12.8 GB (strip 3)
   * - setup at SS, changed nets estimated
     - +40.9 ps
     - +40.9 ps
   * - setup at SS after the re-route, extracted
     - +3.7 ps
     - not measured
   * - hold at FF after the re-route, extracted
     - +6.4 ps
     - not measured
   * - data pins over the slew limit at SS, extracted
     - 19
     - not measured

What the last step can lose
---------------------------

The repair leaves setup at +40.9 ps and two pins over the slew limit with the changed nets estimated from placement. In r08 the re-route of every net took 37 ps of setup, because every path's wires were routed afresh at the detailed router's congestion. Here the unchanged nets keep their wires and their extracted parasitics, so only paths through the 888 routed nets can move, and only by the difference between their placement estimate and their routed wire. The 40 ps margin is kept until the extracted figure is measured on this database, and the slew of the routed nets is judged by the extraction at both corners in ``route_check.tcl`` and by sign-off at SS, TT and FF.

Outcome
-------

The trial did not give a clean database, so its scripts were not taken into the flow. Run r09 keeps the re-route of every signal net, with a setup margin of 50 ps before it, slew and capacitance repaired last with 20% to spare, and the drivers of nets within 15% of the slew limit on their extracted parasitics sized up (``flow/scripts/route_repair.tcl``). On r08's final database that sizing found a stronger cell for each of the 102 drivers it named, the two above among them (``OA211x2`` in SLVT for the driver of ``_119808_/A1``).

Open
----

- A clean last session. It should also free the kept nets whose wires lie within a violation's box, not only the nets that the violation names.
- The end-to-end figures above: setup, hold and slew extracted after the re-route, and sign-off's slack, electrical and routing checks after the final stage.
- Two pins stay over the slew limit after the repair (``_119808_/A1`` at 342.7 ps and ``_119790_/A`` at 322.4 ps at SS, unchanged nets with extracted parasitics). repair_design left them, and the sizing loop found no stronger cell for their drivers, as on r08. They need a buffer placed on the routed net.
