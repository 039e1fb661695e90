Run r18: release 1.2 laid out from rtl/, not signed off
=======================================================

Run r18 laid out release 1.2's RTL (release 1.0 with the lane group clear and the two RTL mends of release 1.2) from a clean clone of a519e25 with an empty build folder: ``make signoff NUM_CORES=8``. At that commit the changes stood in ``rtl/`` and ``tb/`` themselves. Sign-off's lock check fails on that tree (9 of the 32 locked files changed, found by ``make bench`` beside this run), so the changes moved into ``release/patches`` (commit 0d84b6e), and release 1.2 is now built from a patched copy in a work area of its own. The copy's RTL equals r18's file for file, but r18's stage keys name ``rtl/`` and its work area, so ``make release-views`` builds release 1.2 again and does not take r18's database. r18 is a measurement of the same RTL and flow, and no sign-off has run on its database.

What ran
--------

1. ``make signoff NUM_CORES=8`` in a clean clone of a519e25, from 13:49. Synthesis to detailed routing ended at 16:35. The machine is about three times slower than r11's: the tree stage took 17 min (4 min on r11) and detailed routing 1 h 43 min (29 min on r11).
2. The routed-database repair ran from 16:35 with hold repaired before the slew repair, and was stopped at 16:48, before its re-route, on the figures below.
3. The repair was started again from the routed database at 17:40, on commit 98093ea, which repairs hold last. An accidental ``make -n signoff`` in the clone from 17:09 to 17:40 ran the sign-off recipe (make runs the lines that call ``$(MAKE)`` even under ``-n``), and was stopped; it wrote nothing that the run reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 13:55 (5 min)
     - 69,205 cells (release 1.0 on r11: 65,667)
   * - floorplan and placement
     - 14:14
     - 46% utilization in the floorplan report
   * - clock tree
     - 14:31 (17 min)
     - setup +30.4 ps at SS, hold +10.0 ps; 6,155 hold buffers in the shift-mode repair (5,582 on r11), 9 in the functional repair. Chains: 16 core chains of 489 or 490 flops, rx 530, ring 324 (8,686 flops; 7,942 on r11)
   * - global route
     - 14:52 (21 min)
     - overflow 0; setup +30.0 ps, hold +10.1 ps after its repair
   * - detailed route
     - 16:35 (1 h 43 min, 28.7 GB)
     - 21,185 violations after the first pass, 2,484, 1,432, 16, then 0; on extracted parasitics setup +5.2 ps at SS, hold +1.9 ps at FF before repair (r11: -1.2 and +1.9 ps)
   * - route repair, first try
     - stopped at 16:48
     - see below
   * - route repair, hold last
     - 19:26 (re-route 1 h 36 min, 0 violations)
     - see below

The route repair
----------------

On its first try, with hold repaired before the slew repair:

.. code-block:: text

   before repair, slow: setup 5.2 ps, hold 31.3 ps
   before repair, fast: setup 323.9 ps, hold 1.9 ps
   Inserted 193 hold buffers.
   Shift mode mean early arrival 195.3 ps
   worst slack min -29.1
   Inserted 15 hold buffers.
   worst slack min 13.0
   after hold repair in both modes, changed nets estimated, fast: setup 324.5 ps, hold 13.0 ps
   Inserted 62 buffers in 72 nets.
   after repair, changed nets estimated, fast: setup 324.5 ps, hold 5.7 ps

The shift-mode repair under the probe clock found -29.1 ps, which the routed-database repair of releases 1.0 and 1.1 never looked at, and mended it with 15 buffers. The slew repair that followed (62 buffers, then driver sizing on extracted parasitics) took fast-corner hold from 13.0 to 5.7 ps, so the hold repair was moved after it, with a last design repair for any pin that a hold buffer loads. With that order:

.. code-block:: text

   after setup and slew repair, changed nets estimated, slow: setup 50.4 ps, hold 31.3 ps
   after setup and slew repair, changed nets estimated, fast: setup 324.5 ps, hold 1.9 ps
   Inserted 194 hold buffers.
   Shift mode mean early arrival 195.3 ps
   worst slack min -30.1
   Inserted 18 hold buffers.
   worst slack min 13.0
   after repair, changed nets estimated, slow: setup 50.7 ps, hold 35.4 ps
   after repair, changed nets estimated, fast: setup 324.5 ps, hold 13.0 ps
   Pins over the slew limit 0, over the capacitance limit 0
   Instances added: 310, changed or moved: 890, removed: 0

The re-route of every signal net ran from about 17:50 to 19:26 and left 0 violations. On fresh parasitics (the repair's own timing, not sign-off's):

.. code-block:: text

   after repair and routing, slow: setup 2.5 ps, hold 35.3 ps
   after repair and routing, fast: setup 323.4 ps, hold 4.6 ps
   shift mode probe, slow: hold 8.1 ps
   shift mode probe, fast: hold 4.6 ps

The re-route took 48 ps of setup (50.7 to 2.5 ps) and 8.4 ps of fast-corner hold (13.0 to 4.6 ps). On r11 it took 34 ps and 0.5 ps. So the 13 ps hold margin does not leave 10 ps after routing on this database, and neither does the 50 ps setup margin leave r11's 16 ps. Both misses come from the re-route of every signal net, not from the repair. Routing only the changed nets (``runs/repair_changed_nets/record.rst``) or a hold repair after the re-route is the next step, and it was not tried.

What was not run
----------------

- No sign-off and no own check ran on any r18 database, and r18 wrote no views.
- The hold margin after the re-route is known only from the repair's own timing (above), not from sign-off.
