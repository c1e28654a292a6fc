R54 Release 1.6: R52's route with the rounding cluster brought back, and the respin with XOR2 gate area
======================================================================================================

R54 ran the body of ``make signoff THREADS=12 RECORD=1`` of commit 90ef761 in R52's clone, from the routed repair (``do-5_3_fillcell``, then the finish, the GDS and its base fill, the sign-off and own checks of the base, and the respin with its sign-off and checks), from 10:02.
Its inputs were R52's results through ``5_2_route.odb``: the flow files of commit 90ef761 differ from R52's commit 9488d33 only in ``flow/route_repair.tcl``, ``flow/cluster_restore.tcl`` and ``flow/respin.tcl``, which no earlier stage reads, so a one-piece build of commit 90ef761 at twelve threads gives the same results through detailed routing.

Routed repair
-------------

Every figure of the routed repair repeated R52's to the last digit: -0.854 ns routed before the repair, -0.143 ns estimated after the first repair, 36 setup buffers, 209 instances changed, -0.130 ns routed and extracted; the useful skew moved 46 clock pins and sized 6 cells, +0.001 ns estimated, -0.088 ns routed and extracted (TNS -0.521 ns, hold +0.049 ns).
The new last step (``flow/cluster_restore.tcl``) then found six cluster cells farther than 20 um from every truncation flop and moved each, with every other cell locked:

.. code-block:: text

   spare_round1_and2_9     24.1 um -> 10.8 um
   spare_round1_tielo_2    64.5 um ->  8.3 um
   spare_round1_and2_7     38.2 um -> 12.5 um
   spare_round1_and2_5     27.1 um -> 11.4 um
   spare_round1_and2_4     26.9 um -> 13.5 um
   spare_round1_tielo_1    57.3 um -> 10.6 um
   6 instances changed, 2 nets to route again; routed and extracted: -0.088 ns, TNS -0.520 ns, hold +0.048 ns

The stage ended at 10:38, and the finish, the GDS and the base fill at about 10:43.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 12 --record`` (10:43 to 10:53): SIGNOFF OPEN, every check passing but ``slack``, which fails on one item: setup in ``func`` at the slow corner, -0.088076 ns from ``u_acs.metric_copy[92]$_DFF_P_/Q`` to ``u_acs.mark_state[0]$_DFFE_PP_/D``, 16 of 10,259 endpoints, 0.5197 ns in all; ``lock`` N/A, since no lock lay beside the clone.
Setup at typical and fast +1.767 and +2.470 ns; hold +0.083, +0.133 and +0.048 ns at slow, typical and fast; shift setup +1.086 ns; electrical 0 pins over (worst slew 0.573 against 0.595 ns at survivor bank 3's ``A_ADDR[5]``, worst load 299.8 against 300 fF at ``u_align_b.capture_c0_q[25]``); clock slew 85.9 ps; port skew 0.166 ns on ``clk_core``; IR drop 0.256% (3.08 mV); power 142.7 mW; cell area 999,890 um2; wire 2,636,872 um; 73,440 placed cells; bench 16 of 16, gate-level 24 of 24, mutants 90% and 100%, coverage 99.44% of lines and 98.25% of branches.
The sign-off's mean clock arrival at slow was 1.960 ns for ``clk_core`` and 0.392 ns for ``clk_csr`` (1.249 and 0.248 ns at typical, 0.855 and 0.164 ns at fast), and its clock skew 0.934 ns.

The worst path:

.. code-block:: text

   u_acs.metric_copy[92]/CLK      2.099 ns   clkbuf_leaf_131_clk_core_loop
   u_acs.metric_copy[92]/Q        2.645 ns
   ... 40 stages of the best-state search, two o21ai_1 stages of 0.48 and 0.55 ns
   u_acs.mark_state[0]/D          8.656 ns
   u_acs.mark_state[0]/CLK        8.984 ns   clkbuf_leaf_0_clk_core_loop (1.841 ns in the cycle)
   uncertainty -0.210, reconvergence credit +0.128, setup -0.334: required 8.568 ns, slack -0.088 ns

Own checks of the base, all passed: the feed points equal the committed ones (246 VDD and 253 VSS crossings); every chain shifts (699 or 700 flops on chains 0 to 6, 42 on chain 7); the four-state reset simulation; the clock tree (``clk_core`` at its registers 1.513 to 2.446 ns at slow, skew 0.934 ns; the loop's 696 registers 1.579 to 2.011 ns, skew 0.432 ns; ``clk_csr`` 0.388 to 0.395 ns); spares 3.43% (34,310 of 999,890 um2), the farthest of 68,003 logic cells 43.7 um from a group, the rounding cluster 12 XOR2 and 11 AND2 within 20 um of the truncation flops (farthest 19.6 um), ``spare_csr_flop_0`` 3.9 um from ``u_csr_front.core_we`` on ``clknet_3_3__leaf_clk_csr``; every owned layer's density rule (lowest M4Fil.h 26.08%).

Respin
------

``make respin-synth respin`` on the base's final database, from about 10:59: the netlist changes kept all 186,352 instances' masters, origins and orientations and all 4,986 clock pins' nets, and touched 83 nets.
The rounding took the cluster's 12 XOR2s and 11 AND2s and moved 22 pins onto the XOR outputs; the sticky bit took ``spare_g27_flop_0`` (29.1 um from ``u_csr_regs.core_rdata[0]``) and 14 gates, and write data bit 0 took ``spare_csr_flop_0`` (3.9 um from ``u_csr_front.core_we``).
The read enable of read data bit 0, now searched with the core reset in its support, was found in the base (``net22375``, inverted); the write strobe was built from spares.
The detailed route left 0 violations.
The first antenna check found ``u_align_ctrl.overrun_event_q`` (2.11 times the limit), ``u_coef.trunc_value_q[9]`` (2.15), ``[10]`` (1.90) and ``[12]`` (1.90); the repair put both inputs of one spare XOR2 on each, 4.6 to 46.3 um from the violating pin, and the second check found none.
The change used 26 spare cells for the rounding and 17 for the sticky bit and write data bit 0.

``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 12 --record`` (11:16 to 11:25): SIGNOFF OPEN, every check passing but ``slack``: setup -0.086386 ns on the base's path (``metric_copy[92]`` to ``mark_state[0]``), 14 of 10,263 endpoints, 0.4958 ns in all.
Setup at typical and fast +1.768 and +2.471 ns; hold +0.081, +0.132 and +0.048 ns; shift setup +1.084 ns; ``frozen`` met with 0 changes in ports, clock tree, placement, base layers, pins, pin order and outline; equivalence against the flow's synthesis of the patched RTL passed; electrical as the base; port skew 0.171 ns; clock slew 85.9 ps; IR drop 0.256%; power 141.1 mW; bench 16 of 16 and gate-level 24 of 24 on the patched RTL and its netlists, mutants 86.7% and 95%, coverage 99.44% and 98.26%.

Respin checks (``make respin-checks``), all passed: the base-layer XOR found Activ, GatPoly, NWell, pSD and Cont, drawing and filler, identical (68 s); every chain shifts (chain 2 with 700 flops after ``spare_g27_flop_0``, chain 7 with 43 after ``spare_csr_flop_0``); the reset simulation; the clock tree (``clk_core`` skew 0.939 ns at slow, the loop's registers 0.432 ns); the spare check with spares in use; every owned layer's density rule (lowest M4Fil.h 26.05%); the feed points.
``make signoff``'s body ended with status 0 at 11:30, about 1 hour 28 minutes after the routed repair began.

Beside the checks
-----------------

On the base's GDS: the kit's density deck (``run_drc.py --density_only --density_thr=3``, 7 minutes) reported 26 violations, in the rules and counts of R51's and R49's runs (AFil.g, M4.j, M5.j and TM2.c over the whole box; AFil.g2 in 4 windows, M1Fil.h in 2, M2Fil.h to M5Fil.h in 4 each); ``make kit-drc-windows THREADS=3`` found no marker inside its three windows and passed; ``make -j2 handoff THREADS=3`` wrote the base's views and read them back (setup and input hold within 0.001 ns of the netlist at every corner; output hold high in the views by up to 0.879 ns at slow), exit 0; ``make pin-table`` rewrote the pin tables (the byte stream's pins sit lower on the west edge than in R46's tables); ``make image`` drew ``doc/layout.png``.
