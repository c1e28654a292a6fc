R51 Useful skew at the loop's launching flip-flops, from R48's detailed route
===========================================================================

R51 adds a stage to the routed repair, ``flow/useful_skew.tcl``: the flip-flops that launch the failing setup paths get an earlier clock where their own inputs have slack to spare, and the cells on the failing paths get their next stronger size where that helps.
Like R49 it took R48's results up to ``5_2_route.odb``, whose files equal every commit's below through detailed routing, and ran the rest at six threads, in three parts.

Cause, read on R49's final database
-----------------------------------

An OpenSTA session on R48's final database and slow extraction with the flow's constraints (it reads R49's -0.16547 ns and TNS -3.645 ns) gave, for the worst twenty paths to each of the 78 failing endpoints, 13 launching flip-flops: ten of the loop's candidate operand registers, ``feedback[99]`` and two of ``bm_unit``'s branch-metric registers.
The nine whose slacks were read had far more slack on the paths into them than on their own worst paths out:

.. code-block:: text

   launching flip-flop (u_acs.)            into (D)   out (Q)    clock at
   g_state[1].g_candidate[0].metric_operand[3]   +0.334     -0.165     2.138 ns
   g_state[0].g_candidate[0].metric_operand[2]   +0.299     -0.071     2.163 ns
   g_state[1].g_candidate[1].metric_operand[10]  +0.278     -0.049     2.164 ns
   g_state[1].g_candidate[0].metric_operand[2]   +0.248     -0.109     2.140 ns
   g_state[1].g_candidate[1].metric_operand[3]   +0.218     -0.122     2.144 ns
   g_state[1].g_candidate[1].metric_operand[4]   +0.211     -0.109     2.144 ns
   feedback[99]                                  +0.183     -0.104     2.145 ns
   g_state[1].g_candidate[3].metric_operand[6]   +0.179     -0.101     2.141 ns
   g_state[0].g_candidate[1].metric_operand[1]   +0.134     -0.030     2.140 ns

Their leaf buffers take 0.13 ns each (``clkbuf_leaf_20_clk_core_loop``, 0.133 ns), so a clock pin on the net that feeds its leaf buffer launches about that much earlier, and the slack moves from the flip-flop's input side to its output side.
The library's fanout limit of 8 binds the tree, so the net that takes the pin must have fewer than eight loads.

The stage
---------

For each flip-flop that launches one of the worst ten paths to an endpoint below the repair's setup margin (0.05 ns), worst first, the clock pin tries up to eight nets of its own tree, spread over the advances on offer, with a pin within 60 um, fewer than eight loads and a driver that switches more than 0.02 ns before the flip-flop's clock pin.
The best stays where the worst setup slack, or with the same worst slack the total, gets better and the worst hold slack stays at 0.05 ns or no worse than it was; the passes read the paths again until one moves nothing.
Then each cell on the worst path to such an endpoint tries its next stronger size on the same rule.
The changed nets are routed and extracted, and a second round starts from that extraction.

Part 1: ``do-5_3_fillcell`` (15:32 to 16:41)
--------------------------------------------

The stage of commit d25ea4d, with ``useful_skew.tcl`` of commit 27e8232 in place when the routed repair sourced it (route_repair.tcl is the same file in both).
The routed repair's first part repeated R49's to the log line: 197 instances changed, 473 nets routed again, -0.165 ns and hold +0.054 ns on the extraction at 16:09.
The skew passes read 15 to 24 launching flip-flops each and moved 47 clock pins in 16 passes (16:09 to 16:38); the estimate went from -0.165 to -0.030 ns (TNS -3.645 to -0.041 ns).
Sizing then gave 10 cells a stronger size in two passes: +0.0098 ns, hold +0.002 ns (estimate).
The hold repair that followed stopped the stage: ``[ERROR EST-0104] inconsistent parasitics state``.
On copies of R49's repaired database, ``repair_timing -hold`` stopped with the same error after one clock pin moved by ``connect_pin``, after one moved through the database (``dbITerm`` disconnect and connect), and after one ``replace_cell``, and ran without any change; ``global_route -end_incremental`` and ``estimate_parasitics -placement`` ran after such changes, and so did the legalization, incremental route and antenna check of one moved pin and one resized flip-flop (``EXPOK route``).
Commit dc8e210 therefore keeps hold in the moves and sizes themselves (at the repair's hold margin) and runs no hold repair after them, and estimates every net again before routing.

Part 2: the first round, from the routed repair's saved database (16:56 to 17:41)
----------------------------------------------------------------------------------

The failed stage had written ``5_2_route_repair.odb`` and its extraction after its first repair (16:08).
A session of its own loaded them, read the constraints and the corners' scaled extraction as ``route_repair.tcl`` does, and ran the committed ``route_repair.tcl`` of commit dc8e210 from its ``useful_skew.tcl`` line to its end (log ``5_3_fillcell_cont.log``); the committed flow runs these in the same session as the first repair.
The moves came out as in part 1, 47 pins in 16 passes, and the sizing the same 10 cells (+0.010 ns, hold +0.054 ns, estimate).
Routing the 265 changed nets and extracting read:

.. code-block:: text

   routed repair, R49 (extraction)          -0.165 ns, TNS -3.645 ns, hold +0.054 ns
   useful skew, estimate                    +0.010 ns, TNS  0.000 ns, hold +0.054 ns
   useful skew, routed and extracted        -0.084 ns, TNS -0.388 ns, hold +0.061 ns, 16 endpoints

In an OpenSTA session on that database and extraction 15 of the 16 failing paths start at ``g_state[1].g_candidate[1].metric_operand[3]`` and one at ``feedback[131]``.
The first's clock pin had moved from ``clknet_leaf_97_clk_core_loop`` (2.144 ns) to ``clknet_5_25__leaf_clk_core_loop``, which took eight loads in the round, and its clock now arrives at 2.085 ns: 0.06 ns earlier where the trial had seen more.
The trials leave out the wire from a moved pin to its new net, and the upper nets that took several moved pins switch later than they saw.
The stage was stopped in its buffer round; commit f00caff runs the round twice, the second from the first's routed extraction.

Part 3: a second round (17:44 to 18:17), not taken
---------------------------------------------------

A session of its own loaded the first round's routed database and extraction (17:38) and ran ``route_repair.tcl`` of commit f00caff from its ``useful_skew.tcl`` line with one round (``SALOUM_ROUTE_SKEW_ROUNDS=1``), which is the second round of that commit's flow.
It moved 6 clock pins in four passes and gave 7 cells a stronger size: -0.051 ns, TNS -0.084 ns, hold +0.061 ns (estimate).
Routed and extracted it read -0.098 ns, TNS -0.412 ns, hold +0.060 ns, worse than the first round, and it was stopped in its buffer round.
The same second round in an OpenSTA session on the first round's database (slow extraction only, so its hold reads the slow corner) reached -0.051 ns with a reach of 60 um and -0.018 ns (15 pins, 9 cells) with 120 um, both estimates.
Commit 2e7a7ba runs one round by default.

Part 4: the rest of the stage, then the sign-off
------------------------------------------------

A session of its own loaded the first round's routed database and extraction again and ran ``route_repair.tcl`` of commit 2e7a7ba from its ``useful_skew.tcl`` line with no further round (``SALOUM_ROUTE_SKEW_ROUNDS=0``): the buffer rounds, the split-net rounds and the final reports, then ``fillcell.tcl``'s filler placement.
Then ``do-5_route`` to ``do-gds``, the base-layer fill, ``make signoff-run RECORD=1``, ``loop-path`` and ``own-checks`` of the base, and beside them ``make respin-synth respin``, ``respin-signoff RECORD=1`` and ``respin-checks``, all at six threads but the base's loop path and own checks at three.
The session read -0.084 ns at its start; the buffer round gave ``u_align_b.capture_c0_q[29]`` its stronger size (310 fF against 300), the split-net round routed ``spare_g431_low_0`` alone again as in R49, and the last extraction read -0.071 ns, TNS -0.339 ns, hold +0.061 ns.

Base sign-off
-------------

``signoff run signoff/saloum_det.toml -D variant=base -j 6 --record`` (19:00 to 19:24): SIGNOFF OPEN, every check passing but ``slack``; ``lock`` and ``record`` read not applicable in this checkout, which has no specification lock beside it.

.. code-block:: text

   setup, func, slow       -0.07045 ns, 12 of 10027 endpoints, 0.241 ns in all (R49 -0.16547 ns, 78, 3.645 ns)
                           u_acs.g_state[1].g_candidate[1].metric_operand[3] to u_acs.metric_copy[35]
   setup, typical, fast    +1.584 ns, +2.366 ns
   hold, slow/typ/fast     +0.160 / +0.125 / +0.061 ns (R49 +0.054 at fast)
   shift setup, slow       +0.886 ns
   electrical              0 pins over; slew 0.559 against 0.595 ns at u_surv.g_bank[4] A_ADDR[6],
                           load 291 against 300 fF at u_align_b.capture_c0_q[31]/Q
   clock slew, typical     71.3 ps at u_acs.g_state[1].g_candidate[3].metric_operand[0]/CLK (R49 48.6 ps)
   port skew, clk_core     0.210 ns at slow in func (at most 0.5); 0.322 ns in shift (at most 1.2)
   clock skew (figure)     1.052 ns (R49 0.642 ns), mean arrival 2.078 ns at slow
   IR drop                 0.366% (VDD)
   power                   142.6 mW
   cell area, wire         985,983 um2, 2,609,000 um; 72,516 placed cells

Own checks of the base, all passing: the committed feed points equal the routed ones; every chain shifts; the reset simulation passes; the clock tree on the final extraction: ``clk_core`` insertion 1.351 to 2.403 ns, skew 1.052 ns at slow (0.493 ns at fast), the loop's 696 registers 1.756 to 2.109 ns, skew 0.353 ns at slow (R49 0.063 ns); spares: every logic cell within 43.1 um of a group; every owned layer's density rule is met (M4Fil.h 25.15% in its worst window).
The clock tree check sets no limit on skew; the loop's skew is the useful skew that the stage gave, where R37 to R49 had held it under 0.1 ns.

``make loop-path`` on the final extraction: the same path, launch 2.070 ns at the register (R49 2.138 ns), capture 1.952 ns, common point ``clkbuf_0_clk_core_loop/X`` at 1.275 ns, credit 0.134 ns; cells 6.626 ns, nets 0.048 ns, 1,029 um of wire.
The moved launch pin sits on ``clknet_5_25__leaf_clk_core_loop``, whose driver now has eight loads and takes 0.168 ns.
Paths into and out of the loop: ``bm_unit`` into it -0.017 ns at slow (to ``g_state[1].g_candidate[3].metric_operand[8]``), ``coef_unit`` into it +3.427 ns, the loop into ``surv_mem`` +1.863 ns; hold +0.217, +0.152 and +0.065 ns at fast.

On the base's GDS the kit's density deck (19:04 to 19:19) reported 26 violations in the rules of R49's run: AFil.g, M4.j, M5.j and TM2.c over the whole box, and AFil.g2, M1Fil.h (2), M2Fil.h to M5Fil.h (4 each) in windows; as in R45 and R46 they were not read window by window on this GDS.
``make kit-drc-windows`` and the hand-off views were not run on it.

The respin
----------

``make respin-synth respin`` (19:00 to 19:43): the rounding took 23 spare cells and the sticky bit and write data bit 0 took 15; the first antenna check found 2 nets (``u_align_ctrl.overrun_event_q`` at 1.00 times the limit, ``u_coef.trunc_value_q[12]`` at 1.93 times), repaired with one spare NAND2 and two, so 25 and 16 spare cells in use; the second check found none.
``signoff run signoff/saloum_det_respin.toml -D variant=respin -j 6 --record`` (19:43 to 20:13): SIGNOFF OPEN, open on ``slack`` alone; setup -0.06623 ns on 12 of 10,031 endpoints (0.2095 ns in all), ``feedback[145]`` to ``metric_copy[35]``; typical and fast +1.584 and +2.366 ns; hold +0.160, +0.125 and +0.061 ns; shift setup +0.884 ns; IR drop 0.366%; power 141.1 mW; wire 2,612,557 um; mutants 86.7% and 95% in control on the patched RTL.
``make respin-checks`` (20:13 to 20:25), all passing: the base-layer XOR finds every base layer identical; every chain shifts; the reset simulation passes; the clock tree check passes; the spare check accepts the spares in use (5 INV, 3 NAND2, 2 A21OI, 2 NOR2, 2 flops, 1 O21AI, 3 NAND2 as antenna load, 12 XOR2, 11 AND2); every owned layer's density rule is met.

Result
------

The base gains 0.095 ns over release 1.4 and misses on 12 endpoints instead of 78, all in the loop, the worst from the operand register that the first round's moved pin left 0.06 ns earlier than its trial saw; it does not sign off.
The remaining miss is the first round's estimate error (0.094 ns between +0.010 estimated and -0.084 ns routed), and the fanout limit on the tree's upper nets, which the moves fill: the worst launcher's new net holds eight loads.
Next: trials that include the moved pin's wire (an estimate of the changed clock nets), room on the upper nets by a new leaf buffer driven from an earlier net, and a reach of 120 um, which estimated -0.018 ns on the first round's database.
