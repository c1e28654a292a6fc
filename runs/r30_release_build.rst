R30 Full build of commit 20126c7
================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 20126c7 ran in one piece, base and respin, and ended with exit status 0; ``runs/signoff.csv`` is its ``--record``.

.. code-block:: text

                                   base (saloum_det)            respin (saloum_det_respin)
   sign-off                        OPEN, 27 passed              OPEN, 28 passed
   setup, func, slow               -0.696 ns, 577 endpoints,    -0.698 ns, 579 endpoints,
                                   TNS -122.6 ns                TNS -123.4 ns
   worst path                      u_acs metric_operand[10] to metric_copy[30] (the loop)
   setup, typical and fast         +1.966 ns (func), fast met
   hold, slow / typical / fast     +0.134 / +0.111 / +0.049 ns  +0.045 ns worst
   slew, slow, both modes          2 pins: wire28113/A 2.603 ns, _186473_/Y 2.602 ns (at most 2.507)
   capacitance, slow, both modes   2 pins: u_align_b.capture_c0_q[22]/Q 309.5 fF, capture_c0_q[20]/Q 302.5 fF
                                   (respin 313.1 and 303.5 fF)
   clock slew at typical           43 ps, port skew clk_core 0.381 ns at slow
   IR drop                         0.669% (8.02 mV)
   power, typical, workload        150.0 mW                     148.4 mW
   own checks                      all pass; M2Fil.h 30.44%; base-layer XOR identical

Clock tree (own check, global-route estimates): clk_core insertion 1.695 to 2.514 ns, skew 0.820 ns at slow; the loop's 696 registers 1.915 to 2.201 ns, skew 0.287 ns.

Setup gained 0.40 ns against R26 (-1.095 ns).
Between the two builds the tree's repeaters moved to 200 um (R28) and the routed repair buffers violating drivers (R27, which alone gave -1.086 ns on R22's database), so most of the gain is taken to come from the tree; this split was not measured.

The routed repair buffered 37 drivers that violated before its incremental route; the two slew pins and two capacitance pins above appeared on its final extraction, which no second round of buffering followed.

``make kit-drc-windows`` ran on this GDS and printed PASS, but that result is not valid: the kit's deck writes markers in the frame of the cell that holds them, and the script compared those coordinates with the window's, so every marker (seam 4,508, corner 144, pins 676) was set aside as near the edge. The fill seam is therefore not yet checked on this build, and the script is listed as faulty.
