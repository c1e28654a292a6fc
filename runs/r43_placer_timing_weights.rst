R43 The placer's timing weights with the unread ports left out, judged at global route
=======================================================================================

Since R13 every global placement has logged ``[INFO GPL-0106] Timing-driven: worst slack -1e-08`` in both of its timing-driven passes.
The figure is in seconds: -10 ns.
The placer weights each net by where its slack lies between that worst net's and the slack of the last net in its worst tenth, up to a weight of 1.9, so a worst net at -10 ns leaves every real path almost unweighted.

Cause
-----

On R37's global placement (``3_3_place_gp.odb``) the resizer's own slack search (``rsz::find_resize_slacks``, as the placer calls it) ranks 5,313 nets, and its first 22 are the register interface's unread write-data inputs ``csr_wdata[0]`` to ``[5]`` and ``[16]`` to ``[31]``, each at -10.000 ns:

.. code-block:: text

   0  csr_wdata[0]   -9.99999993922529e-9
   ...
   22 _052457_        -1.7602408419747917e-10
   23 rst_core_n      -1.760237788861474e-10
   26 u_acs.metric_copy_next[54]   -1.0416290052717159e-10

A port that reaches no cell has no required time, and the slack reported at it is minus its input delay (10 ns on ``clk_csr``).
The base reads none of these bits (the respin takes bit 0), and the eight scan inputs reach no cell until the stitch after global placement.
OpenSTA's path report finds no path through them.
In that ranking the compare-select loop's nets sit at about -0.10 ns, so they got a weight of about 1.03.

The variant
-----------

A change to ``flow/pre_global_place.tcl``, not committed, removed the input delays of every input port whose net has no cell load, in the global placement session only, one ``unset_input_delay -clock`` for each clock, since ``unset_input_delay`` without ``-clock`` leaves the delay in place.
It found 30 such ports (the 22 write-data bits and ``scan_in[0]`` to ``[7]``), and the placer's passes then read ``worst slack -1.0133241e-09`` and ``-6.522318e-10``.
Variant A ran global placement, resizing, detailed placement, the tree and global route (``make do-3_3_place_gp`` to ``do-5_1_grt``) at four threads on copies of R42's floorplan and I/O placement (``3_2_place_iop.odb``, the same file as R39's); R42 is the reference, since its stages repeat R39's and R37's to the last digit across four and eight threads (R38).
Variant B added ``-timing_driven_net_weight_max 5``; its repair after the tree matched A's line by line, so the option has no effect in this OpenROAD build (as R34's E8 found), and B was stopped.

.. code-block:: text

                                                  R42 (reference)                  A (unread ports left out)
   detailed placement, ideal clocks (estimate)
     u_acs worst                                  -1.113 ns (metric_copy[44])      -0.888 ns (metric_copy[36])
     u_align_ctrl worst                           +0.149 ns                        -1.130 ns (idle_count[3])
     design worst, TNS                            -1.113 ns, -149.7 ns             -1.130 ns, -147.0 ns
   after the tree, after both repairs             -0.102 ns                        -0.330 ns
   global route, before and after its repair      -1.051 ns, -0.613 ns             -2.133 ns, -0.889 ns
   hold at global route                           -0.305 ns                        -0.162 ns
   worst loop path at global route (loop_path)    -0.705 ns                        -1.447 ns
     launch, capture clock                        2.158, 1.940 ns                  2.305, 2.029 ns
     data: cells, wire                            7.005 ns, 1,888 um               7.755 ns, 1,451 um

The detailed-placement figures come from OpenSTA on each ``3_5_place_dp.odb`` with the slow Liberty, the sign-off mode's constraints and placement parasitics; the rest are the flow's repair logs and ``scripts/loop_path.tcl`` on each ``5_1_grt.odb`` (global-route estimates).
All are estimates.

Diagnosis
---------

With real weights the loop's own paths gained 0.225 ns at detailed placement.
The weights pull the loop's path-metric and feedback logic together, but not the ``metric_copy`` registers, which only the best-state search reads: on A's global route the worst loop path leaves ``metric_operand[15]`` at (719, 319) um through 519 um of unbuffered wire (1.064 ns at the flop), and ends in an ``nand3_1`` driving 379 um back to ``metric_copy[51]`` (1.259 ns).
``u_align_ctrl``'s miss at detailed placement is two unbuffered drivers (a ``nor2_1`` into 159 fF, 1.666 ns, and an ``inv_1`` into 102 fF, 1.539 ns) that repair would buffer.
At global route the variant is 0.28 ns worse than R42 by the flow's figure and 0.74 ns worse on the loop path, so it was not taken into the flow.
Not tried: the same change with the copy registers held beside their candidate multiplexers, and any variant past global route.
