# Saloum-DET

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
It matches both transmit paths to the two principal Laurent pulses, holds the filter outputs until the frame's channel estimate arrives, runs an eight-state joint trellis with per-survivor feedback, traces back through survivor memory and sends bytes to the deframer, one data bit per cycle of a 140 MHz clock.
It is one flat block, `saloum_det`, in IHP SG13G2 with ten SRAM macros in an L-shaped outline of 2,000 by 1,710 um.
The second stepping rounds the residual feedback term and adds a sticky overrun bit, as a metal-only change of the base's spare cells.

![Routed layout of R33: macros in yellow, spare groups in red, signal pins in green](doc/layout.png)

Test command: `make -j2 ci`

## Releases

Release 1.2 is commit 9ea747e, built in one piece by R33: `make signoff THREADS=8 RECORD=1` on a fresh clone, the base from synthesis to the filled GDS with its sign-off and own checks, then the second stepping as a metal-only respin of that base with its own, ending with exit status 0.
Neither revision is signed off. Both read SIGNOFF OPEN, open on one check alone, setup at the slow corner: -0.456 ns on 518 endpoints in the base and -0.456 ns on 516 in the respin, all in the compare-select loop.
Every other sign-off check passes in both revisions, electrical among them, with no pin over slew, capacitance or fanout at any corner, and every own check passes.
The commits after 9ea747e change records, documents and the text of `signoff/pending`, add a spare flip-flop on `clk_csr` to the base, and change the flow for the compare-select loop: placement at density 0.70, a clock sub-tree of the loop's own balanced against the rest of `clk_core` (R34), the removal of the setup repair's delay lines after the tree and at global route (R37), and rounds of routed repair from the repair's own extraction (R36).
Two one-piece builds of these commits, R37 (commit 2151a40) and R39 (commit db20add), stopped in the routed repair.
R37 stopped with `GRT-0703` when `remove_buffers` ran under the incremental global route (commit 7262316 joins nets instead); R39 was stopped when its routed repair's rounds left the extraction worse each time (-1.910, -2.409, -3.268 ns), on a survivor-memory path whose new buffers legalization had moved across a bank.
R40 (commit 7262316) was stopped in its detailed route to free the machine for R39.
Commit 6bd1e58 takes out the routed repair's new setup buffers that legalization moves over 50 um; on a copy of R39's routed database the repair's first extraction then read -0.304 ns against -1.910 ns (R41, fill stage alone, the flow's own figure, not a sign-off).
R42, the one-piece build of commit 1e796e0, repeated R39 to the last digit through detailed routing and R41 through the first routed repair (-0.304 ns); its timing rounds read -0.341 and -0.347 ns, and the third crashed in `repair_timing` (segmentation fault in its buffer removal), so commit 67eb42d runs no round by default.
R44 ran the body of `make signoff` on commit 67eb42d from R39's routed database, since a second `make signoff` in R42's checkout had cleaned R42's results first; it stopped in the routed repair's buffer round, where four rounds of antenna repair left one net (`u_align_b.capture_c0_q[24]`, a Metal3 cumulative ratio of 535 against 200 at a scan input).
So no build after R33 has reached the sign-off, and release 1.2 stays the latest.
R43 found why every placement logs `GPL-0106 Timing-driven: worst slack -1e-08`: 22 unread write-data inputs read -10 ns in the resizer's slack ranking, which leaves the loop's nets almost unweighted; with their input delays removed for global placement, the loop gained 0.225 ns at detailed placement, but the copy registers were left far from the loop and global route read -0.889 ns against -0.613 ns, so the change was not taken.

In release 1.2 the base had spare flip-flops on `clk_core` leaves only, so the respin took write data bit 0 into one of them and moved its clock pin by metal to a `clk_csr` leaf, which the respin's `frozen` check had to except from the kept clock tree.
The spare groups now also place a flip-flop on `clk_csr` beside `u_csr_front.core_we` (`spare_csr_flop_0`), which the tree builder puts on a `clk_csr` leaf, and the respin takes write data bit 0 into it without moving any clock pin.
No full build with it has reached a final database (R37 and R39 placed it 0.1 um from that register), so every figure below is R33's, from the base without it.

R31 (commit d75559e) and R32 (commit 7e5bf32) built the design before the routed repair buffered slow stages, each in one piece: setup -0.703 ns on 576 endpoints, the same figure in both, which shows the build repeating at a fixed thread count.
Release 1.1 was commit 7ee19d4 (R26) and release 1.0 commit 963f787 (R22 and R24); each missed setup by 1.095 ns and had 59 pins over slew and 20 over capacitance at path B's SRAM pin registers.
The RTL is frozen at commit 86d1456 with the outline (Saloum-DET specification, section RTL freeze), and the design stays at eight states (R14); a carry-save comparison in the loop was built and returned (R25).

## Targets and results

Figures come from R33, the one-piece build of commit 9ea747e (record `runs/r33_release_build.rst`, `runs/signoff.csv` from its `--record`), unless the row names another run.
Slack figures are at sign-off, on extracted parasitics.

| Target | Specification | Base | Second stepping |
| --- | --- | --- | --- |
| Throughput of the sustained workload | at least 139.5 Mb/s | 139.77 Mb/s (`bench`) | 139.77 Mb/s on the patched RTL (`bench`) |
| Bench runs on RTL and netlists | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and final netlists (`bench`, `gatesim`) | 16 of 16 on the patched RTL, 24 of 24 on its synthesized and final netlists |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 100% (`mutants`); the three survivors cannot show at the ports, as the bench notes explain | 86.7%, 95% on the patched RTL |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.3% of branches (`coverage`), also in CI | 99.4%, 98.3% on the patched RTL |
| Equivalence, RTL match, structure, crossings | pass | pass | pass; equivalence against the flow's synthesis of the patched RTL |
| Core clock, setup at slow, 1.08 V, 125 C | 140 MHz (7.1428 ns), slack at least 0 | -0.456 ns on 518 endpoints, TNS -81.1 ns, all in the compare-select loop | -0.456 ns on 516 endpoints, TNS -82.3 ns, the base's loop |
| Setup at typical and fast | slack at least 0 | +1.812 ns, +2.354 ns | +1.810 ns, +2.353 ns |
| Hold at slow, typical and fast | slack at least 0 | +0.145 ns, +0.109 ns, +0.049 ns | +0.145 ns, +0.113 ns, +0.042 ns |
| Scan shift timing | 25 MHz on both clocks | setup +1.686 ns in shift at slow; hold as in func | setup +1.684 ns in shift at slow |
| Uncertainty, port budgets, drivers and loads | 0.21 / 0.05 ns; 2.9, 3.2, 3.6, 10 ns; `sg13g2_buf_2`, 20 fF | `sdc`, `constrained` and `exceptions` pass; port skew 0.374 ns on `clk_core` at slow (at most 0.5) | as the base; port skew 0.375 ns on `clk_core` |
| Clock slew at typical | at most 150 ps | 43 ps, no pin over (`clocks`) | 43 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over at every corner in both modes; worst slew 0.591 ns against 0.595 ns at an SRAM input, worst load 296.5 fF against 300 fF (`electrical`) | as the base |
| Starting utilization | 50%, spares included | 48.8% at the start of placement before the spare groups, which add 1.2% (R04); 46.8% of the core at the end (`placement`) | as the base |
| Spare cells | 3% of standard-cell area, every logic cell within 50 um | 3.40% on the routed layout, farthest logic cell 42.0 um from a group (own check) | 38 spare cells in use, 23 for the rounding and 15 for the sticky bit and write data bit 0; the rest as the base (own check) |
| Second stepping as a metal-only change | at most 30 spare gates a change, no cell added, moved or resized | | 23 spare cells for the rounding, 15 for the sticky bit and write data bit 0; all 191,719 instances keep their master, origin and orientation, 83 nets touched (`flow/respin.tcl`); `frozen` met, 0 changes, with the moved spare flip-flop excepted from the kept clock tree |
| Base layers of the two revisions | identical through Cont | | identical: Activ, GatPoly, NWell, pSD and Cont, drawing and filler (`make respin-xor`) |
| Scan | 8 chains, 0 to 6 on `clk_core` balanced, 7 on `clk_csr` | 682 or 683 flops on chains 0 to 6, 42 on chain 7; every chain shifts on the final netlist (own check) | chain 1 with 683 flops, chain 7 with 43; every chain shifts on the final netlist |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist (own check) | passes |
| Clock tree | leaf clusters of at most 8, R7 | passes; `clk_core` skew 0.820 ns at slow, insertion 1.695 to 2.514 ns; the compare-select loop's 696 registers 0.287 ns (own check, global-route parasitics, so estimates) | passes, with the check then accepting the moved spare flip-flop on a `clk_csr` leaf |
| Global route | no overflow | 0 | no new overflow (incremental) |
| Routing, antennas | clean | router 0 violations, no opens or shorts; antennas pass (`routing`, `antenna`) | router 0 violations; antennas pass with no repair (`routing`, `antenna`) |
| DRC, LVS | clean | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`). The kit's full deck with its extra rules, on three windows of this GDS, finds nothing in the fill seam or the corner and only the kit SRAM's own off-grid pin shapes in the third (open items) | as the base |
| Layer density after fill | the kit's density rules on the layers the block owns | every rule met; M2Fil.h 30.42% in the window over the survivor banks (own check) | every rule met; M2Fil.h 30.43% |
| Static IR drop | under 3% per rail | 0.673% (8.08 mV) fed at the 246 VDD and 253 VSS strap crossings (`ir`) | 0.674% |
| Power on the workload | | 150.1 mW at 140 MHz, typical corner (`power`) | 148.4 mW |
| Cells | about 32,000 planned, ceiling 64,000 | 52,470 logic cells after synthesis, without the synthesis buffers; 73,958 placed cells (`size`, `placement`) | as the base |
| Macros | R0 or MX, pins facing their channels | all R0 or MX (`macros`) | as the base |
| Layers | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, TopMetal2 free | as set; no signal wire above Metal5, nothing on TopMetal2 (`routing`) | as the base |
| Outline | die at most 3,420,000 um2 (locked goal) | 3,420,000 um2, 2,000 by 1,710 um (`goals`) | as the base |

## Open items

- Setup at the slow corner, -0.456 ns on 518 endpoints (R33). The compare-select loop's paths run through two carry chains in series, one forming a candidate and one comparing two, and sizing cannot shorten them. Seven flows have missed it: the repair at global route (R12, -0.861 ns there), the clean rebuild (R13, -1.387 ns), the repair on the routed database (R20, -0.792 ns estimated), R22 with every repair at the sign-off's capacitance scale and the repair's buffer chains removed (-1.095 ns), R25 with a changed loop, R28 with the clock tree's repeaters 200 um apart (-0.703 ns in R31), and R33 with buffers at the weak drivers of slow stages, which took 0.247 ns. R33's worst path has no single slow stage left: 6.69 ns of data path over 41 stages, launched 0.37 ns later than captured, so the clock skew among the loop's registers (0.287 ns by the own check's estimate) is the next cause to take on. A carry-save comparison took 0.82 ns out of the loop's cells for about 54,000 um2 (R23, synthesis estimate), and in the flow (R25) it gained 0.19 ns at detailed placement but left the loop 0.09 ns worse after the tree's repair; it was returned, and the RTL stays frozen. Since R33 the loop's placement at density 0.70, its own clock sub-tree (launch and capture now part at `clkbuf_0_clk_core_loop`, about 1.25 ns down, with 0.12 to 0.13 ns of reconvergence credit against 0.055 ns, and the loop's registers within 0.061 ns of each other by the own check's global-route estimate) and the removal of the tree repair's delay lines took the worst slack after the tree from -0.637 to -0.102 ns and at global route from -0.872 to -0.613 ns (R34, R37, R39, estimates); the decision copies made it worse and were returned (R34). The routed repair is now the limit: R37, R39, R42 and R44 stopped in it. With its buffers' reach guarded its first extraction reads -0.304 ns on R39's route (R41, R42, R44, the flow's own figure); its rounds lost slack on that extraction (-0.341 and -0.347 ns in R42) before one crashed, and its buffer round without them left an antenna violation that four repair rounds did not clear (R44). The worst loop path on the routed database that R41's run E left after its round (-0.341 ns) spends 6.81 ns in cells and 0.07 ns in nets over 1,346 um, with launch and capture parting at the loop's own sub-tree (1.415 ns down, 0.149 ns of credit), so the clock costs about 0.05 ns and the cells with their wire the rest.
- The kit's own decks beyond the sign-off's DRC. `make kit-drc-windows` runs the kit's full deck with its extra rules on three windows of the final GDS, about 0.11 mm2 in all; on R31's and R33's bases it found nothing away from a window's edge in the seam of the metal fill's two regions or in the block's lower left corner, where R22's GDS had fill spacing and Via1 enclosure markers, and 88 off-grid Metal1 pin markers in the third window, every one on a pin shape of the kit's SRAM layout (cell `RM_IHPSG13_1P_BLDRV` of `RM_IHPSG13_1P_256x16_c2_bm_bist`, whose own frame holds edges at 1 nm and 601 nm; traced on R31's GDS); the macro's origin is on the grid. So the target exits FAIL on the kit's macro. The extra rules have not run over the whole block: on R22's GDS they were stopped by the run's 100-minute limit. The 37 rule tables, run in full on R22's GDS, found only those off-grid pin shapes.
- The kit's density deck on R22's GDS reads the block's box as a chip and fails only in rules over the whole box or windows that reach into the L's notch; over the L the same layer areas meet every limit (integration notes, section Density over the notch). It has not been run on a later GDS.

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
Flow runs use eight threads (`THREADS`), and their results repeat exactly only at the same count.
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
