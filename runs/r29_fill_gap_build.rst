R29 Full build of the fill change, cut off in the routed repair
===============================================================

R29 ran ``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 4299a44, whose metal fill starts the upper rectangle one fill spacing above the notch's height.
The machine was stopped while the routed repair stage ran, about two hours in, and the run's folder was lost with it: R29 has no routed, filled or signed-off figure.

What it gave before it stopped, from the flow's repair logs at the slow corner in ``func`` (estimates, placement and global-route parasitics):

.. code-block:: text

   after the tree, first repair         -0.721 ns, 704 ends, TNS -341.8 ns
   after the tree, second repair        -0.748 ns, 623 ends, TNS -338.6 ns
   global route, first route            -1.528 ns
   global route, after repair           -1.001 ns, TNS -548.6 ns
   hold at global route                 -0.053 ns

These equal R22's and R26's figures at the same stages, so the flow repeats exactly at eight threads up to the routed repair.
Its placed database was the start of R28, and its tree database the one that R28's cause was read on.
The fill change itself is built through sign-off by R30.
