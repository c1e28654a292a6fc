R34 Compare-select loop: placement, decision fanout and clock, judged at the tree and global route
=================================================================================================

R33 left setup at the slow corner open by 0.456 ns, every failing endpoint in the compare-select loop.
Its worst path spends 0.37 ns in clock skew, 0.68 ns carrying a candidate bit to its comparators, 0.65 ns in the buffer tree after the decision, and about 4.3 ns in the two carry chains.
This run took each of the three causes outside the carry chains in turn.
Every variant started from R33's synthesis and floorplan (commit 9ea747e) and ran the flow's placement, tree and global-route stages at four threads, several side by side.
The figures are the flow's own: the worst slack at the end of the repair after the tree, on placement parasitics, and at the end of the repair in the global-route hook, on global-route parasitics.
They are estimates, and they move by about 0.1 ns between runs that differ only in the repair's path.
R33's offset from the global-route repair to the sign-off was +0.42 ns (-0.872 to -0.456 ns).

The loop's cells
----------------

Traced from register to register inside ``acs_array`` on R33's placed database, the loop holds 672 registers (path metric, copy and feedback) and 17,720 cells between them, 222,551 um2 in all.
From 5% to 95% they spread over x = 392 to 1,220 um and y = 59 to 890 um.
Each state's own cells, the fan-in of its copy and feedback registers, number 2,236 to 2,430 and spread as follows (5% to 95%).

.. code-block:: text

   state   R33, density 0.55                        density 0.70 (variant E5 below)
   0       x 308 to  944, y 482 to 928, 0.283 mm2   x 403 to  981, y 576 to 875, 0.172 mm2
   1       x 670 to 1206, y 266 to 750, 0.260 mm2   x 755 to 1111, y 342 to 741, 0.142 mm2
   2       x 460 to 1111, y 232 to 739, 0.330 mm2   x 540 to 1078, y 239 to 724, 0.261 mm2
   3       x 708 to 1210, y  28 to 398, 0.186 mm2   x 651 to 1133, y  74 to 437, 0.175 mm2
   4       x 810 to 1200, y 289 to 694, 0.158 mm2   x 815 to 1132, y 272 to 690, 0.133 mm2
   5       x 954 to 1283, y  36 to 384, 0.114 mm2   x 835 to 1156, y  51 to 437, 0.124 mm2
   6       x 509 to  972, y 482 to 917, 0.201 mm2   x 535 to 1010, y 580 to 932, 0.167 mm2
   7       x 691 to 1215, y 172 to 709, 0.281 mm2   x 705 to 1132, y 217 to 720, 0.215 mm2

A state's cells, about 28,000 um2, would fill 0.05 mm2 at the placement density, so each state lies spread over three to six times its own area, and its registers sit beside other states' logic.

Placement region
----------------

A script found the loop's cells by the same trace before global placement, took in the 348 branch-metric and feedback-table registers that feed them, sized an inclusive region from their area at the placement density, and placed it where a quadratic placement put the loop (clear of the notch).
Global placement then stopped every time:

.. code-block:: text

   [INFO GPL-0015] Region area:                444312.232 um^2
   [INFO GPL-0017] Fixed instances area:       640356.192 um^2
   [INFO GPL-0019] Utilization:                  -122.146 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A region of 510 by 500 um with no macro in it read the same fixed area, 640,356 um2, which is about the ten macros with their halos: the placer counts every macro of the block into a region's fixed area, wherever the region lies.
A region would have to exceed about 0.95 mm2 before the placer accepts it, larger than the loop's present spread, so the region was given up.
The placement density does the same work without a region: at 0.70 (against 0.55) the loop's 5% to 95% box shrank from 828 by 831 um to 612 by 797 um.

Decision fanout
---------------

A variant of ``acs_array`` gave each state six copies of the tournament's final and the winner decode, one for each group of selects (path metric, copy and the four feedback branches), kept apart through synthesis as instances of a small module with ``keep_hierarchy`` and flattened after mapping.
``make loop-equiv`` proved it equal to the frozen array (7,214 of 7,214 equivalence cells), and failed on a copy with one select inverted (400 unproven).
On the RTL the bench passed 16 of 16 runs, coverage read 99.44% of lines and 98.25% of branches, and the mutants 86.7% (26 of 30) and 100% in control logic.
Synthesized alone, the copies moved the fanout onto the comparisons (``over_10`` drives 48 pins against the decision's 86) and the worst register-to-register path came out equal to the frozen array's after the same repair (estimate, no wires).
In the flow, with the loop's clock sub-tree below, the repair after the tree ended at -1.985 ns and the global-route repair at -2.318 ns, against R33's -0.637 and -0.872 ns: six placed copies per state pull the comparison outputs across the state's spread, where one decision tree had done so once.
The change was returned and the RTL stays frozen.

Loop clock
----------

A buffer at the loop registers' centroid before the tree (``flow/loop_clock.tcl``) gives the 696 ``u_acs`` registers a sub-tree of their own, which the tree builder builds like a gated branch: six levels below the root.
The tree builder hung the root on the macros' tree, and the loop's registers came out at a mean of 2.004 ns against 2.252 ns for ``bm_unit``'s (placement parasitics), so the branch-metric paths into the loop became the worst (-1.019 ns against -0.801 ns at the tree) and hold at global route read -0.391 ns.
``flow/loop_clock_balance.tcl`` now moves the root's input, after the tree, to the ``clk_core`` net within 300 um that puts the loop's mean arrival on the other registers' mean, trying the five best by estimate: 2.136 against 2.117 ns on the density-0.70 placement.
At global route the worst loop path's launch and capture part at the sub-tree's root, where in R33 they parted at the tree's second level:

.. code-block:: text

                                   R33              density 0.70, sub-tree (E5)
   launch clock at the register    2.185 ns         2.183 ns
   capture clock at the register   1.917 ns         1.920 ns
   common point                    clkbuf_regs_0    clkloop_root (1.270 ns)
   reconvergence credit            0.083 ns         0.161 ns
   loop registers' arrivals        2.097 to 2.427   2.156 to 2.255 ns

These clock figures come from OpenSTA on the global-route databases with the sign-off's capacitance scale (estimates).

Variants
--------

.. code-block:: text

   variant                                     after the tree         global route
   R33 (density 0.55, stock tree)              -0.652 / -0.637 ns     -0.872 ns
   E1  sub-tree on the macros' tree            -0.730 / -0.727 ns     -1.045 ns, hold -0.391 ns
   E3  sub-tree, balanced                      -0.729 / -1.034 ns     -1.077 ns
   E4  decision copies, sub-tree, balanced     -2.052 / -1.985 ns     -2.318 ns
   E6  density 0.70                            -0.376 / -0.320 ns     -0.811 ns
   E5  density 0.70, sub-tree, balanced        -0.181 / -0.118 ns     -0.574 / -0.585 ns
   E7  density 0.80, sub-tree, balanced        -0.193 / -0.587 ns     -0.518 / -0.657 ns
   E8  E5 with -timing_driven_net_weight_max 5 the same as E5 to the last digit (stopped)
   E9  E7, chain removal on worst paths only   -0.193 / -0.357 ns     -0.674 ns
   E10 E5, chain removal on worst paths only   -0.181 (no removal)    -0.580 / -0.643 ns

The two figures of a stage are its repair's first pass and its pass after the removal of rebuffer chains.
Removing every run of three or more rebuffer cells, which took R22's loop from -1.196 to -0.811 ns, now cost up to 0.39 ns (E3 and E7 after the tree, E7 at global route): the runs were the repair's own buffering of long wires.
Removing only the runs on the 20 worst failing endpoints' paths (commit 1d687af) still cost 0.16 ns after E9's tree and 0.06 ns at E10's global route.
So the repairs after the tree and at global route no longer remove chains (commit e80caef); the routed repair keeps the step, with the runs on the worst paths only, since R33's removal there came before a gain from -0.375 to -0.337 ns.

E5's global route first stopped with ``GRT-0267`` (a net with disconnected segments) in the parasitics update after the chain removal; for E5 to E10 the hook took placement parasitics for the removal and routed every net again before the second repair (commit 987a3f1), and the step has since gone from that hook.
Building the tree with ``-no_insertion_delay`` dropped the split between the macros' and the registers' trees and every balancing buffer, so that variant was stopped after the tree.

Result
------

The density of 0.70 and the loop's balanced sub-tree together gained 0.29 ns at global route on R33 (E10's first pass, -0.580 against -0.872 ns) and about 0.45 ns after the tree.
The sub-tree's own share is the larger reconvergence credit, about 0.08 ns on the worst path, and a spread of the loop's clock arrivals of 0.10 ns against 0.33 ns; the rest of the gain at global route lies within the repair's run-to-run spread.
By R33's offset the combination ends near -0.16 ns at sign-off, so it does not close the loop alone.
Density 0.80 gained nothing on 0.70 at global route.
The floorplan, scan and spare checks passed on the placements at 0.70 and 0.80 (farthest logic cell 41.1 um from a spare group at 0.80).
R35 builds the combination in full.

Not run: the region variants past the failed placement, and any variant past global route.
