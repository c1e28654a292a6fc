R41 Routed repair with the buffers' reach guarded, on copies of R39's and R37's routed databases
==============================================================================================

R39's routed repair estimated -0.208 ns and then read -1.910 ns on its own routes, because legalization had moved its new buffers out of the full channel between the survivor banks, up to 335 um from where the repair put them (record R39).
The routed repair now records where it puts each new setup buffer (``route_stage_buffer``, ``route_round``, ``rebuffer`` and ``split`` cells) and, after legalization, takes out by joining nets every one that moved more than ``SALOUM_ROUTE_BUFFER_REACH`` (50 um) before it routes (commit 6bd1e58).
Buffers at drivers over slew or load are not touched.

This run is the fill stage alone (``make do-5_3_fillcell`` at four threads, ``SALOUM_ROUTE_TIMING_ROUNDS=1``) with the script of commit 6bd1e58, on copies of two routed databases, side by side: E on R39's and F on R37's.
Both were stopped before the stage finished, so neither has a GDS or a sign-off; the figures are the flow's own, on the extraction scaled to the slow corner as the sign-off scales it.

.. code-block:: text

   step                                      E (R39's route)          F (R37's route)          R39 without the guard
   detailed route, extracted                 -1.218 ns                -0.595 ns                -1.218 ns
   first repair (estimate)                   -0.208 ns, TNS -7.6      -0.040 ns, TNS -0.3      -0.208 ns, TNS -9.1
   buffers taken out after legalization      9 of 66                  10 of 86                 none
   first repair routed, extracted            -0.304 ns, TNS -32.2     -0.411 ns, TNS -45.0     -1.910 ns, TNS -43.9
   round 1 (estimate)                        -0.239 ns                -0.169 ns, TNS -3.3      -0.192 ns
   buffers taken out after legalization      0 of 8                   5 of 29                  none
   round 1 routed, extracted                 -0.341 ns, TNS -28.8     not reached              -2.409 ns

The guard removes the divergence: on R39's route the first repair's extraction read -0.304 ns against -1.910 ns, better than R33's -0.465 ns at the same step.
The gap between the repair's estimate and its extraction remains: 0.10 ns in E and 0.37 ns in F after the first repair, and E's round 1 read 0.10 ns worse than its estimate and 0.04 ns worse than the round before it.
F's R37 route, with the rebuffer runs now removed by joining nets, passed the step where R37 had stopped with GRT-0703.

Not run: the stage's end, the final report, the GDS, the sign-off and the respin on either database; a one-piece build with the guard.

E's last routed database, after its round and a buffer round, was read later with ``scripts/loop_path.tcl`` (commit 1e796e0) and its own extraction:

.. code-block:: text

   loop_path: startpoint u_acs.g_state[1].g_candidate[1].metric_operand[2]$_DFF_P_, endpoint u_acs.metric_copy[130]$_DFF_P_, slack -0.341 ns
   loop_path: launch clock at the register 2.024 ns (26 pins), capture clock 1.830 ns after its edge (26 pins)
   loop_path: common point clkbuf_2_2_0_clk_core_loop/X at 1.415 ns, reconvergence credit 0.149 ns, setup time 0.346 ns
   loop_path: data: 58 pins, cell delay 6.809 ns, net delay 0.074 ns, wire 1346 um from pin to pin (Manhattan)

The path leaves its path-metric register through a ``buf_8`` and 445 um of wire to the candidate's first ``xnor2_1``, then spends its time in cells of drive 1 and 2 (``xnor2_1`` at 0.27 to 0.44 ns, ``o21ai_1`` at 0.54 ns into 173 um, ``nand3_1`` at 0.42 ns into 101 um) through the candidate adder, the comparison, the final and the select.
The clock's share, launch less capture less the credit, is about 0.05 ns.
