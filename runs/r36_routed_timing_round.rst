R36 A second setup repair on the routed repair's own extraction
===============================================================

The routed repair (``flow/route_repair.tcl``) repairs setup on the detailed route's extraction, with placement estimates for the nets that it changes, then routes those nets and extracts once more.
In R33 the repair's estimate read -0.337 ns and the extraction of its routes -0.465 ns: the changed nets ran longer than their estimates, and nothing repaired setup after that extraction.
The script now runs up to ``SALOUM_ROUTE_TIMING_ROUNDS`` rounds from the last extraction, each of them buffering the slow stages, repairing setup and hold, routing the changed nets and extracting again, and stops once setup is met (commit 2151a40).

This run is the fill stage alone (``make do-5_3_fillcell`` at four threads) on a copy of R33's routed database, with the new script and one round; the rest of the stage is R33's.

.. code-block:: text

   step                                        setup (slow)   TNS         hold (slow)
   detailed route, extracted                   -0.880 ns      -141.9 ns   -0.032 ns
   first repair, changed nets estimated        -0.375 ns       -78.3 ns   +0.050 ns
   first repair routed (14, 1, 0 antenna nets), extracted
                                               -0.430 ns       -84.6 ns   +0.049 ns
   round 1: 11 buf_4 at slow stages, repair    -0.358 ns (estimate)
   round 1 routed (76 instances, 204 nets), extracted
                                               -0.309 ns
   3 buf_4 at drivers over slew or load, routed, extracted
                                               -0.311 ns       -62.3 ns   +0.048 ns

The round took 10 minutes and gained 0.121 ns on the extraction, more than its own estimate (0.072 ns), since its buffers shorten the wires that the estimates had made too short.
The first repair's extraction read -0.430 ns here against R33's -0.465 ns; the antenna rounds differ at four threads (14, 1 and 0 nets against 18, 2 and 0).
These figures are the flow's own, on the extraction scaled to the slow corner as the sign-off scales it; the sign-off itself was not run on this database, so they are estimates.
The whole stage took 55 minutes at four threads.
R37 builds the script with two rounds in one piece.
