R37 Full build of commit 2151a40, stopped in the routed repair
==============================================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 2151a40 ran from 05:04 and stopped at 07:03 in the routed repair (``flow/route_repair.tcl``) with ``GRT-0703``, so no GDS, sign-off or respin came of it.
Commit 2151a40 builds R34's combination (placement density 0.70, the compare-select loop's own clock sub-tree, balanced), the spare flip-flop on ``clk_csr`` and the routed repair's timing rounds in one piece for the first time.
R35, a build of commit e80caef, was stopped by the machine in its routed repair; its figures up to global route equal R37's.
The figures below are the flow's own and those of ``scripts/loop_path.tcl`` (commit 965a231) on R37's databases; all but the routed extraction are estimates.

Placement and spares
--------------------

The spare groups put ``spare_csr_flop_0`` 0.1 um from ``u_csr_front.core_we``, on the ``clk_csr`` tree, and held 3.81% of the standard-cell area with every logic cell within 39.8 um of a group.
The loop's root buffer ``clkloop_root`` stood at (843.2, 462.8) um and drives the 696 ``u_acs`` registers; the balancing step fed it from ``delaynet_11_clk_core``, which put the loop's registers at 2.135 ns against 2.118 ns for the others.

Delay lines after the tree
--------------------------

The repair after the tree ended at -0.116 ns by its own report, but the database that the stage wrote read -0.511 ns (``loop_path.tcl``, placement estimates), on a path through a run of 24 ``sg13g2_buf_1`` cells, each driving only the next, from ``rebuffer26289``:

.. code-block:: text

   u_acs.g_state[1].g_candidate[3].metric_operand[0]/Q  (949, 100) um   arrival 2.662 ns
   _133650_/Y  xnor2_1                                  (956, 210) um   2.906 ns
   rebuffer26289 ... rebuffer26267, rebuffer26017       24 x buf_1 inside 67 um
   _134708_/B  xnor2_1                                  (905, 210) um   5.887 ns

The run adds about 3 ns to a path that would have over 2 ns of slack without it; each of its stages takes 0.10 to 0.19 ns in the written database.
Four more runs lay alike (10, 5, 4 and 4 cells).
The repair puts its buffers on one point: in R39's log, whose tree is R37's up to this step, the same runs lie inside 1 um before legalization, which spreads them over up to 67 um. Why the repair's own figure did not show their cost was not traced.
Neither the repair after the tree nor the one at global route (no buffer removed) took them out.
On a copy of the tree's database, removing the five runs' 47 buffers took the worst slack from -0.511 to -0.168 ns, a second setup repair to -0.056 ns, and the hold repair and legalization after it to -0.106 ns (placement estimates).
Commit ef8e7c7 puts that step into the flow after the tree and at global route.

Global route and the routed database
------------------------------------

The global-route repair began at -1.007 ns (``u_bm.product_low_q[2][21]``) and ended at -0.671 ns on global-route parasitics; the detailed route ended with 0 violations after 55 minutes, beside another build.
The routed repair's first extraction read -0.595 ns (TNS -65.0 ns), against R33's -0.880 ns, and 28 ``buf_4`` at weak drivers of slow stages took the estimate to -0.393 ns; ``repair_timing`` then reached -0.091 ns on the changed nets' estimates.
The removal of the rebuffer runs on the 20 worst paths followed, and ``remove_buffers`` stopped the stage:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: fillcell.tcl, 16 GRT-0703

On a copy of R37's routed database under ``global_route -start_incremental``, ``remove_buffers`` of the 55 rebuffer cells that each drive only another stopped with the same line; joining each buffer's input and output nets into a new net removed all 55, and ``global_route -end_incremental`` ended cleanly.
Commit 7262316 removes the runs that way in the routed repair.

The loop's worst path
---------------------

``loop_path.tcl`` times the worst setup path at the slow corner between two ``u_acs`` registers, with the sign-off's mode, Liberty and capacitance scale.

.. code-block:: text

   database                    slack      data pins  cell delay  net delay  wire, pin to pin
   placed, ideal clocks        -1.482 ns  62         7.943 ns    0.106 ns   1,522 um
   tree                        -0.511 ns  80         7.007 ns    0.045 ns   1,189 um (the delay line)
   global route (estimates)    -0.685 ns  66         7.094 ns    0.112 ns     979 um
   routed, extracted           -0.513 ns  76         6.893 ns    0.158 ns   1,548 um

On the routed extraction the worst loop path runs from ``metric_copy[9]`` to ``mark_state[0]``.
Its wires' own delay is 0.158 ns, but their load slows the drivers: ``acs_array`` synthesized alone, with no wires, reached 4.651 ns on its worst register-to-register path (estimate), against 7.05 ns of cells and nets here, so the wire costs this path about 2.4 ns, nearly all of it in driver delay.

Clock of the worst loop path, before (R33's sign-off) and after (R37's routed extraction, before the repair):

.. code-block:: text

                                   R33                          R37
   launch clock at the register    2.060 ns                     2.020 ns
   capture clock at the register   1.691 ns                     1.830 ns
   common point                    clkbuf_0_clk_core_regs       clkbuf_0_clk_core_loop (1.150 ns)
                                   (second level of the tree)
   reconvergence credit            0.055 ns                     0.121 ns
   setup time                      0.388 ns                     0.327 ns

The launch now leads the capture by 0.190 ns against 0.369 ns; 0.08 ns of that is the 5% derates on the 0.87 ns below the common point.
The own clock-tree check on the global-route database gave the loop's 696 registers 1.948 to 2.009 ns at slow, a skew of 0.061 ns, and ``clk_core`` 1.756 to 2.609 ns over all registers, a skew of 0.853 ns (estimates).

Paths into and out of the loop, on the routed extraction: ``bm_unit`` into it setup -0.268 ns (slow), hold +0.204 ns (fast); ``coef_unit`` into it +3.005 and +0.336 ns; the loop into ``surv_mem`` setup +0.630 ns and hold -0.029 ns on a scan input, which the routed repair's hold step had yet to reach.

Liberty
-------

The sign-off reads the cells' Liberty from the flow's platform (revision 0.1.3, in its own timing scripts); the own clock-tree check and the placed timing report read the kit's copy (revision 0.1.4), whose delay tables differ.
On R37's tree database ``feedback[37]`` read -0.36 ns with the kit's copy and -0.15 ns with the platform's.
Commit 1da892b points the own timing scripts at the platform's copy.

Synthesis script
----------------

``acs_array`` alone, synthesized by the flow's synthesis with ABC's speed script (``ABC_AREA = 0``) in place of its area script, reached 6.438 ns on its worst register-to-register path against 4.651 ns, timed by OpenSTA at the slow corner with no wires (estimates); the area script stays.

Noticed and left alone
----------------------

Global placement's timing-driven passes report ``GPL-0106 Timing-driven: worst slack -1e-08`` in both passes, where OpenSTA on the placed database reads -1.49 ns; the net weights may then act on other paths than the loop's, which would explain why R34's E8 (a higher net weight) came out the same as E5. It was not traced further.
