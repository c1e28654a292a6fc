R39 Full build of commit db20add
================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit db20add started at 06:15.
Commit db20add adds to R37's commit the removal of the setup repair's delay lines after the tree and at global route (commit ef8e7c7), the platform's cell Liberty in the own timing scripts with ``scripts/loop_path.tcl`` (commit 1da892b), and up to four routed timing rounds (commit db20add).
It does not hold commit 7262316, which removes the routed repair's rebuffer runs by joining nets; R40, a build of that commit started beside it at 07:25, was stopped at 08:44 in its detailed route to give this build the machine, since this build's routed repair had passed its removal step by then.
The figures are the flow's own and those of ``loop_path.tcl`` (commit 965a231) on R39's databases; all but the routed extractions are estimates.

The tree
--------

Up to the tree's first setup repair the build repeats R37 to the picosecond (-0.116 ns, 451 buffers inserted).
The new step then found R37's five delay lines, 24, 10, 5, 4 and 4 ``sg13g2_buf_1`` cells inside 1 to 4 um (not yet legalized), and removed their 47 buffers; the second setup repair ended at -0.050 ns and strung three new lines (31, 11 and 5 cells), whose 47 buffers went too:

.. code-block:: text

   step (flow's own, placement estimates)          worst setup slack
   first setup repair                               -0.116 ns
   delay lines removed (47 buffers)                 -0.117 ns
   second setup repair                              -0.050 ns
   new delay lines removed (47 buffers)             -0.058 ns
   hold repair (598 buffers), legalization          -0.102 ns

On the written database ``loop_path.tcl`` read -0.102 ns, the same as the flow, where R37's database had read -0.511 ns against its repair's -0.116 ns.
The worst loop path (``g_state[0].g_candidate[0].metric_operand[4]`` to ``metric_copy[44]``) is launched at 2.143 ns and captured at 1.936 ns below the common point ``clkbuf_0_clk_core_loop`` (1.248 ns), with 0.131 ns of reconvergence credit; its data path has 68 pins, 6.488 ns of cells and 0.119 ns of nets over 1,974 um of wire from pin to pin.
Into and out of the loop: ``bm_unit`` setup -0.050 ns, hold +0.128 ns; ``coef_unit`` +3.048 and +0.285 ns; into ``surv_mem`` +1.419 and +0.105 ns.

Global route
------------

The repair at global route began at -1.051 ns and ended at -0.613 ns (R37: -0.671 ns), with no delay line to remove.
On the written database the worst loop path read -0.705 ns (global-route estimates), launch 2.158 ns, capture 1.940 ns, common point ``clkbuf_0_clk_core_loop`` at 1.251 ns, credit 0.132 ns, 1,888 um of wire.

Routed repair
-------------

The detailed route ended with 0 violations.
Its extraction read -1.218 ns, on a path inside ``surv_mem`` (``stage_bank[0][12]`` to ``pointer_state[0][3]``) through a chain of five ``sg13g2_buf_1`` that placement's fanout repair had built on one net, the last of them driving 248 fF.

.. code-block:: text

   step                                            setup (slow)      TNS
   detailed route, extracted                        -1.218 ns         -61.5 ns
   30 buf_4 at slow stages, repair (estimate)       -0.208 ns          -9.1 ns
   routed (antennas 12, 0 nets), extracted          -1.910 ns         -43.9 ns
   round 1: 13 buf_4, repair (estimate)             -0.192 ns          -9.7 ns
   round 1 routed (antennas 1, 0), extracted        -2.409 ns         -44.5 ns
   round 2: 7 buf_4, repair (estimate)              -0.186 ns         -11.9 ns

Each routed extraction is worse than its estimate by 1.7 to 2.2 ns on that one path, and the rounds make it worse.
Read stage by stage on round 1's database and extraction, the path's new buffers stand far from their drivers: ``route_stage_buffer27224`` 137 um from the register that drives it, ``route_round1_buffer27332`` to ``27336`` 160 to 169 um below theirs, and ``route_stage_buffer27231`` 335 um above its driver, its output then running 352 um back.
The drivers sit at y = 500 to 516 um, in the 62 um channel between the two rows of survivor banks (y = 363 to 482 and 544 to 663 um), and legalization moved the repair's buffers out of the full channel, across a bank, to y = 338 to 350 or 678 um; the repair had estimated them where it put them.
The repair's buffers thus cost the path more than they save wherever the rows around the driver are full, and estimates made before legalization do not show it.
   round 2 routed (antennas 2, 0), extracted        -3.268 ns         -51.8 ns
   round 3: 10 buf_4, repair (estimate)             -0.808 ns         -19.6 ns

The build was stopped at 09:21 in round 3's detailed route, since each round left the extraction worse than the last (-1.910, -2.409, -3.268 ns), so it has no GDS, sign-off or respin.

Result
------

The tree and global-route stages now hold what R34 judged there (-0.102 ns after the tree on the written database, -0.613 ns at global route), and the loop's clock keeps its sub-tree: launch and capture share the path to ``clkbuf_0_clk_core_loop`` at about 1.25 ns, with 0.13 ns of reconvergence credit.
The routed repair is now the limit, not the loop: its buffers in full rows land far from where it estimated them, and its rounds compound the error on the survivor memory's pointer paths.
