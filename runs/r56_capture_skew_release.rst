R56 Release 1.7: R52's route with the capture step, and the respin on it
========================================================================

R56 ran the body of ``make signoff THREADS=12 RECORD=1`` of commit b573da0 in a copy of R52's clone, from the routed repair (``do-5_3_fillcell``, then the finish, the GDS and its base fill, the sign-off and own checks of the base, and the respin with its sign-off and checks), from 15:14.
Its inputs were R52's results through ``5_2_route.odb``: the flow files of commit b573da0 differ from R52's commit 9488d33 only in ``flow/route_repair.tcl``, ``flow/cluster_restore.tcl``, ``flow/capture_skew.tcl``, ``flow/respin.tcl`` and the routed repair's settings in ``flow/config.mk``, which no earlier stage reads.

Routed repair
-------------

Every figure up to the capture step repeated R54 to the last digit: -0.854 ns routed before the repair, -0.130 ns after the first repair, -0.088 ns (TNS -0.521 ns) after the useful skew, and -0.088 ns (TNS -0.520 ns, hold +0.048 ns) after the six cells of the rounding cluster were brought back, at 15:50.
The capture step (``flow/capture_skew.tcl``) then read, on that extraction:

.. code-block:: text

   pass 1  clkbuf_5_0__f_clk_core_loop      buf_16 -> buf_8   -0.0597 / -0.230   (above mark_state[0])
           clkbuf_leaf_156_clk_core_loop    buf_16 -> buf_4   -0.0597 / -0.182   (mark_state[1])
           clkbuf_leaf_96_clk_core_loop     buf_16 -> buf_2   -0.0494 / -0.123   (metric_copy[142])
           saloum_clkleaf_48                buf_8  -> buf_4   -0.0494 / -0.110   (metric_copy[66])
           clkbuf_leaf_7_clk_core_loop      buf_16 -> buf_4   -0.0494 / -0.092
           clkbuf_leaf_17_clk_core_loop     buf_16 -> buf_8   -0.0494 / -0.088
           place21464 (on a failing path)   buf_8  -> buf_2   -0.0383 / -0.077
           rebuffer25826                    buf_4  -> buf_2   -0.0382 / -0.073
           place20606                       buf_4  -> buf_2   -0.0346 / -0.062
           place20903                       buf_2  -> buf_1   -0.0346 / -0.062
   pass 2  clkbuf_leaf_0_clk_core_loop      buf_16 -> buf_4   -0.0274 / -0.027   (mark_state[0])
           clkbuf_5_5_0_clk_core_regs       buf_16 -> buf_8   -0.0082 / -0.008   (metric_copy[103])
   pass 3  clkbuf_leaf_0_clk_core_loop      buf_4  -> buf_2   -0.0034 / -0.003
   pass 4  nothing
   (worst setup / total negative slack in ns after each kept size; worst hold +0.0485 ns throughout)
   12 buffers resized, no cell moved, 21 nets routed again, 0 violations, 0 antenna violations
   routed and extracted: -0.061 ns, TNS -0.206 ns, hold +0.049 ns

The trials repeated R55's trial cs7 on a copy of R54's database to the last digit, and the step ended at 16:18.
cs7's routed extraction read -0.004 ns, TNS -0.004 ns; R56's read -0.061 ns, TNS -0.206 ns.
Its detailed route of the 21 nets left 1,173 violations after the first pass against 470 in cs7, and 2,636,900 um of wire at the end against 2,636,891 um; which of the rerouted clock nets' routes made the difference was not traced.
The finish, the GDS and the base fill ended at 16:22.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 12 --record``: SIGNOFF OPEN, every check passing but ``slack``, which fails on one item: setup in ``func`` at the slow corner, -0.060813 ns from ``u_acs.metric_copy[104]$_DFF_P_/Q`` to ``u_acs.mark_state[0]$_DFFE_PP_/D``, 10 of 10,259 endpoints, 0.2041 ns in all; ``lock`` N/A, since no lock lay beside the clone.
Setup at typical and fast +1.766 and +2.461 ns; hold +0.083, +0.133 and +0.049 ns at slow, typical and fast; shift setup +1.085 ns; electrical 0 pins over (worst slew 0.573 against 0.5952 ns at survivor bank 3's ``A_ADDR[5]``, worst load 299.8 against 300 fF at ``u_align_b.capture_c0_q[25]``); clock slew 86.2 ps at ``u_acs.metric_copy[104]`` at typical; port skew 0.164 ns on ``clk_core``; IR drop 0.256% (3.08 mV); power 142.5 mW; cell area 999,655 um2; 73,440 placed cells; bench 16 of 16, gate-level 24 of 24, mutants 90% and 100%, coverage 99.44% of lines and 98.25% of branches.
The sign-off's mean clock arrival at slow was 1.962 ns for ``clk_core`` and 0.392 ns for ``clk_csr`` (1.250 and 0.248 ns at typical, 0.855 and 0.164 ns at fast), and its clock skew 0.933 ns.

The worst path:

.. code-block:: text

   u_acs.metric_copy[104]/CLK     1.962 ns
   u_acs.mark_state[0]/D          8.585 ns   (6.62 ns of cells and wire through the best-state search)
   u_acs.mark_state[0]/CLK        9.056 ns   clkbuf_leaf_0_clk_core_loop, a buf_2 (1.913 ns in the cycle)
   uncertainty -0.210, reconvergence credit 0.000, setup -0.322: required 8.524 ns, slack -0.061 ns

In the sign-off's report the next failing endpoints were ``mark_state[1]`` (-0.059 ns, from the same launch) and three operand registers of state 0's second candidate, from ``metric_operand[4]`` of state 1's fourth candidate (-0.029, -0.020 and -0.009 ns).

Own checks of the base, all passed: the feed points equal the committed ones (246 VDD and 253 VSS crossings); every chain shifts (699 or 700 flops on chains 0 to 6, 42 on chain 7); the four-state reset simulation; the clock tree (``clk_core`` at its registers 1.513 to 2.446 ns at slow, skew 0.933 ns; the loop's 696 registers 1.577 to 2.049 ns, skew 0.472 ns; ``clk_csr`` 0.388 to 0.395 ns); spares 3.43% (34,310 of 999,655 um2), the farthest of 68,003 logic cells 43.7 um from a group, the rounding cluster 12 XOR2 and 11 AND2 within 20 um of the truncation flops (farthest 19.6 um), ``spare_csr_flop_0`` 3.9 um from ``u_csr_front.core_we`` on ``clknet_3_3__leaf_clk_csr``; every owned layer's density rule (lowest M4Fil.h 26.08%).

Respin
------

``make respin-synth respin`` on the base's final database, after the base's checks: the netlist changes kept all 4,986 clock pins' nets and touched 83 nets, and after routing all 186,371 instances kept their masters, origins and orientations.
The rounding took the cluster's 12 XOR2s and 11 AND2s; the sticky bit took ``spare_g27_flop_0`` (29.1 um from ``u_csr_regs.core_rdata[0]``) and 14 gates, and write data bit 0 took ``spare_csr_flop_0`` (3.9 um from ``u_csr_front.core_we``); the read enable of read data bit 0 was found in the base (``net22375``, inverted) and the write strobe built from spares.
The detailed route left 0 violations.
The first antenna check found ``u_coef.trunc_value_q[9]`` (2.15 times the limit), ``[10]`` (1.90), ``[12]`` (1.90) and ``[5]`` (1.37); the repair put both inputs of one spare XOR2 on each, 3.4 to 46.3 um from the violating pin, and the second check found none.
``u_align_ctrl.overrun_event_q``, which took one in R54, met the rule this time.
The change used 27 spare cells for the rounding and 16 for the sticky bit and write data bit 0.

``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 12 --record``: SIGNOFF OPEN, every check passing but ``slack``: setup -0.057532 ns on the base's path (``metric_copy[104]`` to ``mark_state[0]``), 9 of 10,263 endpoints, 0.1917 ns in all.
Setup at typical and fast +1.767 and +2.461 ns; hold +0.081, +0.138 and +0.052 ns; shift setup +1.083 ns; ``frozen`` met with 0 changes in ports, clock tree, placement, base layers, pins, pin order and outline; equivalence against the flow's synthesis of the patched RTL passed; electrical as the base; port skew 0.167 ns; clock slew 86.2 ps; IR drop 0.256%; power 140.9 mW; bench 16 of 16 and gate-level 24 of 24 on the patched RTL and its netlists, mutants 86.7% and 95%, coverage 99.44% and 98.26%.

Respin checks (``make respin-checks``), all passed: the base-layer XOR found Activ, GatPoly, NWell, pSD and Cont, drawing and filler, identical (51 s); every chain shifts (chain 2 with 700 flops after ``spare_g27_flop_0``, chain 7 with 43 after ``spare_csr_flop_0``); the reset simulation; the clock tree (``clk_core`` skew 0.939 ns at slow, the loop's registers 0.471 ns); the spare check with spares in use; every owned layer's density rule (lowest M4Fil.h 26.07%); the feed points.
``make signoff``'s body ended at 17:05, about 1 hour 51 minutes after the routed repair began.

Beside the checks
-----------------

On the base's GDS: the kit's density deck (``run_drc.py --density_only --density_thr=2``, 7 minutes) reported 26 violations, in the rules and counts of R54's, R51's and R49's runs (AFil.g, M4.j, M5.j and TM2.c over the whole box; AFil.g2 in 4 windows, M1Fil.h in 2, M2Fil.h to M5Fil.h in 4 each); ``make kit-drc-windows THREADS=2`` found no marker inside its three windows and passed; ``make image`` drew ``doc/layout.png``.
The hand-off views of R56 were not written, and the pin tables were not regenerated: no cell or pin near the block's edge moved, since the capture step only resized cells in place.
