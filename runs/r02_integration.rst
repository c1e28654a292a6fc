R02 Scan, spares and the loop inputs
====================================

Flow variant ``int1`` ran the RTL as it stood before commit 3a0156a through detailed placement, with scan replacement, chain stitching and spare groups wired into the flow for the first time.
Synthesis still used Yosys's own ABC pass.

Three faults of the flow showed up and were fixed before the next run.

- The registers that the second stepping rewires were given ``dont_touch`` so that dead-logic removal keeps them, and scan replacement then stopped: ``[ERROR ODB-0362] Attempt to destroy dont_touch instance u_align_ctrl.overrun_event_q$_SDFF_PN0_``, and after a first fix ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch instance``. Dead logic is removed only in the floorplan step, so scan replacement now releases the attribute.
- The spare script measured reach from cells that global placement had left over a macro: ``[ERROR FLW-0938] spares: the logic cell at (852.4, 1459.1) lies 107.8 um from the nearest free group point``, inside ``u_align_a.u_ram_c0.u_macro``. Such cells are now left to legalization, and the check after detailed placement measures the legal positions.
- The scan-out gates were added after the last supply connection: ``FAIL every supply pin is on a net scan_out_gate_0/VDD``. The supply connection now follows the stitching.

With those fixes the chains and spares met their targets on this run.
A fourth fault went unseen until the database of record R04 was read again: ``global_connect`` skips ``dont_touch`` instances (``[WARNING ODB-0383] spare_g79_xor2_0 is marked do not touch and will be skipped in global connections``), so 10,970 supply pins of the spare gates and ties were on no net.
The spare script now connects each spare's supplies before it sets ``dont_touch``, and the spare check fails on any spare supply pin on no net; it failed on R04's database and passed after detailed placement was run again with the fix.

.. code-block:: text

   chain 0 on clk_core, 679 flops ... chain 6 on clk_core, 680 flops; chain 7 on clk_csr, 42 flops
   spare gates and flops 33296 um2 of 886884 um2 standard-cell area, 3.75%
   62889 logic cells, farthest 46.0 um from a group (input6223)
   rounding cluster: 12 xor2 and 11 and2 within 20 um of 13 truncation flops, farthest 12.6 um
   scan and spare check: passed

Timing after detailed placement (``scripts/placed_timing.tcl``, func, slow corner, placement parasitics, no setup repair):

.. code-block:: text

   worst setup slack -3.322 ns, total negative slack -1790.6 ns
   -3.322   u_bm             u_acs            u_acs.g_state[1].g_candidate[0].metric_operand[15]$_DFF_P_/D

Every one of the ten worst endpoints was in ``acs_array``, fed from ``bm_unit``.
Timing the array alone showed Yosys's ABC pass mapping the path-metric adders as ripple chains: the loop arrived at 5.69 ns with it and at 4.87 ns without it (``SYNTH_ARGS = -noabc``), for 20% more cells in the array.
The next run synthesizes without that pass.
