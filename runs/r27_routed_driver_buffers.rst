R27 Buffers at drivers that violate on the extracted wires
==========================================================

R22 and R26 leave 59 pins over slew and 20 over capacitance at path B's SRAM pin registers, and the repair on the routed database reports nothing left on them.
R27 found why, and tried a repair on copies of R22's routed database (``5_2_route.odb`` and ``5_1_grt.sdc``, which R26 reproduced), running the flow's routed repair stage (``do-5_3_fillcell``) at four threads.
The repair is in ``flow/route_repair.tcl`` from commit 941bc2f on; release 1.1 (R26) was built before it.

Cause
-----

A session on R22's ``5_2_route_repair_start.odb`` with its extraction per corner and the constraints reproduced the stage's ``repair_design`` exactly (31 slew violations counted, 14 buffers in 59 nets) and compared, for the failing nets, the routed wire with the resizer's estimate:

.. code-block:: text

   net (driver)                       Steiner estimate      routed and extracted
   _097725_ -> u_mf_b.write_c0[22]    197 um, 41 fF         1,208 um (1,007 um on Metal5), 312 fF, 3.98 ns
   u_align_b.capture_c0_q[28]         433 um, 89 fF         1,623 um, 358 fF
   _144508_                           401 um, 82 fF         1,482 um, 337 fF
   _186541_                           386 um, 85 fF         865 um, 222 fF
   _097715_                           197 um, 41 fF         1,354 um, 278 fF

The drivers lie on the far side of ``u_align_b``'s SRAMs from the registers held at the macros' pins (``_097725_`` at y = 885 um, ``write_c0[22]`` at y = 688 um, ``u_ram_c1`` from 725 to 863 um between them), and the router goes round the macro's west end.
``repair_design`` counts each violation on the extracted parasitics but chooses its repeaters on a Steiner tree of the pins, which crosses the macro, so it finds the nets short and leaves them.
``xnor2_1`` and ``o21ai_1`` have no larger size, and no net or cell on these paths is ``dont_touch``.

Attempt
-------

After ``repair_design``, every driver whose net still violates max slew or max capacitance on the extracted parasitics gets an ``sg13g2_buf_4`` at its output pin, held through the timing repair (commit c501c38).
Figures from the stage's own extraction after its incremental route:

.. code-block:: text

                              R22            first try (c501c38)
   buffers at drivers         -              46
   slew, pins over            59             0
   capacitance, pins over     20             2 (capture_c0_q[26] 0.31 pF, capture_c1_q[26] 0.30 pF)
   setup WNS, TNS             -1.095, -186.3 -1.139, -175.5 ns
   hold WNS                   +0.048         +0.059 ns
   antenna nets after stage   0              3
   stage time                 19 min         57 min (one more detailed route for antennas)

Paths through the new buffers met setup by at least +0.396 ns and hold by +0.168 ns; the worst setup path does not pass through them.
The legalization freed the drivers whose nets changed, and 9 of them moved by up to 76 um.

Second try
----------

Three changes followed (commits 9d69456, bfca436, 58ef3c4, with 6f5adae returned by 941bc2f):

- the legalization frees only new and resized cells, so drivers whose nets changed keep their places;
- after each detailed route the stage checks antennas and, while any net violates, repairs them and routes again, up to four rounds, then stops with an error;
- ``repair_antennas`` runs one iteration on detailed routes, as its warning GRT-0121 asks.

A margin of 15% more capacitance in the driver check was tried and returned: it doubled the buffers (89) and the first route then left 49 antenna nets, and that run was not finished.
The stage of commit 941bc2f on a fresh copy of R22's routed database, four threads, 82.5 minutes:

.. code-block:: text

                              R22            second try (941bc2f)
   buffers at drivers         -              46 sg13g2_buf_4
   slew, pins over            59             2 (u_surv.g_bank[1] and [4] A_DIN[8], 0.60 ns
                                             against the SRAM pin's 0.60 ns)
   capacitance, pins over     20             0
   setup WNS, TNS             -1.095, -186.3 -1.086, -181.1 ns
   hold WNS                   +0.048         +0.059 ns
   antenna nets               0              16, 1, 0 after the three routes
   instances changed          337            410, and 1,083 nets routed again

Paths through the new buffers met setup by at least +0.297 ns and hold by +0.189 ns.
These figures are the stage's own, on its extraction after the last route (which predicted the sign-off to the picosecond in R22 and R26); the fill, the sign-off and the respin have not been run on this database.
The two slew pins are new, at the survivor SRAMs' own input limit, and were not traced.
