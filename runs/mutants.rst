Mutants
=======

``signoff run --only mutants`` at 6 lag columns, commit 331e4b1 with the bench of the following commit: 28 of 30 caught over all modules (bar 26) and 17 of 20 in control logic (bar 14). Before the bench's ``allocation`` run and the STATUS and long-frame checks were added, the same draw gave 27 of 30 and 15 of 20.

Caught by the added checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 3
     - ``prp_sequencer.sv``: ``state_q[0]`` stuck at 0 in the settle condition, so STATUS counts W+1 windows
     - ``workload`` and ``allocation``: STATUS bits 16:8 read during detection, allocation and the wait for ``tap_ready``
   * - 96
     - ``prp_allocator.sv``: ``target_set[1]`` inverted in the weakest-group selection
     - ``allocation``: the ``conflicts`` case, with tied and conflicting groups
   * - 104
     - ``prp_allocator.sv``: carry of segment 2 of group 1's margin product stuck
     - ``allocation``: the ``margins`` case, with margin products above 2^30

Survivors
---------

Each survivor below was read against the RTL and the interface specification, and no port-visible behaviour was found that it changes, so no test can catch it. The tool's proof did not finish on this design, so they stand as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 26
     - ``g_alloc_enable_q`` stuck at 1
     - The gate closes only after the allocator is idle. In idle the only flop that moves is a step counter, which is loaded before use. The tap port registers are on the free clock.
   * - 98
     - ``g_accum3_enable_q`` forced open
     - On the extra edges the bank enable and write flops take 0, because every strobe that sets them occurs only while the gate is open. The data registers are reloaded before any write.
   * - 23
     - ``prp_detector.sv``: the list is cleared on ``start`` in any state
     - ``start`` is one pulse a run and arrives only while the detector is idle, because the sequencer waits for the detector to finish.
   * - 97
     - ``prp_ring_node.sv``: the output byte position is not held at 7
     - The output position matters only for a complete seven-byte packet, whose positions never pass 6. Frames of 9 to 31 bytes pass unchanged with the mutant in place (bench run ``registers``).
   * - 111
     - ``prp_accumulator.sv``: ``update_read_q`` dropped from ``accumulator_idle``
     - The sequencer reads ``accumulator_idle`` at least five cycles after the last ``pass_done``, when ``update_read_q`` is always 0.

Not targeted yet: the carries out of segments 0 and 1 of the margin products, which were not drawn. The 22-bit saturation of the lag accumulators cannot be reached from legal input (a pass is at most 786,432 in magnitude), so a mutant there can only be shown equivalent. The unit test of the correlator column drives it with passes longer than 256 words.

Release 1.2
-----------

``signoff run signoff/medora_prp_release.toml --only coverage,mutants,faults`` on release 1.2's patched copy at commit 3a9cdd9 (the RTL and bench are those of every later commit): 28 of 30 caught over all modules and 18 of 22 in control logic, where the tool proved 2 equivalent (95 and 104, in the ring node's request and reply logic). The four survivors are the changes of the table above, under other numbers of this draw: 23 (the detector's list cleared on ``start`` in any state), 26 (``g_alloc_enable_q`` stuck at 1), 98 (the ring node's output position not held at 7, 97 above) and 99 (``g_accum3_enable_q`` forced open through ``accumulate_enable_ahead``, 98 above). They were read again against release 1.2's RTL. The patches change ``medora_prp.sv``, ``prp_allocator.sv``, ``prp_csr.sv`` and ``prp_sequencer.sv``, and not the detector, the ring node or the accumulator; in ``medora_prp.sv`` they add the group clear's wiring and leave the gate enables as they were. In the allocator the group clear is read only in its load state, while the gate is open, so in idle the step counter is still the only flop that moves. Each reason above stands, and they stay survivors.

``signoff run signoff/medora_prp_release.toml --only coverage,mutants,faults,rtl`` at commit 1f851a2, where the result copy in ``prp_csr`` is clocked through g_alloc (its rtl check had no final database yet and its faults check was stopped; faults passed 2 of 2 in a run of its own), gave the same verdicts: 28 of 30 caught over all modules, 18 of 22 in control logic with 2 proved equivalent (95 and 104), and the same four survivors under the same numbers, 26, 99, 23 and 98 (``g_alloc_enable_q`` stuck at 1; ``g_accum3_enable_q`` forced open through ``accumulate_enable_ahead``; the detector's list cleared on ``start`` in any state; the ring node's output position not held at 7). The survivor with g_alloc stuck open was read again, since the copy now sits behind that gate: the copy loads only while ``run_done`` is high, and ``run_done`` is high only in a cycle in which the gate is open anyway, so extra edges through an open gate leave it as it was, and its reason stands.
