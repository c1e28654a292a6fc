R53 The rounding cluster locked before the tree: stopped after the routed repair
================================================================================

R53 ran ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 75069d2, which locks the rounding cluster's 29 cells and the 13 truncation flops (FIRM) before the tree, from 08:29.
The clone was moved on to commit acc2ddf, which changes only ``flow/respin.tcl`` and the documents, before the respin stage could start.
Through detailed placement R53 repeated R52 figure for figure (``3_place.odb`` read -0.033 ns; the placement stages' logs match).

.. code-block:: text

   stage                                          R53                R52
   tree and its repairs                           -0.109             -0.126
   global route and its repair                    -1.545 -> -0.618   -1.545 -> -0.656
   routed, before the routed repair               -1.069             -0.854
   first repair, estimated                        +0.005             -0.143
   first repair, routed and extracted             -0.549 (TNS -34.5) -0.130 (TNS -1.8)
   useful skew and sizing, estimated              -0.136             +0.001
   the same, routed and extracted                 -0.485 (TNS -6.1)  -0.088 (TNS -0.5)

The lock changed how the tree stage legalized every other cell, and from there the run parted from R52's.
Its first routed repair placed 82 setup buffers (R52 36) and 26 slow-stage buffers, and needed three antenna rounds (7, 1, 0 nets) where R52 needed two; the extraction then read 0.55 ns worse than the repair's estimate, against 0.01 ns in R52.
Which nets carried that difference was not traced.
R53 was stopped in its final report, before its sign-off, and commit 90ef761 takes the lock out and mends the cluster after the routed repair instead (R54).
