# Saloum-DET

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
It matches both transmit paths to the two principal Laurent pulses, holds the filter outputs until the frame's channel estimate arrives, runs an eight-state joint trellis with per-survivor feedback, traces back through survivor memory and sends bytes to the deframer, one data bit per cycle of a 140 MHz clock.
It is one flat block, `saloum_det`, in IHP SG13G2 with ten SRAM macros in an L-shaped outline of 2,000 by 1,710 um.
The second stepping rounds the residual feedback term and adds a sticky overrun bit, as a metal-only change of the base's spare cells.

![Routed layout of R56: macros in yellow, spare groups in red, signal pins in green](doc/layout.png)

Test command: `make -j2 ci`

## Releases

Release 1.7 is the RTL, flow and scripts of commit b573da0 (later commits change only records, documents and the bench); its figures come from R56, which ran the body of `make signoff THREADS=12 RECORD=1` of that commit from the routed repair on R52's results through detailed routing, whose flow files equal that commit's (record `runs/r56_capture_skew_release.rst`); R52 built those results in one piece from a fresh clone (record `runs/r52_mended_rtl_build.rst`).
Its RTL holds the changes of commit 22801f5: the step event queue holds 16 events, above the 13 that the frame and drain rules allow within the 1,536 steps an event stays queued, and the core serves no register request in reset and none twice across a core reset.
The routed repair brings the rounding cluster back beside the truncation register where the legalizations of the tree stage moved it (`flow/cluster_restore.tcl`), and its last step clocks the registers that capture the failing loop paths later, by weaker sizes of the clock buffers above them, and gives the buffers on those paths weaker sizes (`flow/capture_skew.tcl`, R55); the second stepping takes spare XOR2s as antenna gate area.
Neither revision is signed off. The base reads SIGNOFF OPEN, open on one check alone, setup at the slow corner: -0.061 ns on 10 endpoints (TNS -0.20 ns), all in the compare-select loop; the respin reads SIGNOFF OPEN on the same check alone, -0.058 ns on 9 endpoints (TNS -0.19 ns), the base's loop.
Every other sign-off check passes in both revisions, and every own check of both revisions passes (the respin's: base-layer XOR identical, scan, reset, clock tree, spares, density; R56).
Against release 1.5 (commit 2e7a7ba, R51: -0.070 ns on 12 endpoints, TNS -0.24 ns; respin -0.066 ns, TNS -0.21 ns) both revisions are better in worst and total slack.
No ECO script or metal patch of the project became unneeded with the new layout: `eco/second_stepping.patch` and `flow/respin.tcl` make the second stepping on it.

Commit 524b76e adds a check of the register handshake to the bench: outside a register-port reset, `csr_ack` may fall only at a rising edge of `clk_csr` that takes `csr_req` low, in every run, and `regs` holds the request for one to four cycles after the acknowledge.
R57 built that commit in one piece from a fresh clone with `make signoff THREADS=12 RECORD=1` and repeated R52's stages and R56's sign-off figures to the last digit in both revisions, with the new check passing on the RTL and on the synthesized and final netlists of both (record `runs/r57_handshake_bench_build.rst`).

Release 1.6 was commit 90ef761 (R54, -0.088 ns on 16 endpoints, TNS -0.52 ns, in the base and -0.086 ns in the respin; the mended RTL's first layout, built by R52; R53 locked the rounding cluster before the tree instead and read -0.485 ns at the routed repair).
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

Figures come from R56 (record `runs/r56_capture_skew_release.rst`, `runs/signoff.csv` from its `--record`), unless the row names another run.
Slack figures are at sign-off, on extracted parasitics.

| Target | Specification | Base | Second stepping |
| --- | --- | --- | --- |
| Throughput of the sustained workload | at least 139.5 Mb/s | 139.77 Mb/s (`bench`) | 139.77 Mb/s on the patched RTL (`bench`) |
| Bench runs on RTL and netlists | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and final netlists (`bench`, `gatesim`); the same in R57 with the bench of commit 524b76e | 16 of 16 on the patched RTL, 24 of 24 on its synthesized and final netlists; the same in R57 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% (`mutants`); the three survivors cannot show at the ports, as the bench notes explain | 86.7%, 95% on the patched RTL |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.3% of branches (`coverage`), also in CI | 99.4%, 98.3% on the patched RTL |
| Equivalence, RTL match, structure, crossings | pass | pass | pass; equivalence against the flow's synthesis of the patched RTL |
| Core clock, setup at slow, 1.08 V, 125 C | 140 MHz (7.1428 ns), slack at least 0 | -0.061 ns on 10 of 10,259 endpoints, TNS -0.20 ns, all in the compare-select loop (R51 -0.070 ns on 12, TNS -0.24 ns) | -0.058 ns on 9 of 10,263 endpoints, TNS -0.19 ns, the base's loop (R51 -0.066 ns on 12, TNS -0.21 ns) |
| Setup at typical and fast | slack at least 0 | +1.766 ns, +2.461 ns | +1.767 ns, +2.461 ns |
| Hold at slow, typical and fast | slack at least 0 | +0.083 ns, +0.133 ns, +0.049 ns | +0.081 ns, +0.138 ns, +0.052 ns |
| Scan shift timing | 25 MHz on both clocks | setup +1.085 ns in shift at slow; hold as in func | setup +1.083 ns in shift at slow |
| Uncertainty, port budgets, drivers and loads | 0.21 / 0.05 ns; 2.9, 3.2, 3.6, 10 ns; `sg13g2_buf_2`, 20 fF | `sdc`, `constrained` and `exceptions` pass; port skew 0.164 ns on `clk_core` at slow in `func` (at most 0.5) | as the base; port skew 0.167 ns on `clk_core` |
| Clock slew at typical | at most 150 ps | 86.2 ps at `u_acs.metric_copy[104]`, a loop register that the useful skew moved up the tree, no pin over (`clocks`) | 86.2 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner in both modes; worst slew 0.573 ns against 0.595 ns at `u_surv.g_bank[3]` pin `A_ADDR[5]`, worst load 299.8 fF against 300 fF at `u_align_b.capture_c0_q[25]` (`electrical`) | as the base: 0 pins over, the same worst pins |
| Starting utilization | 50%, spares included | 48.8% at the start of placement before the spare groups, which add 1.2% (R04); 46.5% of the core at the end (`placement`) | as the base |
| Spare cells | 3% of standard-cell area, every logic cell within 50 um | 3.43% on the routed layout (34,310 of 999,655 um2), farthest logic cell 43.7 um from a group; rounding cluster 12 XOR2 and 11 AND2 within 20 um of the truncation flops, farthest 19.6 um (own check) | 43 spare cells in use: 27 for the rounding, four of them XOR2s as antenna gate area, and 16 for the sticky bit and write data bit 0; the rest as the base (own check) |
| Second stepping as a metal-only change | at most 30 spare gates a change, no cell added, moved or resized | | 27 spare cells for the rounding (the 23 of the cluster, then XOR2s as gate area on `u_coef.trunc_value_q[5]`, `[9]`, `[10]` and `[12]`), 16 for the sticky bit and write data bit 0; `frozen` met with 0 changes in R56's respin sign-off |
| Base layers of the two revisions | identical through Cont | | identical: Activ, GatPoly, NWell, pSD and Cont, drawing and filler (`make respin-xor`) |
| Scan | 8 chains, 0 to 6 on `clk_core` balanced, 7 on `clk_csr` | 699 or 700 flops on chains 0 to 6, 42 on chain 7; every chain shifts on the final netlist (own check) | chain 2 with 700 flops, chain 7 with 43; every chain shifts on the final netlist |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist (own check) | passes |
| Clock tree | leaf clusters of at most 8, R7 | passes; on the final extraction `clk_core` skew 0.933 ns at slow, insertion 1.513 to 2.446 ns at the registers; the compare-select loop's 696 registers 0.472 ns, by design: the routed repair clocks 46 of the loop's launching flip-flops and `bm_unit` registers earlier and 8 clock buffers above capturing loop registers are weaker (own check) | passes; `clk_core` skew 0.939 ns at slow, the loop's registers 0.471 ns; `spare_csr_flop_0` on its `clk_csr` leaf |
| Global route | no overflow | 0 | no new overflow (incremental) |
| Routing, antennas | clean | router 0 violations, no opens or shorts; antennas pass (`routing`, `antenna`) | router 0 violations; antennas pass after the repair above (`routing`, `antenna`) |
| DRC, LVS | clean | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`). The kit's full deck with its extra rules, on three windows of this GDS (the fill seam, the lower left corner and survivor bank 5's pin edge), finds no marker inside them (`make kit-drc-windows`; open items) | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`) |
| Layer density after fill | the kit's density rules on the layers the block owns | every rule met; M4Fil.h 26.08% in its worst window (own check). The kit's density deck reads the box as a chip and fails only over the notch (open items) | every rule met; M4Fil.h 26.07% in its worst window |
| Static IR drop | under 3% per rail | 0.256% (3.08 mV, VDD) fed at the 246 VDD and 253 VSS strap crossings (`ir`) | 0.256% |
| Power on the workload | | 142.5 mW at 140 MHz, typical corner (`power`) | 140.9 mW |
| Cells | about 32,000 planned, ceiling 64,000 | 52,936 logic cells after synthesis, without the synthesis buffers; 73,440 placed cells (`size`, `placement`) | as the base |
| Macros | R0 or MX, pins facing their channels | all R0 or MX (`macros`) | as the base |
| Layers | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, TopMetal2 free | as set; no signal wire above Metal5, nothing on TopMetal2 (`routing`) | as the base |
| Outline | die at most 3,420,000 um2 (locked goal) | 3,420,000 um2, 2,000 by 1,710 um (`goals`) | as the base |

## Open items

- Setup at the slow corner, -0.061 ns on 10 endpoints in the base (TNS -0.20 ns, R56) and -0.058 ns on 9 endpoints in the respin (TNS -0.19 ns), every one in the compare-select loop. The worst path runs from `metric_copy[104]` through the best-state search to `mark_state[0]`: 6.62 ns of cells and wire, launched at 1.962 ns and captured at 1.913 ns in the cycle on `clkbuf_leaf_0_clk_core_loop`, which the capture step made a buf_2. The routed repair read -0.130 ns after its first repair, -0.088 ns after the useful skew at the launch, and -0.061 ns after the capture step, whose trials had read -0.003 ns; on a copy of R54's routed database the same trials, to the last digit, routed and extracted to -0.004 ns (R55). Which routes of the 21 nets that the step routed again made the difference was not traced. The useful skew at the launch moves clock pins, and its trials misjudge: `connect_pin` leaves the old net's extracted network without the pin's node and joins the new net with no wire or load (R55); a second capture round from the routed extraction has not been tried. The attempts before R55 and their figures are in the run records and in `signoff/pending`.
- Electrical figures close to their limits in the base (R56, as in R54): a slew of 0.573 ns against 0.595 ns at survivor bank 3's `A_ADDR[5]` and 299.8 fF against 300 fF at `u_align_b.capture_c0_q[25]$_DFF_P_/Q`, 0.2 fF inside the limit; not traced. In R51 they were 0.559 ns at survivor bank 4's `A_ADDR[6]` and 291 fF at `u_align_b.capture_c0_q[31]`. In R46 the closest were at path B's SRAM pin registers (2.48 against 2.507 ns, 294.4 against 300 fF).
- The kit's own decks beyond the sign-off's DRC. On R56's base GDS, as on R54's, `make kit-drc-windows` found no marker inside its three windows (markers within 5 um of a window's edge are not judged). On R49's GDS the windows found no marker too, with the pins window moved to survivor bank 5's pin edge (680, 105 to 750, 175 um); the 88 off-grid markers below lay in the old window over a bank's pins, and why the new window holds none was not traced. `make kit-drc-windows` runs the kit's full deck with its extra rules on three windows of the final GDS, about 0.11 mm2 in all; on R31's, R33's, R45's and R46's bases it found nothing away from a window's edge in the seam of the metal fill's two regions or in the block's lower left corner, where R22's GDS had fill spacing and Via1 enclosure markers, and 88 off-grid Metal1 pin markers in the third window, every one on a pin shape of the kit's SRAM layout (cell `RM_IHPSG13_1P_BLDRV` of `RM_IHPSG13_1P_256x16_c2_bm_bist`, whose own frame holds edges at 1 nm and 601 nm; traced on R31's GDS); the macro's origin is on the grid. So the target exits FAIL on the kit's macro. The extra rules have not run over the whole block: on R22's GDS they were stopped by the run's 100-minute limit. The 37 rule tables, run in full on R22's GDS, found only those off-grid pin shapes.
- The kit's density deck on R56's base GDS fails 26 items (AFil.g, M4.j, M5.j and TM2.c over the whole box; AFil.g2 in 4 windows, M1Fil.h in 2, M2Fil.h to M5Fil.h in 4 each), the rules and counts of R54's, R51's and R49's runs, not yet read window by window (R46 27). On R45's and R46's base GDS it reads the block's box as a chip and fails 27 items, only in rules over the whole box (Activ, Metal4, Metal5, TopMetal2) or in windows that reach into the L's notch; over the L the deck's own layer areas meet every limit but TopMetal2's, which the chip supplies (integration notes, section Density over the notch).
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
