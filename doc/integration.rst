Saloum-DET integration notes
============================

``saloum_det`` is a hard block in IHP SG13G2 with an L-shaped outline of 2,000 um by 1,710 um.
The recovery block sits in the notch at the northeast corner, 800 um wide and 684 um high, so the notch's inner corner lies at (1,200, 1,026) in the block's coordinates.
The sample and estimate pins face the notch, the byte stream leaves on the west edge, and the register port and scan are on the south edge.

Figures in these notes come from the runs that they name.
R56 is the release build of both revisions (release 1.7): the routed repair, the finish, the base's sign-off and the second stepping's respin with its sign-off, run at twelve threads on R52's results through detailed routing, which R52 built in one piece from a fresh clone of the same flow up to the routed repair. R54 is the build before it (release 1.6), from the same results; ``make handoff`` wrote the base's views from R54, and R56's views were not written. R56 differs from R54 only in twelve buffers that the routed repair's last step resized in place and the nets it routed again.
R46 is an earlier release build, built in one piece, whose ``make handoff`` wrote the views of both revisions; every figure that it read equals R45's, which had reused R39's results through detailed routing.
R45 is the build before it, R33 (built in one piece) and R31 the ones before that, R22 and R24 the previous release build and its respin, and R13 and R17 an earlier whole run and its hand-off views; their figures stand where no later run gave them.
Neither revision is signed off, and the open items are listed in the README.

Views
-----

``make handoff`` writes the views of one routed database into ``build/handoff/VARIANT``, and ``make handoff FLOW_VARIANT=respin`` those of the second stepping.
``HANDOFF_RESULTS`` names the folder that holds ``6_final.odb`` and ``saloum_det.gds`` (the flow's results of ``FLOW_VARIANT`` by default), and ``HANDOFF_OUT`` the output folder.
R17 wrote every view in 6 min 21 s with two sessions at a time.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size in R17
   * - ``saloum_det.gds``
     - the flow's filled layout, copied
     - 94.9 MB
   * - ``saloum_det.lef``
     - abstract with every signal pin, VDD and VSS on TopMetal1, and obstructions over the L on Metal1 to TopMetal1
     - 43.9 kB
   * - ``saloum_det.v``
     - netlist without supply pins, for timing and simulation
     - 7.9 MB
   * - ``saloum_det.pg.v``
     - netlist with VDD and VSS on every cell, for LVS
     - 10.1 MB
   * - ``saloum_det_CORNER.spef``
     - parasitics, one file for each corner
     - 62.2 MB each
   * - ``saloum_det_func.sdc``, ``saloum_det_shift.sdc``
     - constraints of each mode with plain figures
     - 119 kB each
   * - ``saloum_det_CORNER.lib``
     - timing view of each corner, functional mode
     - 147 kB each

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The fast SRAM views in the kit are characterized at -55 C, and the cells' at -40 C.

Layout views
~~~~~~~~~~~~

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` obstructs the whole bounding box, notch included, on every layer that the notch's own obstructions touch, TopMetal2 among them.
The hand-off abstract therefore replaces its obstructions with the L's two rectangles on Metal1 to TopMetal1 and adds the L as a polygon on the OVERLAP layer, so that you can place the recovery block in the notch and route TopMetal2 over the whole block.

Both netlists leave out the fill cells, which carry only supplies, and keep the antenna diodes.
They equal the netlists that the sign-off's LVS and timing read (R17, compared byte for byte).

Parasitics
~~~~~~~~~~

The SPEF is extracted with OpenRCX and the kit's rules file (``rcx_patterns.rules`` of the flow's platform, the same file as the kit's ``IHP_rcx_patterns.rules``), as the flow's final report does.
That file holds one model, which the kit names nominal, so it distinguishes no corners.
One extraction is written under each corner's name, with its capacitance unit scaled as the sign-off scales it: by 1.12 at the slow corner and 0.88 at the fast one.
The kit also ships minimum, nominal and maximum OpenRCX rules derived from Magic, which its own LibreLane configuration leaves commented out, and the views do not use them.

On R46's base database (as on R45's) and the same constraints, the hand-off parasitics give the sign-off's worst slacks: setup -0.304 ns and hold +0.132 ns at slow, setup +1.732 ns at typical, and hold +0.055 ns at fast; on its respin -0.304, +0.121, +1.733 and +0.048 ns (R33's base and respin gave -0.456, +0.145, +1.812 and +0.049 ns and -0.456, +0.145, +1.810 and +0.042 ns, and R22's base -1.095, +0.206, +1.763 and +0.048 ns, in the same way).
Before the scale was applied, the views read -0.812 ns at slow on R13's database where the sign-off read -1.387 ns (R17).

Constraints
~~~~~~~~~~~

Each mode's SDC is the committed ``constraints/saloum_det.sdc`` read with the mode set as the sign-off sets it, in one session with all three corners and their parasitics loaded, then written out by ``write_sdc``.
``make`` rejects a file that holds ``[expr`` or a ``$`` outside a braced name.
Cell names from synthesis hold a dollar sign (``u_core_reset.u_sync.meta_q$_DFF_P_``), which is literal inside braces.
The reasons for each exception are in the committed constraints, since ``write_sdc`` drops comments.

Port budgets count from the mean clock arrival at the block's registers.
The SDC gives each budget a ``-reference_pin`` on the register whose arrival lies nearest the mean at every corner: ``u_bm.acs_step_bm[216]$_SDFFCE_PP0P_/CLK`` for ``clk_core`` and ``u_csr_front.csr_rdata[13]$_DFFE_PP_/CLK`` for ``clk_csr``.
The sign-off picks this register afresh at each corner, so its choice can differ.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with only its own corner loaded.
With all three corners loaded and ``-scene fast_1p32V_m40C``, the fast view took the slow corner's clock-to-output, 4.52 ns for ``byte_valid`` against 1.95 ns from a session of its own (R17).
The views are written from the functional SDC less its ``set_driving_cell`` lines, because the model counts an input's driver into every arc.
``write_timing_model`` also leaves out the port budgets, loads and the 5% derates.
Apply your own drivers and derates at the top.

A view holds the block's clock insertion as its clock tree path, so time the top with propagated clocks.
Each output gets one clock-to-output arc, from its slowest path.
Hold at the block's outputs therefore reads optimistic in the views wherever a faster path reaches the same port.
For hold at ``est_ready``, ``byte_valid`` and the other outputs, rely on the output budget of 0 ns, which the block's sign-off holds, or time the netlist with its SPEF.

``make handoff`` reads the abstract and each view back in a fresh session, instantiates the block in a bare top and times six ports against the full netlist at the same corner.
Setup and input hold agreed within 0.001 ns at every corner on R54's base views, as on R46's, R45's and R33's.
Output hold read high in the views by up to 0.879 ns at slow, 0.553 ns at typical and 0.350 ns at fast (R54; R46 and R45 1.098, 0.684 and 0.438 ns; R33 1.180, 0.717 and 0.456 ns).
The same check fails when it is given the fast view against the slow netlist, by up to 2.579 ns (R17).

.. list-table:: Probe paths at the slow corner, propagated clocks, no derate (R45, base)
   :header-rows: 1

   * - Port
     - Check
     - View (ns)
     - Netlist (ns)
   * - ``smp_tdata[0]``
     - setup, hold
     - 4.075, -0.367
     - 4.075, -0.367
   * - ``est_valid``
     - setup, hold
     - 2.380, -0.560
     - 2.380, -0.560
   * - ``est_ready``
     - setup, hold
     - -0.248, 3.785
     - -0.249, 2.686
   * - ``byte_valid``
     - setup, hold
     - -0.162, 3.244
     - -0.162, 2.767
   * - ``csr_req``
     - setup, hold
     - 8.244, 0.294
     - 8.244, 0.294
   * - ``csr_rdata[0]``
     - setup, hold
     - 8.911, 0.812
     - 8.911, 0.812

The probe's budgets count from the clock at the block's pin, not from the mean arrival, so these slacks are not the sign-off's.

Pins
----

Signal pins are 1 um deep and as wide as a minimum wire, on Metal3 on the west and east-facing edges and on Metal4 on the south and north-facing edges.
The tables below are generated from the routed database by ``make pin-table``, here from R54's; against R46's tables the byte stream's pins sit lower on the west edge (``byte_valid`` at 157.50 um, ``byte_data`` from 160.02 to 177.66 um), beside the survivor banks at the south-west corner, and the VSS stripes' extents in y list two more pairs (11.12 to 1,697.44 and 11.12 to 1,697.85 um); why the VSS stripes' lower ends differ by 0.41 um was not traced. The second stepping keeps every pin.
Positions are pin centres in the block's coordinates, along y on the west and east-facing edges and along x on the others.

.. include:: pins.rst

Power
-----

The block's supply pins are the vertical TopMetal1 stripes of the table above, VDD and VSS alternating 37.8 um apart (``flow/pdn.tcl``).
Inside the block they drop through via stacks to the Metal1 rails, and horizontal Metal5 stripes, 2.2 um wide every 75.6 um, join them to the SRAMs' Metal4 supply pins.
The stripes in the east arm end below the notch.
The block draws nothing on TopMetal2, TopVia2 or in the notch.

The chip feeds the stripes from horizontal TopMetal2 straps with one VDD and one VSS strap every 151.2 um.
In the block's coordinates the VDD straps lie at y = 37.8 + 151.2k um and the VSS straps at y = 113.4 + 151.2k um, with TopVia2 at each crossing with a stripe of the same net.
The static drop analysis is fed only at those crossings, 246 for VDD and 253 for VSS (``signoff/saloum_det.power.toml``, generated from the routed stripes).
On that feed the block's own drop was 0.270% of the supply, 3.24 mV, on the workload's 145.7 mW at the typical corner (R46 and R45), and 0.270% in the second stepping (144.0 mW, R46 and R45); R33's sign-off had read 0.673% (8.08 mV) on 150.1 mW.
The chip's drop down to the crossings adds to it, and the two together must stay within the chip's IR budget.

TopMetal2 density
~~~~~~~~~~~~~~~~~

The kit's TopMetal2 density rules are global: at least 25% (TM2.c) and at most 70% (TM2.d).
The block contributes none over its L of 2,872,800 um2, so the chip's straps and TopMetal2 fill must supply it.
With two straps every 151.2 um, straps of 18.9 um reach 25% over the block on their own, and 52.9 um reach 70%.
Narrower straps need TopMetal2 fill between them, to the kit's fill rules.

Density over the notch
~~~~~~~~~~~~~~~~~~~~~~

The kit's density deck (``run_drc.py --density_only --density_thr=3``) reads the block's GDS as a whole chip over the 2,000 by 1,710 um box.
On R45's base GDS (13 minutes) it reports 27 violations, and on R46's (16 minutes) the same 27 in the same rules, every one of them in a rule over the whole box or in an 800 um window that reaches into the L's notch (x from 1,200 um, y from 1,026 um; from 10.9% to 85.5% of the window): the global minima of Activ (30.68% against 35%), Metal4 (29.79%), Metal5 (31.41%) and TopMetal2 (0%), and the windowed minima AFil.g2 and M1Fil.h to M5Fil.h in two to five of the windows that reach into the notch, Metal4's also in the one from (800, 400) to (1600, 1200) um.
The deck's own layer areas, taken over the L's 2,872,800 um2 instead of the box, give Activ 36.52%, Metal4 35.46% and Metal5 37.39%, and over each window's part inside the L from 27.43% (Metal4 in that last window) to 48.88%, all within the limits; the project's own density check, which measures each owned layer inside the L, passes on the same GDS (``make layer-density``).
On R22's GDS the deck had reported 30 violations of the same kind, Metal2 and Metal3's global minima among them.
The chip must therefore fill the notch, as it fills TopMetal2, to the kit's density rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk_core``
     - 140 MHz (7.1428 ns)
     - 25 MHz
   * - ``clk_csr``
     - 50 MHz (20 ns), asynchronous to ``clk_core``
     - 25 MHz

``clk_core`` enters at the notch's inner corner and ``clk_csr`` on the south edge.
The chip's tree must allow for the block's own insertion delay.
The table gives it from the hand-off parasitics, first without a driver, as the views carry it, then as the mean arrival with an ``sg13g2_buf_2`` driving the clock pin, as the port budgets count it.
The buffer adds about 0.33 ns at slow, since it drives 91 fF of pin and wire.

.. list-table:: Clock arrival at the block's registers (R17)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest to latest, no driver (ns)
     - Mean with ``sg13g2_buf_2`` (ns)
   * - ``clk_core``
     - slow
     - 1.467 to 2.136
     - 2.167
   * - ``clk_core``
     - typical
     - 0.980 to 1.451
     - 1.405
   * - ``clk_core``
     - fast
     - 0.704 to 1.074
     - 0.982
   * - ``clk_csr``
     - slow
     - 0.419 to 0.447
     - 0.621
   * - ``clk_csr``
     - typical
     - 0.274 to 0.294
     - 0.401
   * - ``clk_csr``
     - fast
     - 0.196 to 0.213
     - 0.274

The table is R17's, from R13's database. In R56 (release 1.7) the sign-off read a mean arrival of 1.962 ns for ``clk_core`` and 0.392 ns for ``clk_csr`` at slow, 1.250 and 0.248 ns at typical and 0.855 and 0.164 ns at fast, and a clock skew of 0.933 ns; the own clock-tree check read ``clk_core`` at its registers from 1.513 to 2.446 ns at slow and from 0.652 to 1.050 ns at fast, and ``clk_csr`` from 0.388 to 0.395 ns at slow. In R54 (release 1.6) the sign-off read a mean arrival of 1.960 ns for ``clk_core`` and 0.392 ns for ``clk_csr`` at slow, 1.249 and 0.248 ns at typical and 0.855 and 0.164 ns at fast, and a clock skew of 0.934 ns, which holds the useful skew that the routed repair gives 46 of the loop's and ``bm_unit``'s launching flip-flops; the own clock-tree check on its final extraction read ``clk_core`` at its registers from 1.513 to 2.446 ns at slow and from 0.651 to 1.050 ns at fast, and ``clk_csr`` from 0.388 to 0.395 ns at slow. In R51 (release 1.5) the sign-off had read 2.078 and 0.412 ns at slow and a clock skew of 1.052 ns. R54's base views were written and read back (``make -j2 handoff THREADS=3``, exit 0); its respin's were not written. In R46 and R45, whose final databases read alike, the sign-off read a mean arrival of 1.922 ns for ``clk_core`` and 0.401 ns for ``clk_csr`` at slow, 1.227 and 0.254 ns at typical and 0.841 and 0.167 ns at fast, and a clock skew of 0.567 ns; the own clock-tree check on that database's extraction read ``clk_core`` at its registers from 1.708 to 2.275 ns at slow and from 0.747 to 1.075 ns at fast, and ``clk_csr`` from 0.399 to 0.404 ns at slow. In R33 the sign-off had read 1.820 and 0.497 ns at slow, 1.157 and 0.313 ns at typical, 0.789 and 0.204 ns at fast, and a skew of 0.766 ns; in R22 2.434 ns for ``clk_core`` at slow.

Each clock has its own active-low reset, ``rst_core_n`` and ``rst_csr_n``.
Inside the block each is synchronized to its clock in assertion and release, so hold a reset low for at least three cycles of its clock while the clock runs.
At power-up, hold ``rst_csr_n`` low for at least three ``clk_csr`` cycles, with ``clk_csr`` running, before you release ``rst_core_n``.
After that either reset may be asserted at any time.
While the core is in reset, a register request waits without an acknowledge and is served once the core is out of reset.
A request that the core served before a core reset keeps its acknowledge through the reset, completes with the data read before it and is not served again.
While the register domain is in reset, ``csr_ack`` stays low and an access that the core has begun completes.
A reset of one domain alone leaves the other running.
With ``test_mode`` high the synchronizers are bypassed and each reset pin drives its domain's reset directly, and in shift the reset pins are timed with the tester's 10 ns budget.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with an ``sg13g2_buf_2`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``
     - ``clk_core``
     - 2.9 ns
     -
   * - ``est_*``
     - ``clk_core``
     - 3.2 ns
     - 3.2 ns
   * - ``byte_*``
     - ``clk_core``
     -
     - 3.6 ns
   * - ``csr_*``
     - ``clk_csr``
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - shift clocks
     - 10 ns in shift, 1 ns in func
     - 10 ns in shift, 1 ns in func
   * - ``rst_core_n``, ``rst_csr_n``
     - own clock
     - 10 ns in shift; bounded at 7 ns into the synchronizer in func
     -

Every minimum input and output delay is 0 ns.

Test
----

``test_mode`` high bypasses the reset synchronizers and lets ``scan_en`` enable every clock gate.
Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_csr``, and ``scan_out`` is held low while ``scan_en`` is low.
Shift at 25 MHz on both clocks.

.. list-table:: Scan chains of both revisions (R45)
   :header-rows: 1

   * - Chain
     - Clock
     - Base
     - Second stepping
   * - 0, 1
     - ``clk_core``
     - 682 each
     - 682 each
   * - 2
     - ``clk_core``
     - 682
     - 683
   * - 3, 4, 5, 6
     - ``clk_core``
     - 683 each
     - 683 each
   * - 7
     - ``clk_csr``
     - 42
     - 43

The lengths come from each revision's chain report (``scan_chains.txt`` beside the placement reports of the variant), which also gives the order of every chain.
The shift simulation passed through every chain of both final netlists.
The second stepping joins the sticky overrun bit to chain 2 after ``u_csr_regs.core_rdata[4]`` and the register for write data bit 0 to chain 7 after ``u_csr_front.core_we``, both by metal (R45; in R33 chain 1 and chain 7 after other registers, as the spares lay).
The base's spare flip-flops are in no chain, so chain 7 holds 42 flops in the base and 43 in the second stepping.

Spare cells
-----------

The base holds 763 spare groups (R37, R39 and R45, whose placements are the same; R33 had 762) and five spare scan flip-flops, each with its inputs tied and its output open.
Four sit in the groups nearest ``coef_unit`` and ``csr_regs`` on leaves of the ``clk_core`` tree.
The fifth, ``spare_csr_flop_0``, sits beside ``u_csr_front.core_we`` and is clocked by ``clk_csr``, so the tree builder puts it on a ``clk_csr`` leaf.
The second stepping takes the sticky bit into the ``clk_core`` spare nearest ``u_csr_regs.core_rdata[0]`` and write data bit 0 into ``spare_csr_flop_0``, and moves no clock pin.

In R45 the spares took 3.42% of the standard-cell area, with every logic cell within 42.9 um of a group, and ``spare_csr_flop_0`` sat 4.0 um from ``u_csr_front.core_we`` on the ``clk_csr`` leaf ``clknet_3_0__leaf_clk_csr`` (own spare and clock-tree checks on the routed layout).
Its respin used 40 spare cells: 23 cells of the rounding cluster beside the truncation register (12 XOR2, 11 AND2), 15 cells for the sticky bit and write data bit 0 (2 flip-flops, 5 inverters, 2 NOR2, 2 A21OI, 3 NAND2, 1 O21AI), and 2 as gate area on two truncation nets that broke the antenna ratio after the change (an XOR2 with both inputs on ``u_coef.trunc_value_q[1]``, a NAND2 on ``trunc_value_q[6]``, their outputs open).
On R31's and R33's bases no net broke the antenna ratio after the change; on R22's base the repair took 8 NAND2 gates as gate area on six nets (R19).
R33's base predated ``spare_csr_flop_0``, and its respin took write data bit 0 into a ``clk_core`` spare flip-flop whose clock pin it moved by metal to a ``clk_csr`` leaf.
After the change, three ``clk_core`` spare flip-flops and the other cells of the 763 groups are left for a later change.
