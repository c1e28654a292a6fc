Saloum-DET runs
===============
Each row is one flow run. Record R06 is a scan shift simulation of R04's database, R14 synthesis alone, R15 a testbench run of the second stepping's RTL, R16 a layer comparison of R13's GDS, R19 the second stepping's respin script and its run on R22 with the antenna repair, R20 a correlation of R13's databases, R23 a synthesis of one unit, R24 the respin of R22, R27 the routed repair stage alone on copies of R22's routed database, R28 the tree and global-route stages alone on a copy of R29's placed database, and R34 variants of the placement, tree and global-route stages on copies of R33's synthesis and floorplan, R36 and R41 the routed repair stage alone on copies of earlier routed databases, R43 the placement, tree and global-route stages on copies of R42's floorplan, R47 the placement stages on copies of R46's floorplan, and R50 the floorplan and placement stages on a copy of R48's synthesis. R35 has no record of its own: it stopped with the machine, and R37, which repeats it to global route, gives its figures.
R07 ran the flow of commit ca11fe3 on the frozen RTL of commit 86d1456.
R22 ran the flow of commits 43aecf9 to a87776d, resumed at the stage that each fix changed, as its record lists.
R26 ran ``make signoff`` in one piece on commit 7ee19d4, whose files equal those of 083129f; R30 to R33 ran it in one piece on their commits. R44 ran the body of ``make signoff`` on commit 67eb42d from the fill stage, on R39's results through detailed routing, whose stages R42 repeated to the last digit. R45 ran it from the same results on commit 9ab52fc for the base and on commits 9ab52fc, 1463561 and 46812db for the respin, as its record lists. R46 ran ``make signoff`` in one piece on commit d6a64ec in a fresh clone. R48 ran the flow of commit d6a64ec with one line of the macro placement changed, from R46's synthesis through the base's sign-off, without the respin. R49 ran the body of ``make signoff`` on commit 67cb469 from the fill stage, on R48's results through detailed routing, whose files equal that commit's. R51 ran the flow of commits d25ea4d to 2e7a7ba on the same results from the fill stage, its routed repair continued from saved databases in sessions of its own, as its record lists. R52 and R53 ran ``make signoff THREADS=12`` in one piece in fresh clones of commits 9488d33 and 75069d2, each moved on during the run to a commit that changes no file that the stages run so far had read, as their records list. R54 ran the body of ``make signoff THREADS=12`` on commit 90ef761 from the routed repair, on R52's results through detailed routing, whose flow files equal that commit's. R55 ran the routed repair's capture step alone on copies of R54's routed-repair database, then the body of ``make signoff THREADS=12`` on commit 9b1640d from the routed repair on R52's results, stopped in its finish. R56 ran the body of ``make signoff THREADS=12`` on commit b573da0 from the routed repair, on R52's results through detailed routing, whose flow files equal that commit's. R57 ran ``make signoff THREADS=12`` in one piece in a fresh clone of commit 524b76e, whose flow files equal those of b573da0.
R17 ran no flow: it wrote the hand-off views of R13's database, and its slack figures are on the hand-off parasitics at nominal RC.
Slack figures are at the slow corner in ``func``, from the stage named, and estimates where the stage has no extracted parasitics.
Area is the flow's design area (cells and macros) at the last stage reached, or the synthesized area where the run stopped earlier.

.. list-table::
   :header-rows: 1

   * - Record
     - Variant
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - base (first)
     - draft before 3a0156a
     - global placement
     - -3.91
     - -1,642
     - not run
     - 26.2% of tiles (placer)
     - not run
     - 1,720,387 (synthesis, with buffers)
   * - R02
     - int1
     - draft before 3a0156a
     - detailed placement
     - -3.32
     - -1,791
     - not run
     - not read
     - not run
     - 1,440,713
   * - R03
     - base
     - 50152f8
     - placement repair (detailed placement stopped)
     - -1.60
     - -644
     - not run
     - not read
     - not run
     - not read
   * - R04
     - l3
     - 86d1456
     - detailed placement
     - -1.198 as placed, -0.179 after repair
     - -363.8, -6.1 after repair
     - not run
     - 23.4% of tiles (placer)
     - not run
     - 1,470,215
   * - R05
     - l3
     - 86d1456
     - clock tree, repair stopped
     - -1.42 before repair
     - not read
     - -0.94 before repair
     - not run
     - not run
     - not read
   * - R07
     - fx
     - 86d1456
     - clock tree and its repair
     - -1.162 as placed, -0.250 after placement repair, -0.363 after the tree's repair
     - -387.9, -37.4 after placement repair, -37.9 after the tree's repair
     - +0.101 after 458 hold buffers
     - not read
     - not run
     - not read
   * - R08
     - fx, fxa, fxb
     - 86d1456
     - global route, stopped on overflow
     - not read
     - not read
     - not read
     - 293 (fx), 48 (fxa), 3 (fxb)
     - not run
     - not read
   * - R09
     - mouth, mouthq
     - 86d1456
     - GDS (mouthq)
     - -1.39 at global route, before repair
     - -514.7 at global route
     - +0.100 after 474 hold buffers at the tree
     - 0
     - 0 (router)
     - 998,865 cells and 553,829 macros
   * - R10
     - mouthq
     - 86d1456
     - whole sign-off
     - -1.267 (func), -6.267 (shift, reset ports)
     - -401 (func)
     - -0.156
     - 0
     - 7 markers (M4Fil.c), 11 shorts
     - 998,865 cells and 553,829 macros
   * - R11
     - mouthr, mouthu
     - 86d1456
     - sign-off of the fixes
     - -1.267
     - -401
     - -0.156
     - 0
     - see R11
     - 998,865 cells and 553,829 macros
   * - R12
     - g1, g2, t1
     - 86d1456
     - global route (g1, g2), detailed route (t1)
     - -0.861 (t1, global route)
     - -353.4 (t1, global route)
     - -0.099 (t1, global route)
     - 0
     - router 0 (t1)
     - 1,558,780 (t1, global route)
   * - R13
     - base (clean clone of ff28b28)
     - 86d1456
     - whole sign-off
     - -1.387 (func)
     - -267.7 (func)
     - -0.045
     - 0
     - router 0, kit main rules 0
     - 1,005,042 cells and 553,829 macros
   * - R14
     - states4, states8 (flat); states4h, states8h (units kept)
     - 86d1456
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,854,951 (states4), 1,916,951 (states8), synthesis, with buffers
   * - R15
     - second stepping (``eco/second_stepping.patch``)
     - 86d1456 and the patch
     - RTL testbench and coverage, no flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R16
     - base (a release build with R13's figures)
     - 86d1456
     - base-layer XOR of the final GDS with itself and with bad copies
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - R17
     - base (R13's database)
     - 86d1456
     - hand-off views
     - -0.812 (func, nominal RC)
     - not read
     - -0.045 (fast, nominal RC)
     - not run
     - not run
     - as R13
   * - R19
     - respin (second stepping) of R22's routed database, with the antenna repair; before it, on a placed and a tree database of the base
     - 86d1456 and the patch
     - filled GDS, whole sign-off, own checks and base-layer XOR
     - -1.095
     - -187.4
     - +0.048 (fast)
     - 0 (incremental)
     - 0
     - as R22 (no cell added)
   * - R20
     - base (R13's databases), and ``eco_a``, ``eco_b`` on a copy of its detailed route
     - 86d1456
     - slack correlation across stages; routed repair stopped in its detailed route
     - -1.387 before, -0.792 after the repair (estimate)
     - -267.7 before
     - -0.045 before, +0.050 after (estimate)
     - not run
     - not run
     - as R13
   * - R22
     - base (release build)
     - 86d1456
     - filled GDS, whole sign-off and own checks
     - -1.095
     - -186.3
     - +0.048 (fast)
     - 0
     - 0
     - 1,568,255 (cells and macros)
   * - R23
     - ``acs_array`` alone, present and carry-save compare
     - 86d1456 and an uncommitted change of ``acs_array``
     - synthesis and timing without wires
     - +0.833 and +1.660 (no wires, estimate)
     - not read
     - not run
     - not run
     - not run
     - 158,464 and 212,404 (synthesis)
   * - R24
     - respin (second stepping) of R22's routed database
     - 86d1456 and the patch
     - filled GDS, whole sign-off, own checks and base-layer XOR
     - -1.096
     - -187.4
     - +0.048 (fast)
     - 0 (incremental)
     - 0
     - as R22 (no cell added)
   * - R25
     - base, carry-save compare in ``acs_array``
     - 4bed634
     - clock tree (stopped in its second setup repair)
     - -0.839 (estimate, when stopped)
     - -446.7 (estimate)
     - not read
     - not run
     - not run
     - 1,996,571 (synthesis)
   * - R26
     - base and its respin, one ``make signoff``
     - 86d1456
     - filled GDS, whole sign-off and own checks
     - -1.095
     - -186.3
     - +0.048 (fast)
     - 0
     - 0
     - 1,568,255 (cells and macros), as R22
   * - R27
     - routed repair stage on a copy of R22's routed database, buffers at violating drivers
     - 86d1456
     - routed repair and its incremental route (first and second try)
     - -1.139; -1.086
     - -175.5; -181.1
     - +0.059; +0.059
     - not read
     - 3 antenna nets; 0
     - not read; 1,569,017 (cells and macros)
   * - R28
     - base, clock-tree repeaters 200 um apart (variant ``bd200``), on R29's placed database
     - 20126c7
     - global route
     - -0.872 (estimate)
     - -494.8 (estimate)
     - -0.065 (estimate, before the routed repair)
     - not read
     - not run
     - not read
   * - R29
     - base and its respin, one ``make signoff``, fill change
     - 4299a44
     - routed repair (machine stopped)
     - -1.001 (global route, estimate)
     - -548.6 (estimate)
     - -0.053 (estimate, before the routed repair)
     - not read
     - not run
     - not read
   * - R30
     - base and its respin, one ``make signoff``
     - 20126c7
     - filled GDS, whole sign-off and own checks
     - -0.696
     - -122.6
     - +0.049 (fast)
     - 0
     - 0
     - 1,006,116 (cells)
   * - R31
     - base and its respin, one ``make signoff``, second round of driver buffers in the routed repair
     - d75559e
     - filled GDS, whole sign-off and own checks
     - -0.703
     - -121.3
     - +0.050 (fast)
     - 0
     - 0
     - 1,006,176 (cells)
   * - R32
     - base and its respin, one ``make signoff``, pending rows matched to R31
     - 7e5bf32
     - filled GDS, whole sign-off and own checks
     - -0.703
     - -121.3
     - +0.050 (fast)
     - 0
     - 0
     - 1,006,176 (cells)
   * - R33
     - base and its respin, one ``make signoff``, buffers at weak drivers of slow stages in the routed repair
     - 9ea747e
     - filled GDS, whole sign-off and own checks
     - -0.456
     - -81.1
     - +0.049 (fast)
     - 0
     - 0
     - 1,007,721 (cells)
   * - R34
     - compare-select loop variants E1 to E10 from R33's synthesis and floorplan; E10 at density 0.70 with the loop's clock sub-tree
     - 86d1456 (E4 with a decode copy per group of selects, returned)
     - global route (E10)
     - -0.580 (E10's first repair pass)
     - -394.3
     - -0.120 (slow, global route)
     - 0
     - not run
     - 1,548,683 (design)
   * - R36
     - the routed repair with one timing round, fill stage alone on a copy of R33's routed database
     - 86d1456
     - routed repair (extraction after the round)
     - -0.311 (flow's extraction)
     - -62.3
     - +0.048 (slow)
     - 0
     - not run
     - not read
   * - R35
     - base, one ``make signoff`` at density 0.70 with the loop's clock sub-tree, no chain removal after the tree (record R37)
     - e80caef
     - routed repair (stopped by the machine)
     - -0.671 (global route, estimate)
     - not read
     - not read
     - 0
     - not read
     - not read
   * - R37
     - base, one ``make signoff`` with two routed timing rounds; stopped with GRT-0703 in the routed repair
     - 2151a40
     - routed repair (stopped)
     - -0.595 (routed, extracted, before the repair); -0.091 (the repair's estimate)
     - -65.0 (routed, extracted)
     - -0.034 (slow, routed)
     - 0
     - 0 (detailed route)
     - not read
   * - R38
     - R37 with four routed timing rounds, at four threads; stopped after the tree, which equalled R37's
     - e588a6f
     - global route (stopped)
     - -0.116 (the tree's repair, as R37)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R39
     - base, one ``make signoff`` with the delay lines removed after the tree and at global route and four routed timing rounds; stopped in the routed repair's third round, whose extractions grew worse
     - db20add
     - routed repair (stopped)
     - -1.218 (routed, extracted, before the repair); -3.268 (after round 2)
     - -61.5; -51.8
     - +0.048 (slow, after round 2)
     - 0
     - 0 (detailed route)
     - not read
   * - R40
     - R39 with the routed repair's runs removed by joining nets, started beside it; stopped in the detailed route
     - 7262316
     - detailed route (stopped)
     - -0.102 (after the tree, as R39)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R41
     - the routed repair with the new buffers' reach guarded, fill stage alone on copies of R39's (E) and R37's (F) routed databases; stopped before the stage ended
     - 86d1456
     - routed repair (stopped)
     - -0.304 (E, first repair routed, extracted); -0.411 (F)
     - -32.2 (E); -45.0 (F)
     - +0.054 (E, slow)
     - 0
     - not run
     - not read
   * - R42
     - base, one ``make signoff`` with the routed repair's buffers' reach guarded; stopped by a segmentation fault in the third routed timing round's ``repair_timing``
     - 1e796e0
     - routed repair (crashed)
     - -0.304 (first repair, routed, extracted); -0.347 (after round 2)
     - -32.2; -32.2
     - +0.055 (slow, first repair)
     - 0
     - 0 (detailed route)
     - not read
   * - R43
     - the placer's timing weights with the unread input ports' delays removed for global placement (A), and with a weight maximum of 5 (B, stopped, same as A); judged at global route and not taken
     - 86d1456
     - global route
     - -0.889 (A, global route; R42 -0.613)
     - not read
     - -0.162 (A, global route)
     - 0
     - not run
     - not read
   * - R44
     - base, the body of ``make signoff`` on commit 67eb42d (no routed timing rounds) from R39's results through detailed routing; stopped in the routed repair's buffer round by one antenna violation that four rounds of repair left
     - 67eb42d
     - routed repair (stopped)
     - -0.304 (first repair, routed, extracted)
     - -32.2
     - +0.055 (slow)
     - 0
     - 0 (detailed route)
     - not read
   * - R45
     - base and its respin, the body of ``make signoff`` from R39's results through detailed routing: the base on commit 9ab52fc (a driver over its limits resized in the routed repair's buffer round), the respin on commit 46812db after two stops in its antenna repair
     - 9ab52fc, 46812db
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.304
     - -32.2
     - +0.055 (fast)
     - 0
     - 0
     - 997,446 (cells)
   * - R46
     - base and its respin, one ``make signoff THREADS=8 RECORD=1`` of release 1.3's flow in a fresh clone; every figure equal to R45's
     - d6a64ec
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.304
     - -32.2
     - +0.055 (fast)
     - 0
     - 0
     - 997,446 (cells)
   * - R47
     - each state of the compare-select loop held together after or around global placement, five variants on copies of R46's floorplan and I/O placement; none taken
     - d6a64ec
     - detailed placement (E1 the tree)
     - -3.794 to -7.243 (worst loop path at detailed placement, ideal clocks; R46 -1.482)
     - not read
     - not run
     - not read
     - not run
     - not read
   * - R48
     - base with the survivor banks at the south-west corner (one line of the macro placement, not committed), from R46's synthesis
     - d6a64ec
     - sign-off of the base (respin not built)
     - -0.165
     - -3.6
     - +0.054
     - 0
     - 0 (router)
     - 985,914 (cells)
   * - R49
     - base and its respin, release 1.4: the survivor banks at the south-west corner and split nets routed again, from R48's detailed route
     - 67cb469
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.165
     - -3.6
     - +0.054 (fast)
     - 0
     - 0
     - 985,914 (cells)
   * - R50
     - the survivor banks in one column at the west edge (not committed), from R48's synthesis; stopped
     - 67cb469
     - detailed placement
     - -1.300 (worst loop path at detailed placement, ideal clocks; R48 -1.087)
     - not read
     - not run
     - not read
     - not run
     - not read
   * - R51
     - base and its respin, release 1.5: useful skew and sizing in the routed repair, from R48's detailed route
     - 2e7a7ba
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.070
     - -0.24
     - +0.061 (fast)
     - 0
     - 0
     - 985,983 (cells)
   * - R52
     - base, the mended RTL of 22801f5 in one piece at twelve threads; the rounding cluster scattered and the respin stopped on an antenna net
     - 9488d33
     - filled GDS, whole sign-off and own checks of the base
     - -0.088
     - -0.52
     - +0.049 (fast)
     - 0
     - 0
     - 999,890 (cells)
   * - R53
     - base with the rounding cluster locked before the tree; stopped in its final report
     - 75069d2
     - filled GDS
     - -0.485 (routed repair's extraction)
     - -6.06
     - +0.054 (routed repair)
     - 0
     - 0
     - not read
   * - R54
     - base and its respin, release 1.6: R52's route with the rounding cluster brought back after the routed repair, and the respin's XOR2 antenna gate area
     - 90ef761
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.088
     - -0.52
     - +0.048 (fast)
     - 0
     - 0
     - 999,890 (cells)
   * - R55
     - base's routed repair with a capture step: trials on copies of R54's routed database (best -0.004 ns routed), then the routed repair of 9b1640d, whose stronger sizes routed worse; stopped in the finish
     - 9b1640d
     - routed repair
     - -0.064 (routed repair's extraction)
     - -0.72
     - +0.049 (routed repair)
     - 0
     - 0
     - not read
   * - R56
     - base and its respin, release 1.7: R52's route with the capture step of b573da0 at the routed repair's end
     - b573da0
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.061
     - -0.20
     - +0.049 (fast)
     - 0
     - 0
     - 999,655 (cells)
   * - R57
     - base and its respin: release 1.7's RTL and flow in one piece, with the bench's register handshake check of 524b76e
     - 524b76e
     - filled GDS, whole sign-off and own checks of both revisions
     - -0.061
     - -0.20
     - +0.049 (fast)
     - 0
     - 0
     - 999,655 (cells)
