R49 Release 1.4: the survivor banks at the south-west corner, both revisions from R48's detailed route
=====================================================================================================

Commit 67cb469 takes R48's floorplan (the survivor banks' lower row on the core's south edge) and makes the routed repair route again any net that the extraction gives in pieces.
Its files equal R48's through detailed routing, so this run took R48's results up to ``5_2_route.odb`` (synthesis of R46; floorplan, placement, tree and global route at four threads; detailed route at seven) and ran the rest of ``make signoff`` of commit 67cb469 at six threads in R48's checkout: ``do-5_3_fillcell`` to ``do-gds`` and the base-layer fill (09:25 to 10:42), ``make signoff-run RECORD=1``, ``loop-path`` and ``own-checks`` (to 11:18), then ``make respin-synth respin``, ``respin-signoff RECORD=1`` and ``respin-checks`` (to 12:39).
A one-piece ``make signoff THREADS=8`` of commit 67cb469 in a fresh clone was started beside it and stopped in its tree stage to free the machine; its global and detailed placement logs read R48's HPWL to the last digit (1,978,349,386 and 2,032,175.1 um), at eight threads against R48's four.

Routed repair
-------------

The extraction before the repair read -0.801 ns and named one partially annotated driver, ``spare_g431_tielo_0/L_LO``: the detailed route had written the wire of ``spare_g431_low_0`` as two trees that meet only where one ends on the other's middle, so the extraction gave the net two unjoined parts although the layout joins its nine pins (traced on R48's DEF).
Routed with the repair's 473 changed nets it came out the same; routed alone in the new round after the buffer rounds (10:17 to 10:32) it extracted whole, and the next annotation report named no driver.
The repair's slack figures are R48's: -0.165 ns routed and extracted, hold +0.054 ns.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 6 --record`` (10:42 to 11:05): SIGNOFF OPEN, every check passing but ``slack``; ``parasitics`` now passes (0 of 68,296 nets without parasitics).

.. code-block:: text

   setup, func, slow       -0.16547 ns, 78 of 10027 endpoints, TNS -3.645 ns (R46 -0.304 ns, 262, -32.2 ns)
                           u_acs.g_state[1].g_candidate[0].metric_operand[3] to u_acs.metric_copy[35]
   setup, typical, fast    +1.585 ns, +2.367 ns
   hold, slow/typ/fast     +0.159 / +0.124 / +0.054 ns
   shift setup, slow       +0.885 ns
   electrical              0 pins over; slew 0.559 against 0.595 ns at u_surv.g_bank[4] A_ADDR[6],
                           load 291 against 300 fF at u_align_b.capture_c0_q[31]/Q
   clock slew, typical     48.6 ps
   port skew, clk_core     0.210 ns at slow
   IR drop                 0.366% (VDD), 0.184% (VSS)
   power                   142.6 mW
   cell area, wire         985,914 um2, 2,608,344 um; 72,516 placed cells

The 78 failing endpoints (an OpenSTA session on the sign-off's database and slow extraction with the flow's constraints, which read the same -0.1655 ns and TNS -3.645 ns): 18 copy registers (worst -0.165 ns), 6 candidate operand registers (-0.127 ns) and 54 feedback registers (-0.102 ns).
The copy registers' own paths into the best-state search meet with +0.051 ns, so a later clock on them would not reach the others.
In the same session every cell on a failing path that the library has in a stronger size was tried one size up against the extraction, kept only where the worst slack held and the TNS improved: 85 cells, worst -0.123 ns, TNS -2.877 ns, as an estimate that leaves out the wires that the wider cells would need.
The library has only one size of ``o21ai``, ``xor2``, ``xnor2``, ``nand3``, ``a22oi`` and ``a221oi``, which give the worst path 2.0 of its 6.7 ns.

Own checks of the base, all passing: the committed feed points equal the routed ones; every chain shifts (682 or 683 flops on chains 0 to 6, 42 on chain 7); the reset simulation passes; the clock tree on the final extraction: ``clk_core`` insertion 1.761 to 2.403 ns, skew 0.642 ns at slow, the loop's 696 registers 0.063 ns; spares 3.44% of the standard-cell area, the farthest of 67,142 logic cells 43.1 um from a group; every owned layer's density rule is met.
``make loop-path``: the same path, launch 2.138 ns, capture 1.928 ns, credit 0.175 ns, cells 6.650 ns, nets 0.070 ns, 1,188 um of wire.

On the base's GDS: the kit's density deck (11:13) reported 26 violations (R46 27), in rules over the whole box and in windows reaching into the notch, as before; ``make kit-drc-windows`` found no marker inside the seam, corner and old pins windows, and none in a pins window at survivor bank 5's pin edge (680, 105 to 750, 175 um), which commit's Makefile now names; ``make -j2 handoff THREADS=3`` wrote the base's views and read them back (exit 0).
The 88 off-grid pin markers of earlier runs lay on the old window over a survivor bank's pins; no window of this run held them, which was not traced further.

The respin
----------

``make respin-synth respin`` (11:18 to 12:03), then ``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 6 --record``: SIGNOFF OPEN, open on ``slack`` alone; ``frozen`` met with 0 changes in ports, clock tree, placement, base layers, pins, pin order and outline; ``antenna`` passes.
Setup -0.16623 ns on 78 of 10,031 endpoints (TNS -3.704 ns), the base's path; typical and fast +1.585 and +2.367 ns; hold +0.160, +0.125 and +0.054 ns; shift setup +0.886 ns; IR drop 0.366%; power 141.0 mW; wire 2,611,872 um; mutants 86.7% and 95% in control on the patched RTL.
Own checks of the respin, all passing: the base-layer XOR finds every base layer identical; every chain shifts; the reset simulation passes; the clock tree check passes; the spare check accepts the spares in use; every owned layer's density rule is met.
The respin's hand-off views were not written.

Result
------

Both revisions gain 0.139 ns over release 1.3 and fail 78 endpoints instead of 262, all in the compare-select loop; neither signs off.
