R32 Full build of commit 7e5bf32
================================

``make signoff THREADS=8 RECORD=1`` on a fresh clone of commit 7e5bf32 ran in one piece from 20:15 to 22:23 and ended with exit status 0.
Commit 7e5bf32 differs from R31's only in ``signoff/pending``, where the slew and capacitance rows are gone; the flow's inputs are the same.
It ran beside R33 on the same machine, both at eight threads.

.. code-block:: text

   SIGNOFF OPEN saloum_det (not signed off): 28 passed; open: slack
   SIGNOFF OPEN saloum_det_respin (not signed off): 29 passed; open: slack

Every figure that R31 printed came out the same: the routed repair changed the same 296 instances and routed the same 959 nets, and the sign-off read setup -0.70304 ns on 576 of 10,027 endpoints, TNS -121.3 ns, in the base, and -0.70429 ns on 578 endpoints in the respin.
Every own check passed in both revisions, the base-layer XOR finding every base layer identical.
The build repeats at a fixed thread count, and the sign-off of a commit whose pending file matches its misses ends with exit status 0.
