R48 The survivor banks at the south-west corner, base only, judged through the sign-off
======================================================================================

R47 found the compare-select loop spread round the east end of the survivor banks, which ``flow/macro_place.tcl`` places in two rows of three at the middle height of the body (x = 10 to 760 um, y = 362 to 663 um).
This run placed the same two rows at the block's south-west corner instead, with the lower row a halo above the core's edge: one line of ``flow/macro_place.tcl``, not committed.
Everything else is commit d6a64ec.
It started from R46's synthesis, in a checkout of its own, and ran the floorplan, placement, tree and global-route stages at four threads (``do-2_1_floorplan`` to ``do-5_1_grt``, 04:37 to 05:45), then detailed routing, the fill stage and the final stages at seven threads beside R46's respin, then the base's sign-off.
The respin was not built.

Floorplan
---------

.. code-block:: text

   u_surv.g_bank[3] to [5]   (10.08, 18.90), (266.88, 18.90), (523.68, 18.90)     MX
   u_surv.g_bank[0] to [2]   (10.08, 200.34), (266.88, 200.34), (523.68, 200.34)  R0

The banks still form two rows of three whose pins face a shared channel of 60 um, west of the east arm; the alignment pairs did not move.

Placement
---------

Measured as in R47, on the global placement before the flow's clean-up:

.. code-block:: text

   state   R46 (banks at mid height)             R48 (banks at the south-west corner)
   0       x 404 to  867, y 697 to 876, 0.083    x 320 to  698, y 603 to 806, 0.076 mm2
   1       x 782 to 1072, y 368 to 745, 0.109    x 462 to 1146, y 399 to 717, 0.217 mm2
   2       x 543 to 1037, y 218 to 720, 0.248    x 290 to  925, y 415 to 643, 0.145 mm2
   3       x 648 to 1121, y  72 to 282, 0.099    x 677 to 1140, y 320 to 450, 0.060 mm2
   4       x 842 to 1120, y 266 to 674, 0.113    x 632 to 1195, y 348 to 662, 0.177 mm2
   5       x 842 to 1155, y  53 to 336, 0.089    x 942 to 1223, y 152 to 393, 0.068 mm2
   6       x 538 to  886, y 672 to 932, 0.091    x 463 to  759, y 489 to 690, 0.059 mm2
   7       x 704 to 1117, y 220 to 735, 0.213    x 637 to 1157, y 165 to 599, 0.226 mm2
   all     x 491 to 1105, y  88 to 886, 0.490    x 341 to 1169, y 187 to 756, 0.471 mm2

The loop moved into the space that the banks left, and five of its eight states came out more compact.

Timing up to global route
-------------------------

.. code-block:: text

                                                  R46                       R48
   loop path at detailed placement (estimate)     -1.482 ns                 -1.087 ns
     cells, wire                                  7.943 ns, 1,522 um        7.579 ns, 1,506 um
     bm_unit into the loop                        -1.010 ns                 -0.568 ns
   tree, its three repairs                        -0.117 / -0.058 / -0.102  -0.046 / +0.050 / -0.015 ns
   global route, before and after its repair      -1.051 / -0.613 ns        -1.342 / -0.494 ns
     TNS after the repair                         -429.9 ns                 -377.8 ns
     hold                                         -0.305 ns                 -0.069 ns
   make loop-path on 5_1_grt.odb (estimate)       -0.705 ns, metric_operand   -0.720 ns, metric_copy[106]
                                                  to metric_copy[44]          to mark_state[0]
     bm_unit into the loop                        -0.721 ns                 -0.542 ns
     the loop into surv_mem, hold at fast         -0.148 ns                 +0.052 ns

At global route the worst path of the loop's registers in R48 is no longer the recurrence but a copy register's path through the best-state search to ``mark_state`` (cells 7.127 ns, 1,471 um of wire), whose launch clock at 2.406 ns comes 0.25 ns after its capture clock at 2.157 ns.

Routed repair and sign-off
--------------------------

The fill stage's routed repair (extraction scaled to the slow corner): -0.801 ns before it (R46 -1.218 ns), -0.076 ns on estimates after ``repair_timing``, and -0.165 ns routed and extracted (R46 -0.304 ns), hold +0.054 ns.

``signoff run signoff/saloum_det.toml -D variant=base -j 7`` (from 07:59, without ``--record``): SIGNOFF FAIL.

.. code-block:: text

   setup, func, slow       -0.16547 ns, 78 of 10027 endpoints, TNS -3.645 ns (R46 -0.304 ns, 262, -32.2 ns)
                           u_acs.g_state[1].g_candidate[0].metric_operand[3] to u_acs.metric_copy[35]
   setup, typical          +1.585 ns
   hold, worst             +0.054 ns
   parasitics              fail: the spare group's tie net spare_g431_low_0 has no or partial parasitics
                           at every corner (unrouted or open)
   record                  fail: run without --record, so the figures differ from runs/signoff.csv
   electrical              pass
   cell area, wire         985,914 um2, 2,608,343 um
   power, IR drop          142.6 mW, 0.366%
   router violations       0

So the banks at the corner gain 0.14 ns of setup at sign-off and cut the failing endpoints from 262 to 78, but do not close the loop, and the changed floorplan leaves one spare tie net without parasitics, which was not traced.
The own checks and the respin were not run before the session's runs ended; the floorplan, scan and spare checks were not run on this placement.

