R47 Each state of the compare-select loop gathered after global placement, judged at detailed placement
======================================================================================================

R45 left setup at the slow corner open by 0.304 ns in the compare-select loop, with about 1.5 ns of its worst path in buffers and wire that carry one state's candidate across the array.
This run measured each state's cells on the placed database and tried five ways of holding a state together, all after or around the flow's own global placement, since the placer's regions cannot hold a group in this OpenROAD build (below).
Every variant started from R46's synthesis, floorplan and I/O placement (``3_2_place_iop.odb``, commit d6a64ec), ran the flow's placement stages (``do-3_3_place_gp`` to ``do-3_place``) at three or four threads in a checkout of its own, and was judged by ``make loop-path LOOP_STAGE=3_place``: OpenSTA on the detailed placement with the slow Liberty, the sign-off mode's constraints, placement parasitics and ideal clocks (estimates).
R46's own stages are the reference; the flow's stages repeat exactly across thread counts (R38).
The scripts of the variants were not committed.

The loop's cells, state by state
--------------------------------

Each state owns its 84 registers (18 of path metric, 18 of copy, 48 of feedback) and the cells in their fan-in, traced back to registers, macros and ports, that no other state's registers reach.
The path-metric registers carry the name of one of the four candidates that read them (``g_state[s].g_candidate[c].metric_operand``), so each was given to the predecessor state that ``acs_array`` names for that candidate.
On R46's global placement, before the flow's clean-up, the 672 registers have 18,779 cells in their fan-in, 685 of them reached by more than one state:

.. code-block:: text

   state   cells   area (um2)   5% to 95% box (um)              box area
   0       2,432   28,833       x 404 to  867, y 697 to 876      0.083 mm2
   1       2,249   26,906       x 782 to 1072, y 368 to 745      0.109 mm2
   2       2,349   28,354       x 543 to 1037, y 218 to 720      0.248 mm2
   3       2,325   27,383       x 648 to 1121, y  72 to 282      0.099 mm2
   4       2,276   27,171       x 842 to 1120, y 266 to 674      0.113 mm2
   5       2,372   27,775       x 842 to 1155, y  53 to 336      0.089 mm2
   6       2,421   28,764       x 538 to  886, y 672 to 932      0.091 mm2
   7       2,342   27,989       x 704 to 1117, y 220 to 735      0.213 mm2

At the placement density of 0.70 a state would fill about 0.04 mm2, so the states spread over two to six times their own area.
The survivor banks stand at x = 10 to 760 um and y = 362 to 663 um, and the loop lies round their east end: states 0 and 6 above them, states 3 and 5 below them, and the other four in the channel between the banks and path B's macros (x = 760 to 1,286 um).
The plan puts ``acs_array`` at the notch's inner corner, at (1,200, 1,026) um; the placer puts it south of there.
On R46's global route (``5_1_grt.odb``, after the hook's repair, global-route parasitics) every group of the loop's registers fails, and so do the copy registers' paths to the best-state search:

.. code-block:: text

   endpoints                         pins   failing   worst       TNS
   metric_copy (copy)                144    144       -0.721 ns   -54.7 ns
   metric_operand (path metric)      144    144       -0.627 ns   -47.0 ns
   feedback                          384    384       -0.568 ns   -129.4 ns
   surv_word (decisions)              16     10       -0.454 ns   -1.7 ns
   mark_state (from the copies)        3      3       -0.624 ns   -1.7 ns

So the copy registers, which the loop itself does not read, could not take a later clock either: their own paths to ``mark_state`` miss by as much.

Variants
--------

.. code-block:: text

   variant                                                     loop path at detailed placement
   R46 (reference)                                             -1.482 ns, cells 7.943 ns, wire 1,522 um
   E1  each state's cells halfway to its centroid, then        -7.243 ns, cells 13.505 ns, wire 4,271 um
       legalized
   E2  E1, then the placer's Nesterov stage again              stopped before timing, spread wider
   E3  E2 with an initial density penalty of 0.05              stopped before timing, spread wider
   E4  each state onto a tile of its own (2 by 4 tiles of      -5.836 ns, cells 12.046 ns, wire 3,433 um
       205 by 250 um at x = 770 to 1,180 um, y = 20 to
       1,020 um), then legalized
   E5  every load that a path-metric or feedback register      -3.794 ns, cells 10.192 ns, wire 1,902 um
       drives in another state (1,919 pins) disconnected
       for global placement and connected again after it

E1 moved 18,766 cells in the global-placement hook and called ``global_placement -incremental`` to spread them, but the placer skips that mode when every instance is placed (``[INFO GPL-0156] Identified all instances as placed. Skipping incremental mode``), so detailed placement legalized the clusters as they were: 14.2 um of mean and 194 um of largest displacement.
The states' centroids lie 100 to 250 um apart, so the halved clusters overlapped and the legalizer scattered their cells: the worst path runs back and forth between y = 300 and 700 um.
After the tree its repair ended at -3.091 ns (TNS -1,858 ns) against R46's -0.117 ns, and it was stopped.
E2 and E3 ran the Nesterov stage from the moved cells (``-skip_initial_place``).
In E2 the wire length first pulled the cells together (overflow from 0.28 up to 0.83) and the spread came back wider than the flow's: 0.164 to 0.414 mm2 per state.
In E3 the overflow fell only from 0.28 to 0.19 in 1,287 iterations and the states spread over 0.155 to 0.411 mm2.
E4's legalization moved cells by 14.6 um on average and 141 um at most, pushed the states' cells out of their tiles into the logic round them, and left the branch-metric paths at -5.586 ns, since ``bm_unit`` stayed where the first placement had put it.
E5 gathered states 3, 5 and 6 (0.058 to 0.110 mm2) and spread states 0 to 2 over 0.44 to 0.52 mm2; the cut nets were placed without timing weights and their drivers came out weak.

Regions
-------

A voltage domain over x = 700 to 1,180 um and y = 300 to 1,020 um, holding the 16,588 cells that the states own on R46's I/O placement, read ``[INFO GPL-0017] Fixed instances area: 640356.192 um^2`` for a region of 345,600 um2, and the placer stopped with ``[ERROR GPL-0305]`` at density 0.70, as in R34.
With the ten macros replaced by placement blockages of their size the same region read 1,172,146 um2 of fixed area: the placer counts every fixed object of the core into a region, wherever it lies.
The buffers that the placer's timing-driven mode adds do not go into a region either: in OpenROAD issue 8144 the placer's part is done and the resizer's is still to come.
So a region cannot hold the loop in this build.

Result
------

Nothing here enters the flow.
Moving the loop's cells after global placement costs more than it gains: the legalizer scatters overlapping clusters, a second Nesterov stage undoes them, and cells taken away from the first placement leave the branch metrics and the resizer's buffers behind.
The placer's own result interleaves the states because each path-metric register feeds four states and each state reads four predecessors.
Not tried: a floorplan that gives the loop macro-free space at the notch's inner corner, as the plan intends (for instance the survivor banks nearer the west and south edges), and any change to the loop's architecture.
No variant ran past detailed placement except E1, which was stopped in the tree stage.
