R26 One clean build of both revisions
=====================================

R26 is the first ``make signoff`` that ran in one piece from a fresh clone, with an empty ``build/``, through the base, its sign-off and own checks, and on into the second stepping's respin of the new base.
It ran ``make signoff THREADS=8 RECORD=1`` on commit 7ee19d4, whose files equal those of 083129f: R22's flow, checks and RTL, and the respin's antenna repair (R19).
Nothing was stopped, resumed or changed by hand.

Base
----

Stage times are the flow's own at eight threads, on a machine that ran other jobs beside it, so longer than R22's.
Every figure that both runs print agreed with R22's, which was built in four pieces (its record).

.. code-block:: text

   synthesis                  2 min
   floorplan                  2 min
   global placement           9 min
   resize, legalize           8 min
   clock tree                43 min    setup repair -1.513 -> -0.721 ns, as R22
   global route              29 min    first route -1.528 ns, after repair -1.001 ns, as R22
   detailed route            70 min    0 violations after three antenna rounds, as R22
   routed repair, fillers    25 min    337 instances changed, 942 nets routed again;
                                       -1.095 ns (TNS -186.3 ns), hold +0.048 ns, as R22

``signoff run signoff/saloum_det.toml --record``:

.. code-block:: text

   SIGNOFF OPEN saloum_det (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   setup/func/slow    -1.0953 ns, u_acs...g_candidate[3].metric_operand[0] to
                      u_acs...g_candidate[1].metric_operand[13] (as R22)
   slew (slow)        59 pins over, worst 3.978 ns at u_mf_b.write_c0[22]/D (at most 2.507)
   capacitance        20 pins over at slow, worst 358.1 fF at u_align_b.capture_c0_q[28]/Q;
                      1 at typical, 320.7 fF at the same pin

Both open items stand in ``signoff/pending`` with their figures and causes.
``record`` wrote its 15 figures to ``runs/signoff.csv`` and left the file unchanged: synthesized cells 102,230, cell area 1,014,400 um2, wire 3,022,400 um, power 154.33 mW, setup -1.0953 ns, hold +0.048 ns, 20,128 timed endpoints, 10 exceptions over 448 endpoints.
The mutation check drew the same mutants as in R22; the bench of this commit caught 27 of 30 and 19 of 20 in control logic.

Own checks
----------

``make own-checks`` on the same results, all passed, each figure as in R22:

.. code-block:: text

   power_sources      the committed feed points equal those of the routed straps (cmp)
   final-scan-shift   SCAN PASS on every chain
   netlist-reset      passed, 0 byte_data and 22 csr_rdata bits unknown at most after release
   clock-tree         passed; clk_core skew 0.830 ns at slow, insertion 2.199 to 3.029 ns;
                      loop registers (696) 0.506 ns at slow, 0.404 ns at fast (estimates)
   final-scan-spares  passed; chains of 682 or 683 flops and 42 on clk_csr; spares 3.38%,
                      farthest logic cell 42.0 um from a group; rounding cluster within
                      19.2 um of the 13 truncation flops, which lie within 22.6 um of their
                      centroid; status-bit spare flop 20.7 um from u_csr_regs.core_rdata[0]
   layer-density      passed; M2Fil.h 30.37% in the window (400,400)-(1200,1200)

Second stepping
---------------

``make respin-synth respin`` then rebuilt the respin from this base with the antenna repair: 23 spare cells for the rounding and 15 for the sticky bit before the antenna loads, every one of the 191,156 instances keeping its master, origin and orientation, the sticky bit's spare flop on chain 1 (683 flops) and write data bit 0's on chain 7 (43 flops).
The detailed route of the touched nets ended with 0 violations and 6 antenna nets, which the stage repaired with spare NAND2 inputs; the second route ended with 0 violations and no antenna net, and the rounding then used 27 spare cells and the sticky bit 19, as in R19.

``signoff run signoff/saloum_det_respin.toml --record``:

.. code-block:: text

   SIGNOFF OPEN saloum_det_respin (not signed off): 28 passed; open: slack, electrical;
   not applicable: rebuilt, levels, faults, record

   frozen             passed, with the one listed exception (write data bit 0's flop)
   antenna            passed
   setup/func/slow    -1.0951 ns, 664 of 10,031 endpoints, 187.4 ns in all (R19: -1.0951)
   slew (slow)        59 pins over, worst 3.978 ns at u_mf_b.write_c0[22]/D, as the base
   capacitance        19 pins over at slow, worst 362.1 fF at u_align_b.capture_c0_q[28]/Q;
                      1 at typical, 324.2 fF

``record`` changed two of the respin's figures in ``runs/signoff.csv``: setup -1.09579 (R24) to -1.09514 ns, wire 3,027,460 to 3,027,550 um.
``make respin-checks`` then passed in full: the base-layer XOR found every base layer identical (7 layers, 101 s), the scan shift passed on every chain with chain 1 at 683 flops and chain 7 at 43, the four-state reset simulation, the clock tree check, the spare and chain check (46 spare cells in use, 8 of them NAND2 antenna loads) and the layer density passed.
``make signoff`` ended there, having run every step of both revisions; its status is a failure because both sign-offs are open.
