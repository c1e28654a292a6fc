R01 First synthesis at full size
================================

The first synthesis of the whole RTL at eight states, flow variant ``base``, ran on the draft RTL that preceded commit 3a0156a (the compare-select array before its final restructuring), with ``ABC_AREA = 1`` and Yosys's own ABC pass still on.
It went on through the floorplan and global placement on the first L outline (1,860 by 1,650 um), with no scan and no spares yet.

.. code-block:: text

   92307 1.72E+06 cells
       6 1.69E+05   RM_IHPSG13_1P_256x16_c2_bm_bist
       4 3.85E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
    4636 2.27E+05   sg13g2_dfrbpq_1
   Chip area for module '\saloum_det': 1720386.680200

Buffers made up 45,646 of the cells (``sg13g2_buf_1`` to ``sg13g2_buf_16``), which the floorplan step removes.
The logic came to 46,661 cells, 4,636 of them flip-flops, and about 629,000 um2 of standard cells.

The plan counted about 32,000 cells at eight states.
The logic is about 46% over that count, while the standard-cell area is within 2% of the plan's 640,000 um2.
The count was recorded and the design was neither padded nor cut: the planned size is corrected by this figure, and the outline follows the area.

Global placement gave a worst setup slack of -3.91 ns and a total of -1,642 ns at the slow corner, before any repair.
The worst paths ran from the branch-metric stage's filler flag through a chain of placement buffers into the compare-select adders.
That flag fanned out to every candidate adder, so the loop's inputs were moved off it (next record).
