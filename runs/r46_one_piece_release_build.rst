R46 One-piece build of release 1.3: ``make signoff`` of commit d6a64ec in a fresh clone
=========================================================================================

R45 gave release 1.3's figures from R39's results through detailed routing, with its base and its respin on different commits.
This run built commit d6a64ec, whose flow, scripts and RTL equal those of commit 46812db (the release), in one piece: a fresh clone with an empty build folder, ``make signoff THREADS=8 RECORD=1``, from 02:57.

Stages
------

The flow's own figures (estimates up to the routed repair, which reads the extraction scaled to the slow corner):

.. code-block:: text

   stage                                           worst setup            hold       time
   synthesis, floorplan, I/O placement                                               4 minutes
   global placement, resizing, detailed placement                                     12 minutes
   tree, its three repairs                         -0.117 / -0.058 / -0.102 ns        19 minutes
   global route, before and after its repair       -1.051 / -0.613 ns     -0.305 ns   17 minutes
   detailed route                                                                     58 minutes
   routed repair (fill stage)
     routed, extracted, before the repair          -1.218 ns              -0.041 ns
     repair_timing (changed nets estimated)        -0.208 ns              +0.052 ns
     routed (antenna checks 8, then 0 nets), extracted
                                                   -0.304 ns              +0.055 ns
     buffer round 1, 6 nets routed, antenna check 0 nets; round 2: no driver violates
                                                   -0.304 ns              +0.055 ns   54 minutes
   fill, final report, GDS, base-layer fill                                           9 minutes

Every figure equals R42's through global route and R45's in the routed repair.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 8 --record`` (05:49 to 06:16): SIGNOFF OPEN, every check passing but ``slack``, which fails on one item: setup in ``func`` at the slow corner, -0.30438 ns, ``u_acs.g_state[0].g_candidate[3].metric_operand[8]$_DFF_P_/Q`` to ``u_acs.metric_copy[39]$_DFF_P_/D``, 262 of 10,027 endpoints, 32.16 ns in all.
Every other figure read from its report equals R45's: setup +1.733 and +2.457 ns at typical and fast; hold +0.132, +0.117 and +0.055 ns; slew 2.48 against 2.507 ns at ``u_mf_b.write_c0[24]$_DFF_P_/D`` and load 294.4 against 300 fF at ``u_align_b.capture_c1_q[22]$_DFF_P_/Q``, 0 pins over; clock slew 58.856 ps; port skew 0.210 ns on ``clk_core``; IR drop 0.270% (VSS) and 0.243% (VDD); power 145.71 mW; cell area 997,446 um2; wire length 2,735,622 um; 52,470 cells after synthesis.
The ``--record`` left ``runs/signoff.csv`` unchanged, and ``make image`` on the final database wrote ``doc/layout.png`` byte for byte as R45's.
The ``lock`` check read N/A, since the clone had no specification lock beside it.

The two electrical figures near their limits, traced on the final database with its extraction (slow corner):

- ``u_mf_b.write_c0[24]$_DFF_P_/D`` at (1769, 690) um, a write-data register held in path B's macro channel, is driven by an ``xnor2_1`` of the filter at (1761, 905) um, north of the upper macro: 215 um of wire, 0.192 pF.
- ``u_align_b.capture_c1_q[22]$_DFF_P_/Q`` at (1836, 708) um, in the same channel, drives ``u_align_b.read_c1[22]$_DFF_P_/D`` at (1774, 478) um below the lower macro and the scan input beside it: 0.289 pF of wire.

Both are registers at path B's SRAM pins whose other end lies across a macro of the pair.

Own checks of the base
----------------------

All pass (06:16 to about 06:20), with R45's figures: the committed feed points equal the routed ones; every chain shifts on the final netlist (682 or 683 flops on chains 0 to 6, 42 on chain 7); the four-state reset simulation passes; the clock tree on the final extraction reads ``clk_core`` insertion 1.708 to 2.275 ns and skew 0.567 ns at the registers at slow, the loop's 696 registers 1.894 to 1.963 ns (0.069 ns); spares 3.42% of the standard-cell area, the farthest of 67,801 logic cells 42.9 um from a group, ``spare_csr_flop_0`` 4.0 um from ``u_csr_front.core_we`` on ``clknet_3_0__leaf_clk_csr``; every owned layer's density rule is met.

``make loop-path`` on the final database with its extraction gave R45's worst loop path to the picosecond: ``metric_operand[8]`` of state 0's fourth candidate to ``metric_copy[39]``, slack -0.304 ns, launch 2.027 ns, capture 1.826 ns, credit 0.121 ns, cells 6.569 ns, nets 0.241 ns, 1,877 um of wire.

Beside the base's checks, on its GDS: the kit's density deck (``run_drc.py --density_only --density_thr=3``, 16 minutes) reported the same 27 violations as on R45's, in the same rules (AFil.g, AFil.g2 in 4 windows, M1Fil.h in 2, M2Fil.h, M3Fil.h and M5Fil.h in 4 each, M4Fil.h in 5, M4.j, M5.j and TM2.c); ``make kit-drc-windows THREADS=3`` found 0 markers inside the seam and corner windows and the 88 ``metal1_pin_Offgrid`` markers of the kit SRAM in the pins window, and exited with its FAIL, as on R45's.
``make handoff THREADS=3`` wrote the base's views and read them back: setup -0.304 ns and hold +0.132 ns at slow, setup +1.732 ns at typical and hold +0.055 ns at fast in ``func``; setup and input hold within 0.001 ns of the netlist at every corner, output hold high in the views by up to 1.098, 0.684 and 0.438 ns at slow, typical and fast.
``make pin-table`` left the pin tables unchanged.

The respin
----------

``make respin-synth respin`` on the base's final database, from about 06:20: the netlist changes kept all 185,522 instances' masters, origins and orientations and all 4,870 clock pins' nets, touched 80 nets and routed 41 with no violation; the antenna check found ``u_coef.trunc_value_q[1]`` (1.64 times the limit) and ``trunc_value_q[6]`` (1.16 times), the repair put ``spare_g55_xor2_0`` and ``spare_g90_nand2_0`` on them, and the second check found none.
The rounding used 23 spare cells, 25 after the antenna repair, and the sticky bit with write data bit 0 used 15; ``spare_g18_flop_0`` joined chain 2 and ``spare_csr_flop_0`` chain 7 on their neighbours' clock nets.
All of it is R45's third respin run, line for line in these figures.

``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 8 --record``: SIGNOFF OPEN, open on ``slack`` alone, ``frozen`` met with 0 changes in ports, clock tree, placement, base layers, pins, pin order and outline.
Setup -0.30439 ns on 262 of 10,031 endpoints (32.17 ns in all), the base's path; typical and fast +1.734 and +2.458 ns; hold +0.121, +0.115 and +0.048 ns; shift setup +1.255 ns; clock slew 58.856 ps; port skew 0.211 ns; IR drop 0.270%; power 144.04 mW; wire 2,740,723 um; mutants 86.7% and 95% in control, coverage 99.4% of lines and 98.3% of branches on the patched RTL.
The ``--record`` left ``runs/signoff.csv`` unchanged.

Own checks of the respin, all passing: the base-layer XOR found Activ, GatPoly, NWell, pSD and Cont identical, drawing and filler; every chain shifts (chain 2 with 683 flops, chain 7 with 43); the reset simulation passes; the clock tree check passes (``clk_core`` skew 0.562 ns at slow, the loop's registers 0.069 ns, ``spare_csr_flop_0`` on ``clknet_3_0__leaf_clk_csr``); the spare check accepts 40 spares in use; every owned layer's density rule is met (M4Fil.h 25.82% in its worst window).
``make signoff`` ended with status 0 at 07:47, 4 hours 50 minutes after it started.

``make -j2 handoff FLOW_VARIANT=respin THREADS=4`` wrote the respin's views and read them back: setup -0.304 ns and hold +0.121 ns at slow, setup +1.733 ns at typical and hold +0.048 ns at fast in ``func``; setup and input hold within 0.001 ns of the netlist, output hold high in the views by up to 1.103, 0.686 and 0.439 ns, as in R45.

Result
------

Release 1.3 is built in one piece, and the build repeats R45 in every figure that was read, in both revisions.
It does not sign off: both revisions stay open on setup at the slow corner alone, in the compare-select loop (R47 and R48 take that on).

