R42 One-piece build of the guarded routed repair, stopped by a crash in its third timing round
==============================================================================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 1e796e0, whose routed repair takes out the new setup buffers that legalization moves over 50 um (commit 6bd1e58) and runs up to four timing rounds (commit db20add).

Through detailed routing
------------------------

Every figure up to the routed repair equals R39's to the last digit (commit db20add, whose code for those stages is the same), as runs at one thread count repeat:

.. code-block:: text

   after the tree, first repair, delay lines removed    -0.117 ns, then -0.058 ns (47 and 47 buffers in delay lines)
   after the tree, detailed placement                   -0.102 ns
   global route, before and after its repair            -1.051 ns, -0.613 ns; hold -0.305 ns (estimates)
   detailed route                                       2,732,919 um, 421,850 vias, 54 min 50 s

The routed repair
-----------------

The flow's own figures on the extraction scaled to the slow corner as the sign-off scales it:

.. code-block:: text

   step                                        worst setup    TNS        hold
   routed, extracted, before the repair        -1.218 ns      -61.5 ns   -0.041 ns
   24 buffers at drivers over their limits,
   30 at slow stages                           -0.461 ns
   repair_timing (changed nets estimated)      -0.208 ns      -7.6 ns    +0.052 ns
   9 of 66 new setup buffers taken out after legalization (moved over 50 um)
   routed, extracted                           -0.304 ns      -32.2 ns   +0.055 ns
   round 1 estimate, routed and extracted      -0.239 ns, then -0.341 ns, TNS -28.8 ns
   round 2 estimate, routed and extracted      -0.180 ns, then -0.347 ns, TNS -32.2 ns
   round 3                                     stopped: segmentation fault in repair_timing

These equal R41's run E on R39's route through round 1 to the picosecond.
Each round's estimate gained 0.07 to 0.16 ns and its extraction lost more: the rounds made the routed slack worse twice.
The third round's ``repair_timing -setup`` crashed after ``RSZ-0075 makeBufferedNet failed`` warnings, with the stack in ``rsz::UnbufferMove::doMove``, ``BaseMove::estimatedSlackOK``, ``Resizer::estimateSlewsAfterBufferRemoval`` and a deep recursion of ``Resizer::stitchTrees``:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver place22107/X
   Signal 11 received
   11# rsz::Resizer::stitchTrees(...)
   12# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   14# rsz::UnbufferMove::doMove(sta::Path const*, float)
   Command terminated by signal 11

Result
------

The rounds cost 15 minutes each and lost slack, so commit 67eb42d runs none by default; the rounds stay available through ``SALOUM_ROUTE_TIMING_ROUNDS``.
The crash is the tool's; it was not traced further.

A second ``make signoff`` started in the same checkout after that commit began with the target's ``clean-flow`` and removed R42's results, the routed database with them; R44 took the stages through detailed routing from R39's build instead.
