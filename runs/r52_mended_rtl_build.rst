R52 The mended RTL in one piece: the base read OPEN, the rounding cluster scattered and the respin stopped
===========================================================================================================

R52 is the first build of the RTL of commit 22801f5, which holds 16 step events in ``surv_mem`` and serves no register request twice across a core reset.
It ran ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 9488d33 with an empty build folder, from 06:53.
While the flow ran, the clone was moved on to commit fada3d4, which changes the bench, the cases, the model and the documents but no file of the flow; the base's sign-off, from 08:06, ran with that bench.
The flow runs at twelve threads here, so its figures repeat only at twelve.

Stages of the base
------------------

.. code-block:: text

   stage                                          setup (ns, slow)           ends
   synthesis, floorplan, I/O placement                                       06:55
   global placement, resizing, detailed placement   -0.498 -> -0.033         07:01
   tree and its repairs                             -0.126                   07:11
   global route and its repair                      -1.545 -> -0.656         07:21
   detailed route (0 violations, 2,640,590 um)                               07:37
   routed repair: first repair, extracted           -0.854 -> -0.130         07:46
   useful skew (46 clock pins, 6 cells resized)     +0.001 estimated         07:53
   the same, routed and extracted                   -0.088                   08:01
   fill, final report, GDS, base-layer fill                                  08:06

Synthesis gave 103,030 cells (52,936 logic cells without buffers and ties, against R49's 52,470 before the mend).

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 12 --record`` (about 8 minutes): SIGNOFF OPEN, every check passing but ``slack``, which fails on one item: setup in ``func`` at the slow corner, -0.088085 ns from ``u_acs.metric_copy[92]$_DFF_P_/Q`` to ``u_acs.mark_state[0]$_DFFE_PP_/D``, 16 of 10,259 endpoints, 0.5203 ns in all.
``lock`` read N/A, since no lock lay beside the clone.
Setup at typical and fast +1.767 and +2.470 ns; hold +0.083, +0.134 and +0.049 ns at slow, typical and fast; shift setup +1.086 ns; electrical 0 pins over (worst slew 0.573 against 0.595 ns at survivor bank 3's ``A_ADDR[5]``, worst load 299.8 against 300 fF at ``u_align_b.capture_c0_q[25]``); clock slew 85.9 ps; port skew 0.166 ns on ``clk_core``; IR drop 0.256%; power 142.7 mW; cell area 999,890 um2; wire 2,636,942 um; bench 16 of 16, gate-level 24 of 24, mutants 90% and 100%, coverage 99.44% of lines and 98.25% of branches.

Own checks: the feed points, every chain's shift, the four-state reset simulation, the clock tree and the layer density passed; the spare check failed:

.. code-block:: text

   rounding cluster: 12 xor2 and 7 and2 within 20 um of 13 truncation flops, farthest 38.2 um
   FAIL rounding cluster needs 12 xor2 and 11 and2 within 20 um of u_coef.trunc_value_q

The same check on each stage's database: on ``3_place.odb`` it passed (12 XOR2 and 11 AND2 within 20 um, farthest 17.7 um); on ``4_cts.odb`` it failed as on the final one, because the legalizations of the tree stage had moved all eleven AND2s by 15 to 27 um (``spare_round1_and2_7`` from 1,120.8 to 1,146.7 um in x) and one XOR2 by 18 um; no later stage moved them.
The cells were PLACED, so every legalization could move them.

Respin
------

``make respin`` stopped in ``flow/respin.tcl``.
The netlist changes were as planned (23 rounding spares, 16 for the sticky bit and write data bit 0; the read enable of read data bit 0 found with the core reset in its support, ``net22375``), and the detailed route left 0 violations.
The first antenna check found four truncation nets (``trunc_value_q[1]`` 2.06, ``[9]`` 2.03, ``[12]`` 1.88 and ``[10]`` 1.11 times the limit, each at a pin that the scattered cluster's wires reach); the repair put two NAND2s on ``[12]``, and the second check still found ``[12]`` violating with eight loads on it, so the script stopped: ``antenna net u_coef.trunc_value_q[12] has no room for another load``.
No respin sign-off or check ran.

What followed
-------------

Commit 75069d2 locked the cluster and the truncation flops (FIRM) before the tree; a detailed placement of R52's placed database after the lock moved none of them, but the build of that commit (R53) parted from R52 at the tree and read -0.485 ns at its routed repair, and commit 90ef761 takes the lock out again and brings the cluster back as the routed repair's last step instead (R54, on these results).
Commit acc2ddf takes spare XOR2s as antenna gate area; ``make respin THREADS=3`` with it on R52's base found the same four nets, put one XOR2 on each, and the second check found none (27 rounding and 16 sticky spares). That respin was stopped in its final report, since R53 replaces this base.
