R28 Clock-tree repeaters 200 um apart
=====================================

R28 judged one change to the clock tree at global route: the trunk's repeaters 200 um apart (``CTS_BUF_DISTANCE``) in place of 100 um.
It ran the flow's tree and global-route stages (``do-cts``, ``do-5_1_grt``) at four threads as variant ``bd200`` on a copy of R29's placed database (``3_place.odb``, commit 4299a44), so the two differ only from the tree on.
The change is in ``flow/config.mk`` from commit 20126c7, and R30 builds it in full.

Cause
-----

An OpenSTA session on R29's ``4_cts.odb`` (slow corner, ``func``, the project's constraints, placement parasitics, propagated clocks) reported the worst ``clk_core`` path, ``u_acs.g_state[1].g_candidate[1].metric_operand[1]`` to ``u_acs.metric_copy[30]``, at -0.784 ns before the tree stage's repair.
Its launch clock passes 20 ``sg13g2_buf_16`` to 2.62 ns, its capture clock 19 to 2.34 ns early, and the two part at the tree's root buffer (``clkbuf_0_clk_core_regs``), so only 0.077 ns of reconvergence pessimism came back.
The sign-off's 5% late and early derates act on both clock paths below the root: their spread is about 0.25 ns here, of which the reconvergence credit returns 0.077 ns.
Most of the 20 buffers are the trunk's repeaters, four on the first level's branch and three on the second, which the tree builder places every 100 um.

The same session listed every register clock pin with its arrival (late, slow corner):

.. code-block:: text

                                   repeaters every 100 um    every 200 um
   all 4,832 register clock pins   0.61 to 2.80 ns           0.55 to 2.18 ns
   696 registers of u_acs          2.57 to 2.70 ns           1.97 to 2.14 ns
   buffers on the worst path's     20                        13
   launch clock

Result
------

Figures of the flow's repair logs at the slow corner, estimates on placement and global-route parasitics:

.. code-block:: text

                                        R29 (100 um)             R28 (200 um)
   after the tree, first repair         -0.721 ns, 704 ends      -0.652 ns, 691 ends
                                        TNS -341.8 ns            TNS -322.2 ns
   after the tree, second repair        -0.748 ns, 623 ends      -0.637 ns, 603 ends
                                        TNS -338.6 ns            TNS -311.5 ns
   global route, first route            -1.528 ns                -1.566 ns
   global route, after repair           -1.001 ns, TNS -548.6    -0.872 ns, TNS -494.8
   hold at global route (before the     -0.053 ns                -0.065 ns
   routed repair)

The loop's endpoints stay the worst in both.
R28 stopped after global route; the clock slew, skew and the routed figures of the change come from R30, which runs it through sign-off.

Decision
--------

The change gained 0.11 ns after the tree and 0.13 ns at global route, with no other setting changed.
An insertion delay 0.6 ns shorter accounts for about 0.06 ns of that through the derates; the rest, which the branches' own balance may give, was not traced.
It went into ``flow/config.mk`` (commit 20126c7).
The rest of the loop's miss is the path's own logic and its fanout trees (R25).
