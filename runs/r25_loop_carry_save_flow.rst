R25 Carry-save compare in the flow, stopped after the tree
==========================================================

R23 measured a carry-save comparison in the compare-select loop on ``acs_array`` alone.
This run put it into the design and built it with the flow to judge it on placed wires.

The change (commit 4bed634)
---------------------------

Each of a state's six comparisons takes the two candidates' sum and carry vectors from the three-operand reduction, reduces the difference to two vectors with two rows of full adders, and forms only its sign, so the candidates' own adders leave the comparison's path.
Each pair's winner is selected as soon as its comparison is known, with the register's load or hold applied to both pairs' winners, so that the final's result drives only the last multiplexer before each loop register.

``make loop-equiv`` (commit 63cd133) proved the new ``acs_array`` equal to the frozen one with Yosys (``equiv_make``, ``equiv_simple -seq 1``, ``equiv_induct``): 7,174 of 7,174 equivalence cells proven in 49 s.
On a copy with one carry-in bit inverted it left 48 unproven and failed.
``signoff run --only bench,mutants,coverage`` on that RTL passed: bench 16 of 16, throughput 139.77 Mb/s, coverage 3 of 3, mutants 27 of 30 and 19 of 20 as on the frozen RTL.

``acs_array`` alone at the slow corner, with the flow's ABC script and no wires (estimate): loop path 5.036 ns against 4.607 ns, cell area 183,378 um2 against 236,024 um2.

The run
-------

``make signoff THREADS=8 RECORD=1`` on a fresh clone of 4bed634, stopped during the tree stage's second setup repair, about 40 minutes in.
Figures at the slow corner in ``func``; R22 is the same flow on the frozen RTL.

.. code-block:: text

                                           R22 (frozen RTL)       R25 (carry-save compare)
   synthesis, design area                  1,916,951 um2          1,996,571 um2
   start of placement (spares excluded)    48.8%                  50.2%
   after global placement                  50.9%                  52.6%
   detailed placement, ideal clocks        -1.177 ns              -0.984 ns
   after the tree, before repair           -1.513 ns, 752 ends    -1.378 ns, 844 ends
   first repair after the tree             -0.721 ns, 704 ends    -0.826 ns, 774 ends
                                           TNS -341.8 ns          TNS -434.2 ns
   second repair (chains removed)          -0.748 ns, 623 ends    -0.839 ns, 776 ends
                                           TNS -338.6 ns          TNS -446.7 ns (when stopped)

The detailed-placement figures come from an OpenSTA session on each run's ``3_5_place_dp.odb`` with the slow Liberty, the constraints, the platform's wire RC and placement parasitics; the rest are the flow's repair logs.

Diagnosis
---------

Before the tree, the change gained 0.19 ns, less than half of what it took out of the cells.
After the tree the repair left the loop 0.09 ns worse than R22 and with more failing endpoints.
At detailed placement the worst loop path (``metric_operand[3]`` to ``feedback[318]``) spent 0.62 ns in a launching flop driving 73 fF, 4.76 ns in logic gates and 2.2 ns in the placer's buffers, 1.1 ns of it in the tree that carries the final's result to the 84 multiplexers of its state.
The array grew by about 40,000 um2 of placed cells, and its loop registers and wires spread further, so the wire and fanout delay that dominate the routed loop grew by about what the logic lost.

Decision
--------

The change was returned to the frozen RTL (commit 7ee19d4), and the release build R26 runs on that RTL.
A loop that closes needs its registers and fanout trees kept short, which a change of the arithmetic alone did not give on this floorplan.
