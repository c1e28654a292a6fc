R44 The sign-off recipe of commit 67eb42d from R39's routed database, stopped by an antenna violation in the routed repair
=========================================================================================================================

R42's results were removed (record R42), and a new one-piece build would have taken about five hours.
So this run took R39's build folder (commit db20add) through detailed routing, whose stages R42 had repeated to the last digit, into a fresh clone of commit 67eb42d: the synthesis netlist and the I/O placement have the same MD5 sums as R42's, and commits db20add to 67eb42d change only the routed repair, its settings and the rebuffer procedures that the repair sources.
The copied results were touched in stage order, ``make -q`` then found ``5_2_route.odb`` up to date, and the body of ``make signoff`` ran without its two clean targets: ``make gds THREADS=8``, then ``signoff-run`` and ``own-checks`` with ``RECORD=1``, then the respin and its checks.
It is therefore not a one-piece build.

The routed repair
-----------------

The flow's own figures on the extraction scaled to the slow corner:

.. code-block:: text

   step                                         worst setup    TNS        hold
   routed, extracted, before the repair         -1.218 ns      -61.5 ns   -0.041 ns
   24 buffers at drivers over their limits,
   30 at slow stages                            -0.461 ns
   repair_timing (changed nets estimated)       -0.208 ns      -7.6 ns    +0.052 ns
   9 of 66 new setup buffers taken out after legalization
   routed (antenna checks 8, then 0 nets), extracted
                                                -0.304 ns      -32.2 ns   +0.055 ns

Every figure equals R42's.
With no timing rounds (commit 67eb42d), the buffer round followed: one driver was over its limits on the extraction, ``u_align_b.capture_c0_q[24]$_DFF_P_/Q`` at (1871.5, 678.4) um, and got a ``buf_4``.
After its incremental route the antenna check found one net, ``u_align_b.capture_c0_q[24]``, with the scan input ``u_align_b.write_c0_q[24]$_DFF_P_/SCD`` at a cumulative Metal3 area ratio of 535 against 200.
Each of the four rounds of ``repair_antennas -ratio_margin 20`` put one diode (``GRT-0015 Inserted 1 diodes``) and routed again, and each check after them still found that net, so the stage stopped as written:

.. code-block:: text

   route_repair.tcl: 16:21:43 antenna check 3: 1 nets violate
   route_repair.tcl: 16:29:57 antenna check 4: 1 nets violate
   route_repair.tcl: 16:38:34 antenna check 5: 1 nets violate
   Error: fillcell.tcl, 16 route_repair.tcl: 1 antenna violations left after 4 rounds of repair

In R41's run E the same buffer at the same driver came after a timing round, and one round of antenna repair cleared it.

Result
------

No final database, GDS or sign-off came of this run.
Its best figure is the flow's extraction after the first routed repair, -0.304 ns on R39's route (not a sign-off figure), against the sign-off's -0.456 ns in R33.
Not traced: why the diode that each round puts does not lower the ratio at that scan input; the respin, its checks and the density deck, none of which could run.
