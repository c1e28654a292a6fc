R33 Full build of commit 9ea747e
================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 9ea747e ran in one piece from 20:50 to 22:56 and ended with exit status 0; ``runs/signoff.csv`` is its ``--record``.
It ran beside R32 on the same machine, both at eight threads.
Commit 9ea747e adds to R32's commit one step in the routed repair (``flow/route_repair.tcl``): before ``repair_timing``, a ``buf_4`` at each weak driver of a slow stage on the worst path to a failing endpoint.

Cause
-----

R31's worst path, ``metric_operand[10]`` to ``metric_copy[30]`` at -0.703 ns, lost 0.944 ns in one stage: an ``sg13g2_nand3_1`` at (776, 348) um, the kit's only NAND3 size, drove 83 fF over 320 um of wire to a buffer at (470, 336) um beside the capturing register, and that buffer added 0.406 ns.
``repair_timing`` on the routed database left the stage.
Read stage by stage on R31's final database and extraction, the worst paths of its 576 failing endpoints held 34 logic or buffer drivers of drive 1 or 2 with a stage over 0.4 ns into over 40 fF, and 6 flip-flops over 0.55 ns into over 100 fF.
Buffering them there in three passes (45 buffers) moved the estimate from -0.703 to -0.453 ns before any other repair, which decided the change.

Routed repair
-------------

On the detailed route's extraction the stage read setup -0.880 ns, as in R31.
It put 37 ``buf_4`` at drivers over slew or capacitance, then 67, 6 and 4 at slow stages in three passes (77), which read -0.514 ns on the estimate; ``repair_timing`` then read -0.337 ns, with 583 instances changed and 1,530 nets routed again, and antenna repair took three rounds (18, 2, 0 nets).
The extraction after the route read -0.465 ns and one driver over its limits; the buffering round put one ``buf_4`` there, routed 5 nets again, and the last extraction read -0.456 ns with no driver over.

.. code-block:: text

                                   base (saloum_det)            respin (saloum_det_respin)
   sign-off                        OPEN, 28 passed              OPEN, 29 passed
   setup, func, slow               -0.456 ns, 518 endpoints,    -0.456 ns, 516 endpoints,
                                   TNS -81.1 ns                 TNS -82.3 ns
   worst path                      u_acs metric_operand[2] to feedback[131] (the loop), both
   setup, typical / fast, func     +1.812 / +2.354 ns           +1.810 / +2.353 ns
   setup, shift, slow              +1.686 ns                    +1.684 ns
   hold, slow / typical / fast     +0.145 / +0.109 / +0.049 ns  +0.145 / +0.113 / +0.042 ns
   slew, capacitance, fanout       0 pins over at every corner in both modes
                                   worst slew u_surv.g_bank[1].u_ram.u_macro/A_DIN[2] 0.591 ns (at most 0.595)
                                   worst load u_align_b.capture_c0_q[25]/Q 296.5 fF (at most 300)
   clock slew at typical           43 ps
   port skew clk_core, slow, func  0.374 ns                     0.375 ns
   IR drop                         0.673% (8.08 mV)             0.674% (8.08 mV)
   power, typical, workload        150.1 mW                     148.4 mW
   cell area                       1,007,721 um2 (spares count in both)
   placed cells, utilisation       73,958, 46.8%
   wire length                     2,992,798 um                 2,997,887 um

Setup gained 0.247 ns on R31 and the failing endpoints fell from 576 to 518, for 1,545 um2 of cells (0.15%) and 114 more cells.
The new worst path has no single slow stage: its data path takes 6.69 ns through 41 stages, the slowest a ``buf_2`` at 0.395 ns after a ``buf_8`` driving 314 fF, and it is launched at a clock arrival of 2.060 ns and captured at 1.691 ns, so 0.37 ns of clock skew lies against it.

Times: synthesis to placement 9 minutes, clock tree 13, global route 8, detailed route 25, routed repair 28, fill and GDS 4; the base's sign-off and own checks and the respin with its own took the remaining 43 minutes.

Own checks
----------

Both revisions: every scan chain shifts on the final netlist (682 or 683 flops on chains 0 to 6 and 42 on chain 7 in the base; chain 1 with 683 and chain 7 with 43 in the respin), the four-state reset simulation passes, the supply feed points equal the committed ones, and the layer density passes (M2Fil.h 30.42% in the base, 30.43% in the respin, in the window over the survivor banks).
Clock tree (own check, global-route estimates, so estimates): ``clk_core`` insertion 1.695 to 2.514 ns and skew 0.820 ns at slow; the loop's 696 registers 1.915 to 2.201 ns, skew 0.287 ns; the tree is R31's, since the change comes after it.
Spares: 3.40% of the standard-cell area, farthest of 68,504 logic cells 42.0 um from a group; the rounding cluster's 12 XOR2 and 11 AND2 within 19.2 um of the 13 truncation flops.
The respin used 38 spare cells, 23 for the rounding and 15 for the sticky bit, touched 83 nets, kept every one of 191,719 instances' master, origin and orientation, and needed no antenna repair; its base-layer XOR found every base layer identical.

Kit's deck on windows
---------------------

``make kit-drc-windows`` (script of commit f305424) on this build's base GDS, four threads: seam and corner windows 0 markers away from the edge; the pins window 88 ``metal1_pin_Offgrid`` markers, the kit SRAM's own pin shapes as in R31; exit 1.

Hand-off views
--------------

``make -j2 handoff THREADS=3`` on this build's base database and on its respin's wrote every view and read them back (exit 0 both), two at a time.
The hand-off parasitics gave the sign-off's slacks: setup -0.456 ns and hold +0.145 ns at slow in ``func``, setup +1.812 ns at typical and hold +0.049 ns at fast in the base; -0.456, +0.145, +1.810 and +0.042 ns in the respin.
The abstract is 2,000 by 1,710 um with 265 pins, and ``make pin-table`` on the base's database left the pin tables unchanged.
