R31 Full build of commit d75559e
================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit d75559e built the base from synthesis to the filled GDS, ran its sign-off and own checks, then built the respin from it and checked it the same way, in one piece from 18:07 to 20:08.
Commit d75559e adds to R30's commit a second round of driver buffering in the routed repair (``flow/route_repair.tcl``); every other input equals R30's.
The target ended with exit status 2: both sign-offs read SIGNOFF FAIL, failed on ``electrical`` only because ``signoff/pending`` still held slew and capacitance rows under which nothing failed ("nothing fails under the pending row ...: remove the row").
Every electrical item itself passed, and every own check passed.
Commit 7e5bf32 removes those rows.
With it, ``make signoff-run`` and ``make respin-signoff`` at three threads, each with its own ``--out`` and without ``--record``, read the same databases again: ``SIGNOFF OPEN saloum_det (not signed off): 29 passed; open: slack`` and ``SIGNOFF OPEN saloum_det_respin (not signed off): 30 passed; open: slack``, with the same figures.
``runs/signoff.csv`` is the ``--record`` of the build itself.
R32 is the full build of commit 7e5bf32.

.. code-block:: text

                                   base (saloum_det)            respin (saloum_det_respin)
   sign-off as run                 FAIL, 27 passed              FAIL, 28 passed
                                   (electrical: 2 stale pending rows; slack open)
   setup, func, slow               -0.703 ns, 576 endpoints,    -0.704 ns, 578 endpoints,
                                   TNS -121.3 ns                TNS -121.6 ns
   worst path                      u_acs metric_operand[10] to  metric_operand[3] to
                                   metric_copy[30] (the loop)   metric_copy[30]
   setup, typical / fast, func     +1.839 / +2.372 ns           +1.837 / +2.371 ns
   setup, shift, slow              +1.702 ns                    +1.701 ns
   hold, slow / typical / fast     +0.134 / +0.108 / +0.050 ns  +0.137 / +0.112 / +0.045 ns
   slew, capacitance, fanout       0 pins over at every corner in both modes
                                   worst slew u_surv.g_bank[4].u_ram.u_macro/A_DIN[5] 0.584 ns (at most 0.595)
                                   worst capacitance place24793/X 298.8 fF (at most 300)
   clock slew at typical           43 ps
   port skew clk_core, slow        0.374 ns (func), 0.429 ns (shift)
   IR drop                         0.669% (8.02 mV)             0.669%
   power, typical, workload        150.0 mW                     148.3 mW
   cell area                       1,006,176 um2                1,006,176 um2 (spares count in both)
   placed cells, utilisation       73,844, 46.7%                as the base
   wire length                     2,996,225 um                 3,001,305 um

Times: synthesis to placement 8 minutes, clock tree 12, global route 7, detailed route 22, routed repair 27, fill and GDS 4; base sign-off and own checks about 12 minutes; respin, its sign-off and checks about 28 minutes.

Routed repair
-------------

On the extraction of the detailed route the stage read setup -0.880 ns, hold -0.032 ns and slew up to 4.24 ns at ``u_mf_b.write_c0[25]``'s D pin.
Its first pass put a ``buf_4`` at 37 drivers that violated, repaired setup and hold, changed 296 instances and routed 959 nets again; antenna repair took three rounds (12, 1, 0 nets).
The extraction after it read setup -0.697 ns, hold +0.049 ns, and the same four pins over as R30: ``wire28113/A`` and ``_186473_/Y`` at 2.60 ns (at most 2.51) and ``u_align_b.capture_c0_q[22]`` and ``[20]`` over 300 fF.
The new buffering round put a ``buf_4`` at ``_186473_/Y``, ``capture_c0_q[22]`` and ``capture_c0_q[20]``, changed 6 instances, routed 19 nets again with two antenna rounds (2, 0), and its extraction read setup -0.703 ns and no driver over; the second round found nothing to do.
The round cost 9 minutes and 6 ps of setup, the latter from the rerouted nets of the loop.

Own checks
----------

Both revisions: every scan chain shifts on the final netlist (682 or 683 flops on chains 0 to 6 and 42 on chain 7 in the base; chain 1 with 683 and chain 7 with 43 in the respin), the four-state reset simulation passes, the supply feed points equal the committed ones, and the layer density passes (M2Fil.h 30.45% in the window over the survivor banks).
Clock tree (own check, global-route estimates, so estimates): ``clk_core`` insertion 1.695 to 2.514 ns and skew 0.820 ns at slow; the loop's 696 registers 1.915 to 2.201 ns, skew 0.287 ns.
Spares: 3.41% of the standard-cell area; the rounding cluster's 12 XOR2 and 11 AND2 within 19.2 um of the 13 truncation flops.
The respin used 38 spare cells, 23 for the rounding and 15 for the sticky bit, touched 83 nets, kept every one of 191,676 instances' master, origin and orientation, and needed no antenna repair; its base-layer XOR found every base layer identical.

Kit's deck on windows
---------------------

``make kit-drc-windows`` with the script of commit f305424 (clips flattened) ran on this build's base GDS at four threads in about 4 minutes:

.. code-block:: text

   window seam (0, 1000) to (2000, 1052) um: 0 markers inside, 11510 within 5 um of the edge (not judged)
   window corner (0, 0) to (80, 80) um: 0 markers inside, 144 within 5 um of the edge (not judged)
   window pins (680, 545) to (750, 615) um: 88 markers inside, 1084 within 5 um of the edge (not judged)
     metal1_pin_Offgrid: 88, first near (735.93, 578.52)
   kit_drc_windows: FAIL

The fill seam, where R22's GDS had fill shapes closer than the kit's fill spacing, and the corner, where it had six Via1 enclosure markers, hold no marker away from a window's edge.
The 88 off-grid Metal1 pin markers all lie on pin shapes of the kit's SRAM layout: traced in the GDS, they belong to cell ``RM_IHPSG13_1P_BLDRV`` inside ``RM_IHPSG13_1P_COLCTRL2`` of the ``RM_IHPSG13_1P_256x16_c2_bm_bist`` macro placed at (523.68, 544.32) um, whose own frame holds pin edges at 1 nm and 601 nm.
The macro's origin is on the grid; the block adds no off-grid shape in this window.
The windows cover about 0.11 mm2; the rest of the block was not run under the extra rules.

Hand-off views
--------------

``make -j2 handoff THREADS=3`` on this build's base database, and again on its respin's, wrote every view and read them back (exit 0 both).
The hand-off parasitics gave the sign-off's slacks: in the base setup -0.703 ns and hold +0.134 ns at slow in ``func``, setup +1.838 ns at typical, hold +0.050 ns at fast; in the respin -0.704, +0.137, +1.836 and +0.045 ns.
The abstract is 2,000 by 1,710 um with 265 pins.
