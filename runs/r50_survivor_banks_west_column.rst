R50 The survivor banks in one column at the west edge, stopped after detailed placement
=====================================================================================

R48 moved the survivor banks' two rows of three from the body's middle height to its south-west corner, and the compare-select loop moved into the space that they left.
This run tried the banks further from the loop: one column at the west edge, three pairs stacked from the south edge, each pair a lower bank (MX) and an upper bank (R0) facing a 60 um channel, in a change to ``flow/macro_place.tcl`` that was not committed.
Everything else is commit 67cb469.
It started from R48's synthesis in a checkout of its own and ran the floorplan and placement stages at eight threads (``do-2_1_floorplan`` to ``do-3_place``, 10:29 to 10:48), then the tree stage, which was stopped.

.. code-block:: text

   u_surv.g_bank[3], [0]   (10.08, 18.90) MX, (10.08, 200.34) R0
   u_surv.g_bank[4], [1]   (10.08, 336.42) MX, (10.08, 517.86) R0
   u_surv.g_bank[5], [2]   (10.08, 653.94) MX, (10.08, 835.38) R0

The rows were rounded down onto the row grid, so the halos of neighbouring pairs overlap by 5.4 um; the floorplan check was not run.

``make loop-path LOOP_STAGE=3_place`` (OpenSTA on the detailed placement with the slow Liberty, placement parasitics and ideal clocks; estimates):

.. code-block:: text

                                   R48 (two rows at the corner)   R50 (one column at the west edge)
   worst loop path                 -1.087 ns                      -1.300 ns, metric_operand[0] of state 1's
                                                                  first candidate to metric_copy[105]
     cells, wire                   7.579 ns, 1,506 um             7.817 ns, 1,479 um
   bm_unit into the loop           -0.568 ns                      -0.842 ns

The column lost 0.21 ns on the loop and 0.27 ns on the branch metrics' paths into it at detailed placement, where R48 had gained 0.40 ns over R46, so the run was stopped in its tree stage and nothing of it enters the flow.
