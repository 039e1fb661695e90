r00: scan enable held in the flow constraints
=============================================

The first full-size placement at 8 lag columns used the functional constraints as they stand, with ``scan_en`` held at 0 by case analysis. The placed design missed setup by half a period::

   SUMMARY slow max WNS -497.37 TNS -3129.63 violating_endpoints 28
   SUMMARY fast min WNS -12.48 TNS -2178.86 violating_endpoints 573
   Design area 15101 um^2 49% utilization.

Diagnosis
---------

The failing endpoints were the bank write enables. After the scan flop swap, ``scan_en`` drives the SE pin of all 8,267 flops and the bank write gates. With the port held at a constant, the resizer saw no timing on that net and left it unbuffered, and its slew of about 10 ns reached the write enables through the ``scan_en`` gating of the macro writes.

Fix
---

The flow reads its own constraint file (``flow/medora_prp_flow.sdc``), which sources the functional constraints and then leaves ``scan_en`` free with an input delay on ``clk_core`` and no hold check. The resizer then buffers the net like any other, and the shift paths stay timed during repair. Sign-off still holds ``scan_en`` by case analysis in each mode. The next run (r01) met setup.
