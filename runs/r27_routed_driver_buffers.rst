R27 Buffers at drivers that violate on the extracted wires
==========================================================

R22 and R26 leave 59 pins over slew and 20 over capacitance at path B's SRAM pin registers, and the repair on the routed database reports nothing left on them.
R27 found why, and tried a repair on copies of R22's routed database (``5_2_route.odb`` and ``5_1_grt.sdc``, which R26 reproduced), running the flow's routed repair stage (``do-5_3_fillcell``) at four threads.
The scripts are on branch ``electrical``, not in the flow that builds the release.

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

After ``repair_design``, every driver whose net still violates max slew or max capacitance on the extracted parasitics gets an ``sg13g2_buf_4`` at its output pin, held through the timing repair (commit 324d0e9 on branch ``electrical``).
Figures from the stage's own extraction after its incremental route:

.. code-block:: text

                              R22            R27, first try (324d0e9)
   buffers at drivers         -              46
   slew, pins over            59             0
   capacitance, pins over     20             2 (capture_c0_q[26] 0.31 pF, capture_c1_q[26] 0.30 pF)
   setup WNS, TNS             -1.095, -186.3 -1.139, -175.5 ns
   hold WNS                   +0.048         +0.059 ns
   antenna nets after stage   0              3
   stage time                 19 min         57 min (one more detailed route for antennas)

Paths through the new buffers met setup by at least +0.396 ns and hold by +0.168 ns; the worst setup path does not pass through them.
The legalization freed the drivers whose nets changed, and 9 of them moved by up to 76 um.
