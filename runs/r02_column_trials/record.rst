r02: lag column trials at 6 and 7
=================================

The RTL of 616a81e was copied with ``LAG_COLUMNS`` set to 6 and to 7, and each copy ran through detailed placement in its own work area at 4 threads. Together with r01 this gives the sizing table.

.. list-table::
   :header-rows: 1

   * - Columns
     - Synthesized cells
     - Placed cells
     - Flops
     - Setup WNS at SS
     - Window cycles (bench)
   * - 6
     - 65,594
     - 63,937
     - 7,765
     - -42.1 ps (20 endpoints)
     - 45,164
   * - 7
     - 70,078
     - 68,089
     - 8,045
     - -38.0 ps
     - 38,696
   * - 8
     - 69,909
     - 67,595
     - 8,267
     - +18.7 ps
     - 33,811

Seven columns is no smaller than eight, because its aligner needs the full 64-position shift and its banks a column select. Six columns comes nearest the planned 50,000 placed cells, and its window of 45,164 cycles keeps the throughput goal (45,164 x 6 = 270,984 against 272,000). We chose 6.

The 6-column run missed setup on 20 endpoints, all bank write data::

   Startpoint: u_accumulator.g_bank[1].g_total_select.column_q[0]
   Endpoint: u_accumulator.g_bank[5].write_data_q[30]
     27   49.0  120.5 v place10966/Y (BUFx10_ASAP7_75t_L)
     34   50.2  170.7 v place10964/Y (BUFx10_ASAP7_75t_L)
   ...
                -42.1   slack (VIOLATED)

Synthesis merged the column select flops of banks that share a column bit, so one flop drove the select of banks 80 um apart, followed by the 32-bit add in the same cycle. The fix registers the selected total per bank while the bank word is captured (r03).
