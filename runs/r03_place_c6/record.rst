r03: placement at 6 lag columns
===============================

Commit 9b17dae, 8 threads, ``make flow-place`` and ``make report-stage``.

.. image:: placed.png

The picture is made by ``scripts/layout_picture.py`` from ``3_place.odb``. Cells are coloured by unit, the grey boxes are the capture macros (E, D) and the banks (B).

.. list-table::
   :header-rows: 1

   * - Figure
     - r02, 6 columns
     - r03
   * - Synthesized cells
     - 65,594
     - 65,990 (6,600 buffers)
   * - Placed standard cells
     - 63,937
     - 63,662, of which 7,941 scan flops
   * - Cell area
     - 9,007 um2
     - 9,032 um2
   * - Utilization
     -
     - 46.4%
   * - Setup at SS
     - -42.1 ps, TNS -358.8 ps
     - +28.7 ps, TNS 0
   * - Hold at FF, before repair
     - -12.2 ps
     - -12.1 ps, TNS -866.5 ps, 384 endpoints
   * - SLVT share
     - 4.4%
     - 5.0%

Worst setup paths are now in the aligner's decision window and the detector's list insert::

   +28.7 ps  u_capture_d0.u_macro -> u_aligner.g_element[62].select_single_q
   +29.6 ps  u_aligner.read_base_q[1] -> u_aligner.g_element[52].select_single_q
   +33.5 ps  u_detector.candidate_magnitude_q[1] -> u_detector.insert_above_q[13]

The floorplan check and both CI checks passed. 16 core chains of 443 flops, one rx chain of 529 and one ring chain of 324 were stitched. ``signoff run --early`` on this database is recorded in the README.

Not run: clock tree, hold repair, routing, IR, and the sign-off checks that need a routed database.
