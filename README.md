# Saloum-DET

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
It matches both transmit paths to the two principal Laurent pulses, holds the filter outputs until the frame's channel estimate arrives, runs an eight-state joint trellis with per-survivor feedback, traces back through survivor memory and sends bytes to the deframer, one data bit per cycle of a 140 MHz clock.
It is one flat block, `saloum_det`, in IHP SG13G2 with ten SRAM macros in an L-shaped outline of 2,000 by 1,710 um.
The second stepping rounds the residual feedback term and adds a sticky overrun bit, as a metal-only change of the base's spare cells.

![Routed layout of R54: macros in yellow, spare groups in red, signal pins in green](doc/layout.png)

Test command: `make -j2 ci`

## Releases

Release 1.6 is the RTL, flow and scripts of commit 90ef761 (later commits change only records and documents); its figures come from R54, which ran the body of `make signoff THREADS=12 RECORD=1` of commit 90ef761 from the routed repair on R52's results through detailed routing, whose flow files equal that commit's (record `runs/r54_cluster_restore.rst`); R52 built those results in one piece from a fresh clone (record `runs/r52_mended_rtl_build.rst`).
Its RTL holds the changes of commit 22801f5: the step event queue holds 16 events, above the 13 that the frame and drain rules allow within the 1,536 steps an event stays queued, and the core serves no register request in reset and none twice across a core reset.
The routed repair's last step brings the rounding cluster back beside the truncation register where the legalizations of the tree stage moved it (`flow/cluster_restore.tcl`), and the second stepping takes spare XOR2s as antenna gate area.
Neither revision is signed off. The base reads SIGNOFF OPEN, open on one check alone, setup at the slow corner: -0.088 ns on 16 endpoints (TNS -0.52 ns), all in the compare-select loop; the respin reads SIGNOFF OPEN on the same check alone, -0.086 ns on 14 endpoints (TNS -0.50 ns), the base's loop.
Every other sign-off check passes in both revisions, and every own check of both revisions passes (the respin's: base-layer XOR identical, scan, reset, clock tree, spares, density; R54).
Against release 1.5 (commit 2e7a7ba, R51: -0.070 ns on 12 endpoints) the base lost 0.018 ns; its layout is a new build of the mended RTL, not a change of R51's.
R53 locked the cluster before the tree instead and read -0.485 ns at the routed repair (record `runs/r53_locked_cluster.rst`).
No ECO script or metal patch of the project became unneeded with the new layout: `eco/second_stepping.patch` and `flow/respin.tcl` make the second stepping on it.

Release 1.5 was commit 2e7a7ba (R51, -0.070 ns on 12 endpoints in the base, -0.066 ns in the respin; its routed repair was continued in sessions of its own from saved databases).
Release 1.4 was commit 67cb469 (R49, -0.165 ns on 78 endpoints in both revisions).
Release 1.3 was commit 46812db (R45, and R46 in one piece).
The builds between releases 1.2 and 1.3, each in its record:
R37 (commit 2151a40) stopped with `GRT-0703` when `remove_buffers` ran under the incremental global route (commit 7262316 joins nets instead).
R39 (commit db20add) was stopped when its routed repair's rounds left the extraction worse each time, on a survivor-memory path whose new buffers legalization had moved across a bank (commit 6bd1e58 takes such buffers out; R41).
R40 (commit 7262316) was stopped in its detailed route to free the machine for R39.
R42 (commit 1e796e0) repeated R39 through detailed routing and crashed in the third routed timing round (`repair_timing`, segmentation fault in its buffer removal), so commit 67eb42d runs no round by default.
R44 (commit 67eb42d, from R39's routed database) stopped in the routed repair's buffer round on an antenna violation: the buffer at `u_align_b.capture_c0_q[24]$_DFF_P_/Q` joined about 600 um of Metal3 at a scan input through Metal4, and four rounds of antenna repair, a diode each, did not clear it. Commit 9ab52fc gives such a driver its next stronger size instead (R45).
R43 found why every placement logs `GPL-0106 Timing-driven: worst slack -1e-08`: 22 unread write-data inputs read -10 ns in the resizer's slack ranking, which leaves the loop's nets almost unweighted; with their input delays removed for global placement the loop gained 0.225 ns at detailed placement, but the copy registers were left far from the loop and global route read -0.889 ns against -0.613 ns, so the change was not taken.

Release 1.2 was commit 9ea747e (R33, in one piece; -0.456 ns), release 1.1 commit 7ee19d4 (R26) and release 1.0 commit 963f787 (R22 and R24); 1.0 and 1.1 missed setup by 1.095 ns and had 59 pins over slew and 20 over capacitance at path B's SRAM pin registers.
R31 (commit d75559e) and R32 (commit 7e5bf32) built the design in one piece each with the same figure, -0.703 ns on 576 endpoints, which shows the build repeating at a fixed thread count.
The RTL is frozen with the outline (Saloum-DET specification, section RTL freeze); its last change is commit 22801f5. The design stays at eight states (R14); a carry-save comparison in the loop was built and returned (R25).

## Targets and results

Figures come from R54 (record `runs/r54_cluster_restore.rst`, `runs/signoff.csv` from its `--record`), unless the row names another run.
Slack figures are at sign-off, on extracted parasitics.

| Target | Specification | Base | Second stepping |
| --- | --- | --- | --- |
| Throughput of the sustained workload | at least 139.5 Mb/s | 139.77 Mb/s (`bench`) | 139.77 Mb/s on the patched RTL (`bench`) |
| Bench runs on RTL and netlists | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and final netlists (`bench`, `gatesim`) | 16 of 16 on the patched RTL, 24 of 24 on its synthesized and final netlists |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% (`mutants`); the three survivors cannot show at the ports, as the bench notes explain | 86.7%, 95% on the patched RTL |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.3% of branches (`coverage`), also in CI | 99.4%, 98.3% on the patched RTL |
| Equivalence, RTL match, structure, crossings | pass | pass | pass; equivalence against the flow's synthesis of the patched RTL |
| Core clock, setup at slow, 1.08 V, 125 C | 140 MHz (7.1428 ns), slack at least 0 | -0.088 ns on 16 of 10,259 endpoints, TNS -0.52 ns, all in the compare-select loop (R51 -0.070 ns on 12) | -0.086 ns on 14 of 10,263 endpoints, TNS -0.50 ns, the base's loop |
| Setup at typical and fast | slack at least 0 | +1.767 ns, +2.470 ns | +1.768 ns, +2.471 ns |
| Hold at slow, typical and fast | slack at least 0 | +0.083 ns, +0.133 ns, +0.048 ns | +0.081 ns, +0.132 ns, +0.048 ns |
| Scan shift timing | 25 MHz on both clocks | setup +1.086 ns in shift at slow; hold as in func | setup +1.084 ns in shift at slow |
| Uncertainty, port budgets, drivers and loads | 0.21 / 0.05 ns; 2.9, 3.2, 3.6, 10 ns; `sg13g2_buf_2`, 20 fF | `sdc`, `constrained` and `exceptions` pass; port skew 0.166 ns on `clk_core` at slow in `func` (at most 0.5) | as the base; port skew 0.171 ns on `clk_core` |
| Clock slew at typical | at most 150 ps | 85.9 ps at a loop register that the useful skew moved up the tree, no pin over (`clocks`) | 85.9 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner in both modes; worst slew 0.573 ns against 0.595 ns at `u_surv.g_bank[3]` pin `A_ADDR[5]`, worst load 299.8 fF against 300 fF at `u_align_b.capture_c0_q[25]` (`electrical`) | as the base: 0 pins over, the same worst pins |
| Starting utilization | 50%, spares included | 48.8% at the start of placement before the spare groups, which add 1.2% (R04); 46.5% of the core at the end (`placement`) | as the base |
| Spare cells | 3% of standard-cell area, every logic cell within 50 um | 3.43% on the routed layout (34,310 of 999,890 um2), farthest logic cell 43.7 um from a group; rounding cluster 12 XOR2 and 11 AND2 within 20 um of the truncation flops, farthest 19.6 um (own check) | 43 spare cells in use: 26 for the rounding, three of them XOR2s as antenna gate area, and 17 for the sticky bit and write data bit 0, one XOR2 as antenna gate area; the rest as the base (own check) |
| Second stepping as a metal-only change | at most 30 spare gates a change, no cell added, moved or resized | | 26 spare cells for the rounding (the 23 of the cluster, then XOR2s as gate area on `u_coef.trunc_value_q[9]`, `[10]` and `[12]`), 17 for the sticky bit and write data bit 0 (16, then an XOR2 as gate area on `u_align_ctrl.overrun_event_q`); `frozen` met with 0 changes in R54's respin sign-off |
| Base layers of the two revisions | identical through Cont | | identical: Activ, GatPoly, NWell, pSD and Cont, drawing and filler (`make respin-xor`) |
| Scan | 8 chains, 0 to 6 on `clk_core` balanced, 7 on `clk_csr` | 699 or 700 flops on chains 0 to 6, 42 on chain 7; every chain shifts on the final netlist (own check) | chain 2 with 700 flops, chain 7 with 43; every chain shifts on the final netlist |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist (own check) | passes |
| Clock tree | leaf clusters of at most 8, R7 | passes; on the final extraction `clk_core` skew 0.934 ns at slow, insertion 1.513 to 2.446 ns at the registers; the compare-select loop's 696 registers 0.432 ns, by design: the routed repair clocks 46 of the loop's launching flip-flops and `bm_unit` registers earlier (own check) | passes; `clk_core` skew 0.939 ns at slow, the loop's registers 0.432 ns; `spare_csr_flop_0` on its `clk_csr` leaf |
| Global route | no overflow | 0 | no new overflow (incremental) |
| Routing, antennas | clean | router 0 violations, no opens or shorts; antennas pass (`routing`, `antenna`) | router 0 violations; antennas pass after the repair above (`routing`, `antenna`) |
| DRC, LVS | clean | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`). The kit's full deck with its extra rules, on three windows of this GDS (the fill seam, the lower left corner and survivor bank 5's pin edge), finds no marker inside them (`make kit-drc-windows`; open items) | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`) |
| Layer density after fill | the kit's density rules on the layers the block owns | every rule met; M4Fil.h 26.08% in its worst window (own check). The kit's density deck reads the box as a chip and fails only over the notch (open items) | every rule met; M4Fil.h 26.05% in its worst window |
| Static IR drop | under 3% per rail | 0.256% (3.08 mV, VDD) fed at the 246 VDD and 253 VSS strap crossings (`ir`) | 0.256% |
| Power on the workload | | 142.7 mW at 140 MHz, typical corner (`power`) | 141.1 mW |
| Cells | about 32,000 planned, ceiling 64,000 | 52,936 logic cells after synthesis, without the synthesis buffers; 73,440 placed cells (`size`, `placement`) | as the base |
| Macros | R0 or MX, pins facing their channels | all R0 or MX (`macros`) | as the base |
| Layers | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, TopMetal2 free | as set; no signal wire above Metal5, nothing on TopMetal2 (`routing`) | as the base |
| Outline | die at most 3,420,000 um2 (locked goal) | 3,420,000 um2, 2,000 by 1,710 um (`goals`) | as the base |

## Open items

- Setup at the slow corner, -0.088 ns on 16 endpoints in the base (R54) and -0.086 ns on 14 in the respin, every one in the compare-select loop. The worst path runs from `metric_copy[92]` through the best-state search to `mark_state[0]`: 6.56 ns of cells and wire, launched at 2.099 ns on a loop leaf that the useful skew left in place and captured at 1.841 ns on `clkbuf_leaf_0_clk_core_loop`, with 0.128 ns of reconvergence credit; the copy register launches 0.26 ns after the capture. The routed repair read -0.130 ns after its first repair and -0.088 ns after the useful skew moved 46 clock pins and sized 6 cells (+0.001 ns estimated). Next steps, none tried: a later clock for `mark_state` (its own inputs' slack not read), trials that estimate the moved clock pins' wire, and a new leaf buffer from an earlier net where the upper nets are full. The whole history of the loop's closure follows. R51 (release 1.5) read -0.070 ns on 12 endpoints with the worst path from `metric_operand[3]` of state 1's second candidate to `metric_copy[35]`; its first useful-skew round estimated +0.010 ns and routed -0.084 ns, because the trials leave out the wire from a moved pin to its new net and the tree's upper nets that took several pins switch later than the trials saw; a second round from that extraction routed -0.098 ns and is not run; a reach of 120 um estimated -0.018 ns on its first round's database. The routed repair's hold repair stops with EST-0104 after any netlist change made outside the resizer, so the useful skew keeps hold itself. Before R51: R49 (release 1.4, -0.165 ns on 78 endpoints) spent 2.0 ns of its worst path in cells that the library has in one size only (`o21ai`, `xor2`, `xnor2`, `nand3`); the banks in one column at the west edge lost 0.21 ns at detailed placement against R48 (R50). What follows describes release 1.3 (R46), before the banks moved. Its worst path (`metric_operand[8]` of state 0's fourth candidate to `metric_copy[39]`) spends 6.57 ns in cells and 0.24 ns in nets over 1,877 um; launch and capture part at the loop's own sub-tree, and the clock costs 0.08 ns of it (launch 2.027 ns, capture 1.826 ns, 0.121 ns of reconvergence credit). About 1.5 ns of it is buffers and wire that carry one state's candidate 368 and 384 um north and south across the array between its register, its comparison and its copy register. R47 measured each state on the placed database: 2,249 to 2,432 cells, each spread over 0.08 to 0.25 mm2 against the 0.04 mm2 that it fills at the placement density, with the loop wrapped round the east end of the survivor banks. Five ways of holding a state together after or around global placement (moving its cells towards its centroid or onto a tile of its own, with or without a second placement, and cutting the butterfly's nets for placement) lost 2.3 to 5.8 ns at detailed placement in the three that were timed and spread the states wider in the other two, and the placer counts every fixed object of the core into a region, so a region cannot hold the loop in this OpenROAD build. On R46's global route every group of the loop's registers misses by 0.57 to 0.72 ns, and so do the copy registers' paths to the best-state search, so a later clock on the copy registers would not help. R48 placed the survivor banks at the south-west corner instead of the body's middle height (not committed): the base's sign-off read -0.165 ns on 78 endpoints (TNS -3.6 ns) but failed `parasitics` on one spare tie net, and its respin and own checks were not run; the change gains 0.14 ns and does not close the loop alone. Earlier flows, each in its record: the repair at global route (R12), the clean rebuild (R13, -1.387 ns), the repair on the routed database (R20), R22 with every repair at the sign-off's capacitance scale (-1.095 ns), R25 with a carry-save comparison (returned; the RTL stays frozen), R28 with the tree's repeaters 200 um apart (-0.703 ns in R31), R33 with buffers at the weak drivers of slow stages (-0.456 ns), R34 with the loop at density 0.70, its own clock sub-tree and decision copies (the copies returned), R37 to R44 with the routed repair's changes, and R45. The routed repair's timing rounds lost slack on R42's route (-0.341 and -0.347 ns after -0.304 ns) and the third crashed in `repair_timing`, so the flow runs none.
- Electrical figures close to their limits in the base (R54): a slew of 0.573 ns against 0.595 ns at survivor bank 3's `A_ADDR[5]` and 299.8 fF against 300 fF at `u_align_b.capture_c0_q[25]$_DFF_P_/Q`, 0.2 fF inside the limit; not traced. In R51 they were 0.559 ns at survivor bank 4's `A_ADDR[6]` and 291 fF at `u_align_b.capture_c0_q[31]`. In R46 the closest were at path B's SRAM pin registers (2.48 against 2.507 ns, 294.4 against 300 fF).
- The kit's own decks beyond the sign-off's DRC. On R54's base GDS `make kit-drc-windows` found no marker inside its three windows (markers within 5 um of a window's edge are not judged). On R49's GDS the windows found no marker too, with the pins window moved to survivor bank 5's pin edge (680, 105 to 750, 175 um); the 88 off-grid markers below lay in the old window over a bank's pins, and why the new window holds none was not traced. `make kit-drc-windows` runs the kit's full deck with its extra rules on three windows of the final GDS, about 0.11 mm2 in all; on R31's, R33's, R45's and R46's bases it found nothing away from a window's edge in the seam of the metal fill's two regions or in the block's lower left corner, where R22's GDS had fill spacing and Via1 enclosure markers, and 88 off-grid Metal1 pin markers in the third window, every one on a pin shape of the kit's SRAM layout (cell `RM_IHPSG13_1P_BLDRV` of `RM_IHPSG13_1P_256x16_c2_bm_bist`, whose own frame holds edges at 1 nm and 601 nm; traced on R31's GDS); the macro's origin is on the grid. So the target exits FAIL on the kit's macro. The extra rules have not run over the whole block: on R22's GDS they were stopped by the run's 100-minute limit. The 37 rule tables, run in full on R22's GDS, found only those off-grid pin shapes.
- The kit's density deck on R54's base GDS fails 26 items (AFil.g, M4.j, M5.j and TM2.c over the whole box; AFil.g2 in 4 windows, M1Fil.h in 2, M2Fil.h to M5Fil.h in 4 each), the rules and counts of R51's and R49's runs, not yet read window by window (R46 27). On R45's and R46's base GDS it reads the block's box as a chip and fails 27 items, only in rules over the whole box (Activ, Metal4, Metal5, TopMetal2) or in windows that reach into the L's notch; over the L the deck's own layer areas meet every limit but TopMetal2's, which the chip supplies (integration notes, section Density over the notch).
- The cases `drain_events` and `drain_frames` use frames of 518 beats where the failing traffic had 517, because the channel model's space-time coder drops the last bit of an odd-length frame and its quarter turn runs on across frames (model results, Test cases). The model's event count takes a one-step filler run as two events where the queue stores one entry a step, which errs on the safe side.
- The claim that the byte whose eighth bit is step `n` has `byte_valid` high 13 cycles after step `n + 1540` is issued (specification, Survivor memory and traceback) was not measured here; the RTL change of 22801f5 adds no pipeline stage.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `saloum_det.sv` is the top |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate reference model, channel and case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `eco/` | the second stepping's RTL and testbench change, as a patch |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks of the placed and final design, base fill, feed points, the placed timing report, the loop path report, the layout picture, the hand-off views and the pin tables |
| `signoff/` | sign-off configuration, the locked limits, the supply feed points and the open items |
| `doc/` | specification, interface, review table, integration notes, model results |
| `runs/` | table and records of the implementation runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.
Flow runs use eight threads by default (`THREADS`), and their results repeat exactly only at the same count; R52 and R53 ran at twelve (`make signoff THREADS=12`).
CI installs Icarus Verilog and Verilator from apt and NumPy from PyPI when they are missing.

| Target | What it does |
| --- | --- |
| `make -j2 ci` | model self-test, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the floorplan, scan and spare checks, and `signoff run --early` |
| `make signoff` | rebuilds the `base` variant from synthesis to the filled GDS, then runs `signoff run signoff/saloum_det.toml` and the project's own checks below, then builds the respin from it and checks it the same way; it takes hours and runs outside CI |
| `make signoff-run own-checks FLOW_VARIANT=X` | the same checks on an existing variant's results |
| `make cases` | regenerates `tests/cases/` from the model |
| `make eco-rtl` | applies the second stepping's patch in `eco/` to a copy of the RTL and bench in `build/eco/`, and writes `build/eco/design.json` for it |
| `make eco-bench` | `signoff run --only design,bench,coverage` on the patched copy (`signoff/saloum_det_eco_bench.toml`) |
| `make respin-synth` | the flow's synthesis of the patched RTL into variant `respin`, which equivalence compares with |
| `make respin` | the second stepping as a metal-only change of variant `base`'s final database (`flow/respin.tcl`), then the final report, the GDS and the base-layer fill of variant `respin` |
| `make respin-signoff`, `make respin-checks` | `signoff run signoff/saloum_det_respin.toml`, and the base-layer XOR with the project's own checks on the respin |
| `make place`, `make detail-place`, `make cts`, `make route`, `make final`, `make gds` | the flow stage by stage into `build/flow` |
| `make image` | draws `doc/layout.png` from the final database (`IMAGE_STAGE=3_place` for the placed one) |
| `make loop-path` | the worst compare-select loop path of a stage's database (`LOOP_STAGE`, `6_final` with its extraction by default): its launch and capture clocks, common point and reconvergence credit, each stage with its place and delay, the wire, and the worst setup and hold of the paths into and out of the loop (`scripts/loop_path.tcl`) |
| `make scan-shift` | shifts a pattern through every scan chain of the legalized netlist in Icarus |
| `make -j2 handoff` | writes the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) into `build/handoff/VARIANT` and reads them back; `HANDOFF_RESULTS` and `HANDOFF_OUT` point it at another database and folder (integration notes, section Views) |
| `make pin-table` | regenerates the pin tables of the integration notes from the routed database |
| `make kit-drc-windows` | the kit's full DRC deck with its extra rules on windows of the final GDS (`KIT_DRC_WINDOWS`), clipped and flattened; `make check-kit-drc-selftest` requires it to fail on two close Metal2 wires, in the top cell and in a subcell |

The project's own checks on the final database are `make final-scan-shift` (every chain), `make netlist-reset` (four-state simulation in Icarus, no control output unknown after reset), `make clock-tree` (skew, insertion delay, leaf clusters and R7), `make final-scan-spares` (chains and spares on the routed netlist), `make layer-density` (each owned layer after fill, by the kit's density rules) and `make power-sources` (the committed supply feed points against the routed stripes).
