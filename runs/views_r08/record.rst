Hand-off views on run r08's database
====================================

``make views`` and the read-back (``make views-readback``) were developed on copies of run r08's final database, SPEF and GDS, at 4 threads. Run r08 is at the previous outline, so the figures here judge the views and their check, not the hand-off. The views of the hand-off come from run r09.

Run r08's own views were written in one session for each corner from the functional constraints without ``set_driving_cell``, with the SPEF at one corner. Their Liberty had no arc on 41 ports (``clk_scan``, ``scan_mode``, ``scan_en`` and the 36 scan data pins, and the two supply pins as signal inputs without arcs).

Causes and fixes
----------------

The timing model leaves the derates out of setup, hold and clock insertion. On ``cap_data[5]`` at SS, the model's setup arc (fall) was 100.88 ps, which is the block's timing with every derate at 1.0. The block's own timing with its 5% derate needs 120.42 ps:

.. code-block:: text

   1204.70 1204.70   clock clk_rx (rise edge)
     ...
      1.06 1350.64 ^ u_capture.write_word[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -17.17 1297.47   library setup time
           249.19   data arrival time (input delay 0)
          1048.28   slack (MET), 36 ps of uncertainty

Over all 2,098 functional setup and hold arcs at SS, the model was 7 to 28 ps short of the block's own timing. Its clock-to-output tables were 12 ps under to 39 ps over at 11.52 fF, and 42 ps under to 41 ps over across the seven loads of a table. The model sets each load after the parasitics are read, and OpenSTA times a load set after read_spef as a lumped load without the port net's wire (``tap_assign[30]`` at 11.52 fF: 467.82 ps lumped, 479.06 ps with the SPEF read again), which is the likely cause. The views script now keeps the model's file, pins and transitions, and replaces every delay and constraint with the block's own timing at the corner, measured with the derates of the mode's constraints, each output load set and the SPEF read again before each measurement.

In OpenSTA an ICG whose test enable is held at 1 passes no rising edge, so a shift-mode model from the shift constraints had arcs on only 4 of the 18 ``scan_in`` pins. The shift model now leaves ``scan_en`` free, which gives every scan pin and ``scan_en`` its arcs against ``clk_scan``. The functional and shift models of a corner are written in two sessions with that corner alone and joined into one Liberty, with the supply pins as ``pg_pin``.

The kit has one set of extraction rules, so each corner's session extracts the same RC, and the three SPEF files differ only in their date line.

The first read-back loaded the abstract and the Liberty view before measuring. The port nets were then timed without their wire, and 55 output arcs read more than 3 ps apart, up to 18.4 ps. The read-back now measures first and loads the views afterwards.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item, SS
     - Run r08's views
     - Views of this flow on r08's database
   * - ports without an arc
     - 41
     - ``scan_mode`` only (static in both modes)
   * - functional setup and hold against the block's own timing
     - 7 to 28 ps short
     - 0.00 ps apart (read-back)
   * - clock-to-output at 11.52 fF
     - -12 to +39 ps apart
     - 0.00 ps apart (read-back)
   * - clk_core insertion, rising edge
     - 263.9 to 364.1 ps (no derate)
     - 250.7 to 382.3 ps
   * - SPEF
     - one file
     - SS, TT and FF

``make views`` took 22 min 38 s at 4 threads with 1.8 GB at most: six timing sessions of about 3.5 min and two constraint sessions. ``make views-readback`` took 12 to 15 min with 1.5 GB at most, and passed:

.. code-block:: text

   views SS func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   views SS shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors
   views TT func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   views TT shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors
   views FF func: 633 ports, 2240 arcs compared, worst difference 0.00 ps, 0 errors
   views FF shift: 633 ports, 2380 arcs compared, worst difference 0.00 ps, 0 errors

``make views-readback-faults`` failed the read-back on each of its damaged views (the project's list of checks seen to fail). The read-back also requires the Liberty to hold every setup, hold and clock-to-output arc that the block's own timing has in the mode, with the mode's port delays and exceptions, and it passed again at SS in both modes after that was added.

Not checked
-----------

- The Liberty holds one clock-to-output table, the latest arrival. The earliest arrival is not in the view (71 ps lower for ``tap_valid`` at SS).
- The read-back compares the views with the block's timing by the same measurement that wrote them. It finds a damaged, stale or mixed-corner view, and a port or arc that is missing, but not a fault of the measurement itself, which was checked by hand against path reports on ``cap_data[5]``, ``tap_ready``, ``tap_valid`` and ``tap_assign[30]``.
- The GDS, netlist and SDC views are copied or written by the tools and are not read back.
