R57 Commit 524b76e in one piece: the register handshake check on the RTL and the netlists
=========================================================================================

R57 ran ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 524b76e with an empty build folder, from 12:02.
That commit changes only the bench and the bench hunks of ``eco/second_stepping.patch`` against release 1.7 (commit b573da0): the register-port monitor fails when ``csr_ack`` falls at a rising edge of ``clk_csr`` that takes ``csr_req`` high, outside a register-port reset, and ``regs`` holds the request for one to four cycles after the acknowledge in four writes and read-backs of DRAIN_IDLE.
No file that the flow reads differs from b573da0, so the run is a one-piece build of release 1.7's RTL and flow, the first since R52.
The flow runs at twelve threads here, so its figures repeat only at twelve.

Stages of the base
------------------

.. code-block:: text

   stage                                          setup (ns, slow)           ends
   synthesis, floorplan, I/O placement                                       12:05
   global placement, resizing, detailed placement   -0.498 -> -0.033         12:12
   tree and its repairs                             -0.126                   12:25
   global route and its repair                      -1.545 -> -0.656         12:43
   detailed route (0 violations, 2,640,590 um)                               13:03
   routed repair: first repair, extracted           -0.854 -> -0.130         13:19
   useful skew, routed and extracted                -0.088 (TNS -0.521)      13:34
   rounding cluster (6 of 29 cells moved)           -0.088 (TNS -0.520)      13:35
   capture step, trials                             -0.003 (TNS -0.003)      14:03
   the same, routed and extracted                   -0.061                   14:08
   fill, final report, GDS, base-layer fill                                  14:14

Every figure above equals R52's through the detailed route and R56's from the routed repair on (R52 and R56 records), and the capture step kept the same 12 buffer sizes in the same order over its four passes.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 12 --record``: SIGNOFF OPEN, every check passing but ``slack``, which fails on one item: setup in ``func`` at the slow corner, -0.060813 ns from ``u_acs.metric_copy[104]$_DFF_P_/Q`` to ``u_acs.mark_state[0]$_DFFE_PP_/D``, 10 of 10,259 endpoints, 0.2041 ns in all.
``lock`` passed: the lock lay beside the clone.
Bench 16 of 16 and gate-level 24 of 24 with the new check, on the RTL and on the synthesized and final netlists; mutants 90% (27 of 30) and 100% (20 of 20) with the three survivors that the bench notes explain; coverage 99.44% of lines and 98.25% of branches.
``--record`` rewrote ``runs/signoff.csv`` with the same values as R56's, so the file did not change.
The other figures equal R56's: hold +0.0485 ns at fast, power 142.5 mW, cell area 999,655 um2, wire 2,636,901 um, clock skew 0.933 ns.

Own checks of the base, all passed, with R56's figures: every chain shifts (699 or 700 flops on chains 0 to 6, 42 on chain 7); the four-state reset simulation; the clock tree (``clk_core`` skew 0.933 ns at slow, the loop's 696 registers 0.472 ns); the spare check; every owned layer's density rule (lowest M4Fil.h 26.08%).

Respin
------

``make respin-synth respin`` on the base's final database, then ``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 12 --record``: SIGNOFF OPEN, every check passing but ``slack``: setup -0.057532 ns on the base's path, 9 of 10,263 endpoints, 0.1917 ns in all; hold +0.0515 ns at fast; ``frozen`` met; power 140.95 mW; bench 16 of 16 and gate-level 24 of 24 on the patched RTL and its netlists with the new check; mutants 86.7% and 95%; coverage 99.44% and 98.26%.
Respin checks (``make respin-checks``), all passed: the base-layer XOR found every base layer identical (54 s); every chain shifts; the reset simulation; the clock tree; the spare check with spares in use; every owned layer's density rule (lowest M4Fil.h 26.07%); the feed points (246 VDD and 253 VSS crossings).
``make signoff`` ended at about 15:05, with exit status 0.

Beside the checks
-----------------

The kit's density deck, ``make kit-drc-windows``, the hand-off views and the layout picture were not run on R57's GDS; R56's stand for the layout that R57 repeated.
