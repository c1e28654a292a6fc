R12 Repair at global route
==========================

R11 left the committed flow stopped at global route: the incremental route after the flow's own repair ended with congestion (GRT-0116).
These runs judged another order for that stage and the hold margins around it, and buffered the scan ports that R11's ``electrical`` check named.
Slack figures are at the slow corner in ``func``, on global-route parasitics, and so estimates.

Probe on the tree of ``mouth2``
-------------------------------

Variant ``g1`` took ``mouth2``'s clock-tree database (commit c2f8a2f) through a probe hook in place of ``flow/global_route.tcl``, at four threads.
The hook set the project's layer adjustments, routed, estimated global-route parasitics and repaired setup, then hold, with reports between the steps; it was stopped in the hold repair.

.. code-block:: text

   first global route        0 overflow after 10 extra iterations, 84 s
   after the first route     setup -1.416 ns (TNS -533.3 ns), hold -0.128 ns
   repair_timing -setup      -repair_tns 0: 9 minutes, setup -0.931 ns (TNS -396.7 ns),
                             50 buffers, 270 cells resized, 301 pin swaps
   repair_timing -hold       margin 0.1 ns: 153 endpoints; +0.045 ns after 70 iterations
                             and about 35 minutes, when the run was stopped

For comparison, the flow's own repair in ``mouth2`` (``-repair_tns 100``) took 5,180 s for setup and hold together and ended setup at -0.946 ns.
The worst setup path after the first route runs from ``u_acs.metric_copy[112]`` to ``u_acs.mark_state[0]``: the launching ``sg13g2_sdfrbpq_1`` drives 0.131 pF with a 0.83 ns slew, 1.0 ns of clock-to-output, and the inverter after it 0.72 ns more.
Hold repair on global-route parasitics costs about half a minute an endpoint, so the number of endpoints left to it sets the stage's run time.

Variant ``g2`` ran on the same database a global route, a legalization, pin access and a second global route in one session: the second route also ended without overflow (21.41% usage, 3,982,996 um), so a whole route after the repair works where the incremental one stopped.

Hold margins after the tree
---------------------------

Variant ``t1`` took ``mouth2``'s placed database through global placement, legalization and the tree with the changed hooks.
With a hold margin of 0.3 ns after the tree, the repair found 7,799 endpoints to repair and had grown the area by 5.2% after 6,690 iterations, stuck at -0.287 ns against that margin at ``u_align_a.u_ram_c0.u_macro/A_DIN[6]``, and was stopped.
The margin after the tree stays at 0.1 ns, where ``mouth2``'s repair had 453 endpoints and inserted 519 buffers (+0.5%).

Variant ``t1`` at global route
------------------------------

With the margin of 0.1 ns the tree's repair of ``t1`` ended setup at -0.273 ns (placement parasitics) and hold at +0.101 ns with 449 buffers (+0.5%).
At global route, with the hook of commit 3cc7cf3 at four threads:

.. code-block:: text

   first global route        setup -1.099 ns, hold -0.116 ns
   repair_design             41 slew and 57 capacitance violations; 128 buffers in 98 nets
   repair_timing -setup      -repair_tns 0: 9 minutes, setup -0.749 ns (TNS -385.9 ns)
   repair_timing -hold       margin 0.05 ns: 36 endpoints, worst u_smp_in.beat_data[8]/D;
                             after 14 minutes still at its first endpoint

In ``t1``'s tree, a short probe script (not kept) found 37 clock nets whose driver reaches at least one sink across a macro (the straight line between them crosses one): the farthest 926 um, on ``clknet_1_1_1_clk_core``, and a level-7 buffer of the register tree 583 um from the farthest of its seven sinks, all of them across a macro. A likely cause, not yet confirmed, is that the tree builder puts its upper buffers at the H-tree's points and moves those that fall on a macro to its far side.
After global route the stage ended at setup -0.861 ns and hold -0.099 ns, with no overflow, and detailed routing ended with 0 violations, as in R13, which repeats this run.

The hold repair on global-route parasitics took about 16 s an endpoint in ``g1`` and several minutes in ``t1``, so its run time could not be bounded, and the hook no longer repairs hold.

The flow now
------------

- ``flow/global_route.tcl`` routes once, repairs design rules and the worst setup path (``-repair_tns 0``) on that route's parasitics, legalizes, and leaves the flow to route every net again (``SKIP_INCREMENTAL_REPAIR = 1``).
- ``flow/post_cts.tcl`` repairs setup, then hold with ``SALOUM_CTS_HOLD_MARGIN`` (0.1 ns); it is the flow's only hold repair, so hold on the routed layout may miss by what the routed wires add.
- ``flow/scan_stitch.tcl`` gives each scan input and output a ``sg13g2_buf_1`` beside its pin. In ``t1`` every scan port reaches a buffer first, and ``scripts/check_scan_spares.tcl`` passed on the legalized database: eight chains of 682, 682, 682, 683, 683, 683, 683 and 42 flops, spares 3.75% of standard-cell area, farthest logic cell 41.4 um from a group, rounding cluster within 11.5 um of the truncation flops.
