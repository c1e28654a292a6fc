R45 The sign-off recipe of commits 9ab52fc and 1463561 from R39's routed database: the first final database since R33
====================================================================================================================

R44 stopped in the routed repair's buffer round on one antenna violation.
Commit 9ab52fc changes that round alone: a driver that is over its limits gets its next stronger size where the library has one, and only the others get a buffer.
This run took R39's results through detailed routing again (R44's copy of them, with R44's fill-stage results removed), in a checkout of commit 9ab52fc: ``make -q`` found ``5_2_route.odb`` up to date, and the body of ``make signoff`` ran without its two clean targets, at eight threads, from 18:57.
R42, the one-piece build of commit 1e796e0, had repeated R39 to the last digit through detailed routing, and the commits since change only the routed repair (``flow/route_repair.tcl``), its settings and the respin script, none of which runs before the fill stage.
The base's sign-off and own checks ran on commit 9ab52fc.
The respin then stopped in its antenna repair (below); commit 1463561 changes the respin script's choice of tap, and the respin with its sign-off and checks ran again on that commit in the same checkout.
It is therefore not a one-piece build.

The antenna violation of R44
----------------------------

A copy of R44's database after its first routed repair (``5_2_route_repair.odb``), run through the buffer round alone at eight threads, gave the same ``buf_4`` at ``u_align_b.capture_c0_q[24]$_DFF_P_/Q`` (320 fF against 300 fF on the extraction) and the same violation after its route.
Read from that database with OpenROAD's wire decoder, the net runs from the buffer at (1880, 688) um to the scan input ``u_align_b.write_c0_q[24]$_DFF_P_/SCD`` at (1873, 675) um and round an alignment SRAM to ``u_align_b.read_c0[24]$_DFF_P_/D`` at (1770, 463) um: west along y = 667 to 676 um on Metal3 from x = 1874 to 1283 um, then south and east on Metal2 to Metal5.
The buffer's output joins that Metal3 through a Metal4 segment from y = 675.4 to 688.8 um, so about 600 um of Metal3 at the scan input has no diffusion under it: the ratio of 535 against 200.
The first antenna repair put its diode ``ANTENNA_138`` at (1911.4, 688.0) um, 37 um from the scan input; the run was stopped in the route that followed.
Before the buffer the flip-flop itself drove the wire from beside the scan input, and the net met the rule.
A second copy, with commit 9ab52fc's change, gave the flip-flop ``sg13g2_sdfrbpq_2`` (0.6 pF limit) in place of ``sg13g2_sdfrbpq_1``, routed 6 nets again at six threads, and its first antenna check found none.

The routed repair
-----------------

The flow's own figures on the extraction scaled to the slow corner (``5_3_fillcell.log``):

.. code-block:: text

   step                                         worst setup    TNS        hold
   routed, extracted, before the repair         -1.218 ns      -61.5 ns   -0.041 ns
   repair_timing (changed nets estimated)       -0.208 ns      -7.6 ns    +0.052 ns
   routed (antenna checks 8, then 0 nets), extracted
                                                -0.304 ns      -32.2 ns   +0.055 ns
   buffer round 1: u_align_b.capture_c0_q[24]$_DFF_P_ resized to sg13g2_sdfrbpq_2,
   6 nets routed again, antenna check 0 nets    -0.304 ns      -32.2 ns   +0.055 ns
   buffer round 2: no driver violates

Every figure up to the buffer round equals R42's and R44's.
The fill stage took 45 minutes, fill, final report and GDS 7 more.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 8 --record`` (19:49 to 20:08): SIGNOFF OPEN, every check passing but ``slack``, which fails on one item.

.. code-block:: text

   setup, func, slow               -0.304 ns, 262 of 10027 endpoints, TNS -32.16 ns
                                   u_acs.g_state[0].g_candidate[3].metric_operand[8] to u_acs.metric_copy[39]
   setup, typical / fast, func     +1.733 / +2.457 ns
   setup, shift, slow              +1.477 ns
   hold, slow / typical / fast     +0.132 / +0.117 / +0.055 ns
   slew, capacitance, fanout       0 pins over at every corner in both modes
                                   worst slew u_mf_b.write_c0[24]$_DFF_P_/D 2.48 ns (at most 2.507)
                                   worst load u_align_b.capture_c1_q[22]$_DFF_P_/Q 294.4 fF (at most 300)
   clock slew at typical           58.9 ps
   port skew clk_core, slow, func  0.210 ns (at most 0.5)
   mean clock arrival, clk_core    1.922 / 1.227 / 0.841 ns at slow / typical / fast
   mean clock arrival, clk_csr     0.401 / 0.254 / 0.167 ns
   clock skew (sign-off's figure)  0.567 ns
   IR drop                         0.270% (3.24 mV, VSS)
   power, typical, workload        145.7 mW
   cell area                       997,446 um2, 73,216 placed cells, 46.5%
   wire length, vias               2,735,622 um, 421,609
   antenna, routing, drc, lvs      pass

Against R33: setup from -0.456 to -0.304 ns, failing endpoints from 518 to 262 and TNS from -81.1 to -32.2 ns, with 10,275 um2 less cell area and 257,176 um less wire.
Two electrical figures sit close to their limits and pass: a slew of 2.48 ns against 2.507 ns at ``u_mf_b.write_c0[24]$_DFF_P_/D`` and 294.4 fF against 300 fF at ``u_align_b.capture_c1_q[22]$_DFF_P_/Q``; neither net was traced.

The worst loop path
-------------------

``make loop-path`` on the final database with its extraction (slow corner, each corner's capacitance scale):

.. code-block:: text

   startpoint u_acs.g_state[0].g_candidate[3].metric_operand[8]$_DFF_P_, endpoint u_acs.metric_copy[39]$_DFF_P_, slack -0.304 ns
   launch clock at the register 2.027 ns, capture clock 1.826 ns after its edge
   common point clkbuf_0_clk_core_loop/X at 1.151 ns, reconvergence credit 0.121 ns, setup time 0.348 ns
   data: 72 pins, cell delay 6.569 ns, net delay 0.241 ns, wire 1877 um from pin to pin (Manhattan)
   bm_unit into the loop: setup -0.243 ns at slow; hold 0.200 ns at fast
   coef_unit into the loop: setup 2.874 ns at slow; hold 0.326 ns at fast
   the loop into surv_mem: setup 0.752 ns at slow; hold 0.065 ns at fast

The clock costs 0.08 ns of it (launch less capture less credit).
The data path crosses the array north and south twice: the register at (806, 357) um drives a ``buf_16`` and then a ``buf_2`` 368 um north at (784, 675) um (0.40 ns for that ``buf_2`` and its wire), the candidate logic runs at y = 600 to 690 um, a ``buf_8`` at (562, 686) um drives 384 um south to another ``buf_8`` at (548, 316) um (0.61 ns for the pair), and a ``nand3_1`` at (756, 335) um takes 0.503 ns into 180 um of wire to the buffer beside ``metric_copy[39]`` at (697, 217) um.
So about 1.5 ns of the path is buffers and wire that carry one state's candidate between the places where its comparison and its copy register sit; that placement, not the clock, is what remains to take on.

Own checks of the base
----------------------

All pass (20:08 to 20:17): every scan chain shifts on the final netlist (682 or 683 flops on chains 0 to 6, 42 on chain 7), the four-state reset simulation passes, the supply feed points equal the committed ones (246 VDD and 253 VSS crossings), and every owned layer's density rule is met (M4Fil.h 25.92% in its worst window, the lowest margin).
Spares: 3.42% of the standard-cell area, the farthest of 67,801 logic cells 42.9 um from a group; ``spare_csr_flop_0`` 4.0 um from ``u_csr_front.core_we`` on the ``clk_csr`` leaf ``clknet_3_0__leaf_clk_csr``.
Clock tree, now read on the final extraction: ``clk_core`` insertion 1.708 to 2.275 ns and skew 0.567 ns at the registers at slow (0.328 ns at fast); the loop's 696 registers 1.894 to 1.963 ns, skew 0.069 ns at slow; ``clk_csr`` 0.005 ns.

The kit's density deck
----------------------

``run_drc.py --density_only --density_thr=3`` on this build's base GDS (``saloum_det.gds``, after the fill), 13 minutes, exit 1.
It reads the 2,000 by 1,710 um box as a chip and reports 27 violations: the global minima of Activ (30.68%), Metal4 (29.79%), Metal5 (31.41%) and TopMetal2 (0%), and the windowed minima AFil.g2 (4 windows), M1Fil.h (2), M2Fil.h (4), M3Fil.h (4), M4Fil.h (5) and M5Fil.h (4).
Every window named reaches into the notch (x from 1,200 um, y from 1,026 um), from 10.9% to 85.5% of its area.
Taken over the L instead, from the deck's own layer areas: Activ 36.52%, Metal4 35.46%, Metal5 37.39%, and in the windows 27.43% (Metal4 in the window from (800, 400) to (1600, 1200) um, the lowest) to 48.88%, each within its limit; TopMetal2 is left to the chip.
On R22's GDS Metal2 and Metal3 had failed their global minima as well; here they read 37.98% and 36.93% over the box.

Kit's deck on windows
---------------------

``make kit-drc-windows THREADS=4`` on this build's base GDS: the seam and corner windows 0 markers away from a window's edge; the pins window the same 88 ``metal1_pin_Offgrid`` markers on the kit SRAM's own pin shapes as in R31 and R33; exit 1.

The respin
----------

The respin (``make respin-synth respin``, ``flow/respin.tcl`` on the base's final database) ran three times in the same checkout, at eight threads.

1. Commit 9ab52fc, 20:17 to 20:31: the netlist changes kept every instance's master, origin and orientation and every clock pin's net, and touched 80 nets; the detailed route of 41 of them left no violation, and the antenna check found 5 nets.
   The first was ``net25898``, a scan-enable copy to which the script had tied the sticky flop's scan enable (``spare_g18_flop_0/SCE``): the copy whose driver lay nearest the flop, which also fed ``scan_out_gate_5`` to ``_7`` at the block's edge. Routed again, it broke the rule at ``scan_out_gate_5/B`` (a cumulative Metal3 ratio of 400.7 against 200) and ``scan_out_gate_6/B`` (2.68 times the limit), and after one spare NAND2 its eight-load limit left no room for the second: ``[ERROR FLW-0960] respin: antenna net net25898 has no room for two more loads``.
2. Commit 1463561 takes the copy whose pins and the new load span the least, 20:45 to 21:07: the scan-enable copy no longer broke the rule, and the check found 2 nets, ``u_coef.trunc_value_q[1]`` (1.64 times the limit on Metal4 at ``_156822_/B1``) and ``trunc_value_q[6]`` (1.16 times). The first had five loads, so two NAND2s would have made nine: the same error.
3. Commit 46812db puts a spare XOR2, whose two inputs hold 1.8 times a NAND2's gate area, where NAND2s would break the fanout limit, 21:13 to 21:55: ``spare_g55_xor2_0`` went on ``trunc_value_q[1]`` (32.0 um from the gate) and ``spare_g90_nand2_0`` on ``trunc_value_q[6]`` (20.1 um), the nets were routed again, and the second check found none.

The third run's figures: the rounding used 23 spare cells, then 25 after the antenna repair, the sticky bit and write data bit 0 used 15; ``spare_g18_flop_0`` joined chain 2 and ``spare_csr_flop_0`` chain 7, both on their neighbours' clock nets; on global-route estimates the rounding's worst setup slack was +2.222 ns, the sticky bit's +3.902 ns and write data bit 0's +7.576 ns.

``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 8 --record`` (21:55 to 22:17): SIGNOFF OPEN, open on ``slack`` alone, with ``frozen`` met with 0 changes in ports, clock tree, placement, base layers, pins, pin order and outline, and no exception listed.

.. code-block:: text

   setup, func, slow               -0.304 ns, 262 of 10031 endpoints, TNS -32.17 ns, the base's worst path
   setup, typical / fast, func     +1.734 / +2.458 ns
   setup, shift, slow              +1.255 ns
   hold, slow / typical / fast     +0.121 / +0.115 / +0.048 ns
   electrical                      as the base: 0 pins over, the same worst slew and load
   clock slew, port skew clk_core  58.9 ps, 0.211 ns
   mutants, coverage (patched RTL) 86.7% and 95% in control; 99.4% of lines, 98.3% of branches
   IR drop, power                  0.270%, 144.0 mW
   wire length                     2,740,723 um

Own checks of the respin (22:17 to 22:33), all passing: the base-layer XOR found Activ, GatPoly, NWell, pSD and Cont identical, drawing and filler; every chain shifts (chain 2 with 683 flops, chain 7 with 43); the reset simulation passes; the clock tree check passes (``clk_core`` skew 0.562 ns at slow, the loop's registers 0.069 ns, ``spare_csr_flop_0`` on ``clknet_3_0__leaf_clk_csr``); the spare check accepts 40 spares in use (11 AND2, 12 XOR2, 2 flip-flops, 5 INV, 2 NOR2, 3 NAND2, 2 A21OI, 1 O21AI, and 1 XOR2 and 1 NAND2 as antenna gate area); the layer density passes (M4Fil.h 25.82% in its worst window).

Hand-off views
--------------

``make -j2 handoff THREADS=3`` on the base's database and on its respin's wrote every view and read them back, one after the other.
The hand-off parasitics gave the sign-off's slacks: setup -0.304 ns and hold +0.132 ns at slow in ``func``, setup +1.732 ns at typical and hold +0.055 ns at fast in the base; -0.304, +0.121, +1.733 and +0.048 ns in the respin.
Setup and input hold in the views agreed with the netlist within 0.001 ns at every corner in both; output hold read high in the views by up to 1.098 ns at slow, 0.684 ns at typical and 0.438 ns at fast in the base (1.103, 0.686 and 0.439 ns in the respin).
``make pin-table`` on the base's database left the pin tables unchanged.

Times
-----

Base: the fill stage with the routed repair 45 minutes, fill, final report and GDS 7, sign-off 19, own checks 9.
Respin: 42 minutes to its GDS in the third run, its sign-off 22 and its own checks 16.
The kit's density deck (13 minutes at three threads) and ``make kit-drc-windows`` ran beside the base's sign-off.
