R19 Second stepping as a metal-only respin
==========================================

The second stepping (rounded feedback word, sticky overrun bit) is built from spare cells on the base's routed database by ``flow/respin.tcl``, into variant ``respin``.
The script was developed on two databases of the committed flow, read only: the legalized ``3_place.odb`` of a CI clone of commit 43aecf9, and the ``4_cts.odb`` of a release build of commit ef971fe, both of the frozen RTL 86d1456.
Then ``make respin THREADS=6``, ``make respin-signoff THREADS=6`` and ``make respin-checks THREADS=6`` ran with the ``flow/respin.tcl`` of commit b1c16cf on a copy of R22's final database, GDS and chain report, with the flow's synthesis of the patched RTL from ``make respin-synth``.
R24 is the same respin without the antenna repair below.

What the script matches
-----------------------

Every object is found by query, never by a net name of the base.
The counts below are the same on all three databases, and the routed base gave the same spare flops and chain positions as the tree database.

.. list-table::
   :header-rows: 1

   * - Object
     - How it is found
     - Expected and found
   * - Truncation register
     - flops named ``u_coef.trunc_value[N]`` (synthesis names them after the port)
     - bits 0 to 12, once each
   * - Table word D pins
     - every flop D pin whose net traces back through buffers to a truncation flop's Q, each checked to be ``word_q[N-1]``
     - 8 for each of bits 1 to 12, none for bit 0
   * - Core reset after the test-mode bypass
     - nets within five cells after ``u_core_reset.u_sync.q`` whose function of that flop, ``test_mode`` and ``rst_core_n`` is the bypass
     - 11 nets in either polarity
   * - ``core_addr == 0x02``
     - nets within four cells after the eight ``u_csr_front.core_addr`` flops with that function
     - 1
   * - Write strobe, read enable
     - nets within three cells after ``request_seen``, ``core_ack`` and ``core_we`` with ``req & !ack & we`` and ``req & !ack & !we``
     - 2 and 5
   * - Write data capture enable
     - nets within four cells before ``u_csr_front.core_we``'s D pin that, taken as a free input, make D a multiplexer of ``csr_we`` and Q
     - 1 (inverted)
   * - Sticky flop
     - the spare flop nearest ``u_csr_regs.core_rdata[0]``, on a ``clk_core`` leaf once the tree exists
     - ``spare_g93_flop_0``, 20.7 um away

Functions are compared as truth tables over the support flops and ports, from the cells' Liberty functions, in both polarities.
An existing net is used where it has room for one more load under the fanout limit of 8, and a missing signal is built from the spare gates nearest the change.

The base has no register for write data bit 0
---------------------------------------------

The clear of the sticky bit needs bit 0 of the write data, which the base reads nowhere, so synthesis left out ``u_csr_front.core_wdata[0]`` and the port ``csr_wdata[0]`` drives nothing.
The patched RTL's synthesis has that register (``u_csr_front.core_wdata[0]$_DFFE_PP_``).
The script takes the second spare flop near ``csr_regs`` for it and moves its clock pin by metal to the nearest ``clk_csr`` leaf with room (``clknet_3_7__leaf_clk_csr``, 7 sinks before).
Its D is ``enable ? csr_wdata[0] : Q`` from four spares, with the capture enable of the other write data bits, and it joins chain 7.
No spare is a buffer, so a spare inverter takes the port.

Spare cells
-----------

.. code-block:: text

   respin: rounding uses 23 spare cells: 12 xor2, 11 and2
   respin: sticky uses 15 spare cells: 2 flop, 5 inv, 2 nor2, 2 a21oi, 3 nand2, 1 o21ai
   respin:   26 pins moved onto the 12 XOR outputs (D pins and buffers that serve only word_q)
   respin: rounding uses 27 spare cells after the antenna repair
   respin: sticky uses 19 spare cells after the antenna repair

The sticky change uses the existing decode, write strobe, inverted core reset and capture enable; one inverter turns the read enable, whose inverted copy has no room for a load.
Without those nets it would take about 27 cells before the antenna repair.
Both changes stay within the limit of 30.

Checks before routing
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - ``signoff run signoff/saloum_det_respin.toml --only equiv``, against the flow's synthesis of the patched RTL (``make respin-synth``)
     - placed (CI)
     - PASS, 4,822 of 4,822 registers' next states, 43 of 43 outputs, 42 s
   * - ``signoff run ... --only equiv,structure,crossings``
     - tree (release)
     - PASS, PASS, PASS
   * - ``signoff run ... --only gatesim``, the patched testbench on the synthesized and the respin netlist
     - tree (release)
     - PASS, 24 of 24 runs, 178 s
   * - ``signoff run ... --only rtl,size``
     - tree (release)
     - PASS (6 of 6 items), PASS (102,080 cells synthesized)
   * - ``scripts/scan_shift.py`` with the new chain report
     - placed (CI)
     - passed, chain 1 683 flops, chain 7 43 flops
   * - ``scripts/check_scan_spares.tcl`` with ``SCAN_SPARES_IN_USE=1``
     - placed (CI)
     - passed, 40 spares in use
   * - the same check in the base's mode
     - placed (CI)
     - fails as it must, 40 failures (``spare input spare_g92_nor2_0/A is not tied`` and so on)

Placement estimates of the slowest path through each change, at the slow corner, on the tree database:

.. code-block:: text

   rounding: setup slack 1.698 ns at u_coef.g_set[1].g_group[1].word_q[11]/D
   sticky bit: setup slack 2.367 ns at spare_g93_flop_0/D
   read data bit 0: setup slack 2.840 ns at u_csr_regs.core_rdata[0]/D
   write data bit 0: setup slack 6.727 ns at spare_g92_flop_0/D

The rounding path is the truncation flop, eleven AND2 stages of about 0.24 ns each and the XOR that drives eight ``word_q`` pins.

Antenna repair
--------------

The first routed respin (R24) routed the 84 touched nets with no router violation in 9 minutes, but six of them broke the antenna ratio:

.. code-block:: text

   u_align_ctrl.overrun_event_q  at spare_g58_a21oi_0/B1  Metal4  399.97 against 200
   u_coef.trunc_value_q[9]       at _156699_/B1 (a22oi)   Metal4  238.92
   u_coef.trunc_value_q[2]       at _156806_/B1 (a22oi)   Metal4  238.03
   u_coef.trunc_value_q[11]      at _156656_/B1 (a22oi)   Metal4  209.54
   u_coef.trunc_value_q[3]       at _156789_/B1 (a22oi)   Metal4  203.79
   net21318                      at _145255_/A1 (a21oi)   Metal2  352.81

Each ``trunc_value_q`` net lost its ``word_q`` D pins to the rounding XORs and kept its long wire to the FB_LAST read multiplexer, so its metal now stands on less gate area; the overrun event is a new long net to one gate.
Two metal-only fixes were tried on a copy of that database and failed:

- ``repair_antennas -jumper_only`` after an unchanged global route left all six; with the six nets' wires removed first, it found four and the router then stayed at 740 violations after three passes, and was stopped.
- Routing the six nets again with the global router limited to Metal4 left five, the four ``trunc_value_q`` nets with ratios unchanged to four digits: those nets stay below Metal5, so their ratio is set by the gate area, not by a missing jumper.

The stage now adds gate area instead: both inputs of an unused spare NAND2 beside the violating pin go on the net, one gate for each 1.5 times the limit, and the net is routed again.

.. code-block:: text

   respin: antenna check 1: 6 violating nets
   respin:   u_align_ctrl.overrun_event_q: ratio 2.00 times the limit at spare_g58_a21oi_0;
             both inputs of spare_g58_nand2_1 (3.1 um away) added (sticky)
   ...       8 NAND2 gates on the six nets, 3.1 to 60.7 um from the pin
   respin: detailed route: 0 violations
   respin: antenna check 2: 0 violating nets

The whole ``make respin`` took 45 minutes at six threads, 9 and 15 of them for the two detailed routes.
Estimated on the global route, the slowest paths are the rounding chain with +1.545 ns of setup slack at ``u_coef.g_set[1].g_group[1].word_q[11]``, the sticky bit with +3.820 ns, read data bit 0 with +4.004 ns and write data bit 0 with +6.956 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN saloum_det_respin (not signed off): 29 passed; open: slack, electrical;
   not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Before the antenna repair (R24)
     - After it
   * - ``antenna``
     - fail, 6 nets, worst 399.97 against 200
     - pass, 0 nets
   * - ``frozen``
     - fail (the exception named the sticky flop too)
     - pass: 0 cells added, removed, resized or moved, base layers and clock tree unchanged but the moved flop, 146 nets rerouted
   * - ``equiv``, ``rtl``, ``gatesim``
     - pass
     - pass: 4,822 registers; 24 of 24 runs of the patched bench
   * - setup at slow (open)
     - -1.096 ns, 664 endpoints
     - -1.0951 ns, 664 endpoints, 187.4 ns in all, the base's compare-select loop
   * - hold at slow, typical, fast
     - +0.207, +0.116, +0.048 ns
     - +0.207, +0.116, +0.048 ns
   * - slew, capacitance at slow (open)
     - 59 and 19 pins
     - 59 and 19 pins, the base's SRAM pin registers
   * - ``routing``, ``drc``, ``lvs``, ``ir``
     - pass
     - pass: 0 router violations, 0 DRC markers, LVS clean, 0.656% drop
   * - ``record``
     - written by R24's run
     - pass, 17 figures within 2%

``csr_wdata[0]``, taken by a spare inverter, passed the port check of ``electrical``.

Own checks
----------

``make respin-checks``:

.. code-block:: text

   gds_xor: PASS every base layer is identical (159 s)
   scan_shift: chains of 682, 683, 682, 683, 683, 683, 683 and 43 flops, 0 wrong; passed
   netlist_reset: passed
   clock tree check: passed
   spares in use: 11 and2, 12 xor2, 5 inv, 8 nand2 as antenna load, 2 a21oi, 3 nand2, 2 flop, 2 nor2, 1 o21ai
   scan and spare check: passed
   layer_density: passed
   power_sources: the feed points match

What was not run or not checked
-------------------------------

- No ``make signoff`` from a clean clone has built the base and the respin in one run; the respin started from R22's database, which R22 resumed at three stages.
- The antenna loads are placed by distance to the violating pin alone, and their count by a factor of the excess; one round sufficed here, and the stage stops after three.
- The kit's extra DRC rules and its stricter antenna deck were not run on the respin.
