R13 Clean rebuild and whole sign-off
====================================

``make signoff THREADS=8 RECORD=1`` ran on a fresh clone of commit ff28b28, with an empty ``build/``.
It rebuilt variant ``base`` from synthesis to the filled GDS, ran ``signoff run signoff/saloum_det.toml`` over every check in both modes, then the project's own checks.
It took 2 h 33 min: about 2 h of flow, 26 min of sign-off and 7 min of own checks.
The sign-off's ``lock`` check found no locked limits beside the clone and compared nothing; ``signoff run --only lock`` on the same clone, with the locked limits in place, is reported below.

Flow
----

Stage times are the flow's own, at eight threads.

.. code-block:: text

   synthesis             2 min    52,470 logic cells, 4,820 flops (size check)
   floorplan             2 min
   global placement      8 min    scan stitching: 8 chains, every scan port buffered
   resize, legalize      7 min    spare groups placed before legalization
   clock tree           14 min    repair: setup -0.273 ns (placement parasitics, estimate),
                                  hold +0.101 ns with 449 buffers
   global route         20 min    first route: setup -1.099 ns, hold -0.116 ns, no overflow;
                                  repair_design: 128 buffers in 98 nets;
                                  setup repair: -0.749 ns; second route: no overflow,
                                  21.37% of capacity, setup -0.861 ns, hold -0.099 ns
                                  (global-route parasitics, estimates)
   detailed route       55 min    0 violations, 2,969,896 um of wire, 417,054 vias
   fill, report         10 min    density fill on Metal1 to Metal5, 22 shapes removed at pins
   base fill             scripts/base_fill.py on the streamed layout

Up to the end of global route the run matched variant ``t1`` of R12, figure for figure: the flow repeats exactly from the same netlist and floorplan.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL saloum_det (not signed off): 25 passed; failed: electrical;
   open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

``electrical`` failed on one item only: the pending row for ``port_buffers`` had nothing left under it, since every scan port now has its buffer, and the check asks for the row to go.
The row is gone, and ``signoff run --only lock,electrical,slack,clocks`` on the same results with the new pending list reads ``electrical`` as open (below).
Every other miss is on the pending list:

.. code-block:: text

   setup/func/slow    -1.387 ns, 689 of 10,027 endpoints, 267.7 ns in all
                      worst u_surv.stage_bank[0][12] -> u_surv.pointer_state[0][6]:
                      place25300 (buf_1) drives 233 fF and _186732_ (o21ai_1) 245 fF, 3.25 ns;
                      the compare-select loop follows at -1.084 ns
   setup/shift/slow   +0.687 ns
   setup typ, fast    +1.548, +2.232 ns (func)
   hold slow          -0.045 ns, 9 endpoints, at u_align_a.u_ram_c0.u_macro/A_DIN[14]
   hold typ           +0.024 ns
   hold fast          -0.029 ns, 1 endpoint, at u_acs.metric_copy[130]/SCD
   clock slew (typ)   216 ps at 5 of 4,824 register clock pins, worst u_acs.surv_frame_start
   slew (slow)        86 pins over, worst 4.13 ns at u_mf_b.write_c0[21]/D; 1 pin at typical
   capacitance (slow) 22 pins over, worst 393.6 fF at place26149/X (300 fF),
                      154.8 fF at u_align_b.u_ram_c0.u_macro/B_DOUT[17] (64 fF)

Passed: design, bench (16 of 16, 139.77 Mb/s), coverage (99.4% of lines, 98.3% of branches), mutants (90%, 95%), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (router 0 violations, no opens or shorts), antenna, power (145.95 mW), ir (0.319%, 3.83 mV), drc (the kit's main rules; extra rules not run), lvs, corners, parasitics, sdc, constrained, exceptions, goals.
``record`` wrote 15 figures to ``runs/signoff.csv`` (``--record``), so it compared nothing.
Placed cells 74,085, cell area 1,005,042 um2, utilization 46.7% of the core's bounding box, wire 2,969,896 um.

Against R11, the repair at global route moved hold from -0.156 to -0.045 ns, cleared slew and capacitance at most of path B's pins (139 to 86 pins over slew at slow, 74 to 22 over capacitance), and the scan-port buffers cleared ``port_buffers``.
Setup is worse, -1.387 against -1.267 ns: the worst path is now in the survivor unit, through two cells that drive long routed nets, which nothing repairs after the second global route.

Own checks
----------

.. code-block:: text

   power_sources      the committed feed points match the routed straps (cmp)
   final-scan-shift   SCAN PASS, chains of 682, 682, 682, 683, 683, 683, 683 and 42 flops
   netlist-reset      passed, 0 byte_data and 22 csr_rdata bits unknown at most after release
   clock-tree         passed; clk_core skew 0.683 ns at slow, insertion 2.064 to 2.747 ns
                      (global-route parasitics, estimates); every 2P macro's clocks on one net
   final-scan-spares  passed; spares 3.43%, farthest logic cell 41.4 um from a group,
                      rounding cluster within 13.0 um of the 13 truncation flops
   layer-density      FAIL 1 rule: M2Fil.h 24.19% against 25% in the window
                      (400,400)-(1200,1200); every other rule met

Lock and pending list
---------------------

``signoff run signoff/saloum_det.toml -D variant=base --only lock,electrical,slack,clocks`` on the same clone, with the locked limits in place and the new ``signoff/pending``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  electrical   9 of 19 items passed
   OPEN  slack        25 of 30 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL saloum_det (not signed off): 1 passed; open: slack, clocks, electrical

With the stale row removed, every miss of the whole run and of the own checks stands in ``signoff/pending``, the density window as the project's own ``layer-density`` row.
``runs/signoff.csv`` holds the figures that the whole run recorded.
