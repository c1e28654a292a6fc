# Saloum-DET

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
It matches both transmit paths to the two principal Laurent pulses, holds the filter outputs until the frame's channel estimate arrives, runs an eight-state joint trellis with per-survivor feedback, traces back through survivor memory and sends bytes to the deframer, one data bit per cycle of a 140 MHz clock.
It is one flat block, `saloum_det`, in IHP SG13G2 with ten SRAM macros in an L-shaped outline of 2,000 by 1,710 um.
The second stepping rounds the residual feedback term and adds a sticky overrun bit, as a metal-only change of the base's spare cells.

![Routed layout of R22: macros in yellow, spare groups in red, signal pins in green](doc/layout.png)

Test command: `make -j2 ci`

## Releases

Latest full build: R30, `make signoff THREADS=8 RECORD=1` on a fresh clone of commit 20126c7 (record `runs/r30_release_build.rst`, `runs/signoff.csv`). Both revisions read SIGNOFF OPEN, open on setup and electrical only: setup -0.696 ns on 577 endpoints at slow (the compare-select loop), 2 pins over slew and 2 over capacitance at slow; every other check and every own check passes. Neither revision is signed off. The targets table below still gives R26's figures where R30 did not replace them; R30's are in its record. The layout picture is R30's. `make kit-drc-windows` (commit 35e7ad9) gave a false PASS on R30's GDS, because it compares marker coordinates in the frame of subcells with the window's; it is faulty and the fill seam is not yet checked.

Release 1.1 is commit 7ee19d4 (its files equal those of 083129f). R26 built it with one `make signoff` on a fresh clone, with nothing stopped or changed by hand: the base from synthesis to the filled GDS, its sign-off and own checks, then the second stepping as a metal-only respin of that base. The respin's sign-off reads SIGNOFF OPEN with 28 checks passed, antenna and frozen among them, and only the base's setup, slew and capacitance open; setup -1.0951 ns on 664 endpoints, as R19's. Its own checks all pass, the base-layer XOR finding every base layer identical. The second stepping's column keeps R19's figures, which R26's respin matched wherever both were read.
The commits after it add a bench case that catches one more mutant and, from 941bc2f, buffers in the routed repair (R27), so `make signoff` on the head builds a base that differs from R26's and has not been run in full.
Release 1.0 was commit 963f787, with R22's base, built in four pieces, and R24's respin, which had six nets over the antenna ratio; the respin's antenna repair (R19) came after it.
Neither revision is signed off.
The base (R26, equal to R22 in every figure) misses setup at the slow corner by 1.095 ns, 646 of its 661 failing endpoints in the compare-select loop, and has 59 pins over slew and 20 over capacitance at path B's SRAM pin registers. Every other sign-off check passes, as do the project's own checks, and each miss stands in `signoff/pending` with its cause.
The second stepping is a metal-only change of the base's routed database. Its base layers are identical to the base's, its netlist is equivalent to the patched RTL, and it passes the patched bench and every own check. Its sign-off is open on the base's misses alone.
The RTL is frozen at commit 86d1456 with the outline (Saloum-DET specification, section RTL freeze), and the design stays at eight states (R14); a carry-save comparison in the loop was built and returned (R25).

## Targets and results

Figures of the base come from R26, the one-piece build of commit 7ee19d4, where every figure that R22 also printed came out the same; those of the second stepping come from R19, the respin with the antenna repair on R22's routed database (run at six threads on a copy), unless the row names another run.
Slack figures are at sign-off, on extracted parasitics.

| Target | Specification | Base | Second stepping |
| --- | --- | --- | --- |
| Throughput of the sustained workload | at least 139.5 Mb/s | 139.77 Mb/s (`bench`) | 139.77 Mb/s on the patched RTL (`bench`) |
| Bench runs on RTL and netlists | all pass | 16 of 16 on the RTL, 24 of 24 on the synthesized and final netlists (`bench`, `gatesim`) | 16 of 16 on the patched RTL, 24 of 24 on its synthesized and final netlists |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 95% (`mutants`, R26); 90%, 100% once the overrun case keeps three marks live (CI on 34f3ebd); the three survivors cannot show at the ports, as the bench notes explain | 86.7%, 95% on the patched RTL |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.3% of branches (`coverage`), also in CI | 99.4%, 98.3% on the patched RTL |
| Equivalence, RTL match, structure, crossings | pass | pass | pass; equivalence against the flow's synthesis of the patched RTL |
| Core clock, setup at slow, 1.08 V, 125 C | 140 MHz (7.1428 ns), slack at least 0 | -1.095 ns on 661 endpoints, 646 of them in the compare-select loop | -1.095 ns on 664 endpoints, the base's loop |
| Setup at typical and fast | slack at least 0 | +1.765 ns, +2.331 ns | +1.762 ns, +2.329 ns |
| Hold at slow, typical and fast | slack at least 0 | +0.206 ns, +0.116 ns, +0.048 ns | +0.207 ns, +0.116 ns, +0.048 ns |
| Scan shift timing | 25 MHz on both clocks | setup +1.556 ns in shift at slow; hold as in func | setup +1.541 ns in shift at slow |
| Uncertainty, port budgets, drivers and loads | 0.21 / 0.05 ns; 2.9, 3.2, 3.6, 10 ns; `sg13g2_buf_2`, 20 fF | `sdc`, `constrained` and `exceptions` pass; port skew 0.344 ns on `clk_core` (at most 0.5) | as the base; port skew 0.446 ns on `clk_core` |
| Clock slew at typical | at most 150 ps | 45 ps, no pin over (`clocks`) | 45 ps |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 59 pins over slew and 20 over capacitance at slow, 1 over capacitance at typical, at path B's SRAM pin registers; fanout met (`electrical`) | 59 over slew, 19 over capacitance at slow, 1 at typical, the base's pins |
| Starting utilization | 50%, spares included | 48.8% at the start of placement before the spare groups, which add 1.2% (R04) | as the base |
| Spare cells | 3% of standard-cell area, every logic cell within 50 um | 3.38% on the routed layout, farthest logic cell 42.0 um from a group (own check) | 46 spare cells in use, 8 of them NAND2 gates whose inputs add gate area to antenna nets; the rest as the base (own check) |
| Second stepping as a metal-only change | at most 30 spare gates a change, no cell added, moved or resized | | 27 spare cells for the rounding, 19 for the sticky bit, antenna loads included; every instance keeps its master, origin and orientation (`flow/respin.tcl`); `frozen` met, 0 cells added, removed, resized or moved |
| Base layers of the two revisions | identical through Cont | | identical: Activ, GatPoly, NWell, pSD and Cont, drawing and filler (`make respin-xor`) |
| Scan | 8 chains, 0 to 6 on `clk_core` balanced, 7 on `clk_csr` | 682 or 683 flops on chains 0 to 6, 42 on chain 7; every chain shifts on the final netlist (own check) | chain 1 with 683 flops, chain 7 with 43; every chain shifts on the final netlist |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist (own check) | passes |
| Clock tree | leaf clusters of at most 8, R7 | passes; `clk_core` skew 0.830 ns at slow, insertion 2.20 to 3.03 ns; the compare-select loop's 696 registers 0.506 ns (own check, sign-off parasitics not read, so estimates) | passes with the used spare flops accepted on either clock's leaf |
| Global route | no overflow | 0 | no new overflow (incremental) |
| Routing, antennas | clean | router 0 violations, no opens or shorts; antennas pass (`routing`, `antenna`) | router 0 violations; antennas pass after spare gate area was added to six nets (`routing`, `antenna`) |
| DRC, LVS | clean | the kit's main DRC rules find nothing; LVS passes (`drc`, `lvs`). The kit's rule tables, its extra rules (stopped at 100 minutes) and its density deck, run on R22's GDS, find off-grid pin shapes, fill spacing at the fill regions' seam and 6 Via1 enclosures, and density only where the deck counts the notch (open items) | as the base |
| Layer density after fill | the kit's density rules on the layers the block owns | every rule met; M2Fil.h 30.37% in the window over the survivor banks (own check) | every rule met |
| Static IR drop | under 3% per rail | 0.656% (7.87 mV) fed at the 246 VDD and 253 VSS strap crossings (`ir`) | 0.656% |
| Power on the workload | | 154.33 mW at 140 MHz, typical corner (`power`) | 152.68 mW |
| Cells | about 32,000 planned, ceiling 64,000 | 52,470 logic cells after synthesis, without the synthesis buffers; 73,998 placed cells (`size`, `placement`) | as the base |
| Macros | R0 or MX, pins facing their channels | all R0 or MX (`macros`) | as the base |
| Layers | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1, TopMetal2 free | as set; no signal wire above Metal5, nothing on TopMetal2 (`routing`) | as the base |
| Outline | die at most 3,420,000 um2 (locked goal) | 3,420,000 um2, 2,000 by 1,710 um (`goals`) | as the base |

## Open items

- Setup at the slow corner, -1.095 ns on 661 endpoints (R26, as R22). The compare-select loop's worst path runs through two carry chains in series, one forming a candidate and one comparing two, and sizing cannot shorten them. Five flows have missed it: the repair at global route (R12, -0.861 ns there), the clean rebuild (R13, -1.387 ns), the repair on the routed database (R20, -0.792 ns estimated), R22 with every repair at the sign-off's capacitance scale and the repair's buffer chains removed, and R25 with a changed loop. A carry-save comparison took 0.82 ns out of the loop's cells for about 54,000 um2 (R23, synthesis estimate), and in the flow (R25) it gained 0.19 ns at detailed placement but left the loop 0.09 ns worse after the tree's repair, since the larger array spread its wires and fanout trees further; it was returned, and the RTL stays frozen. About 2.2 ns of the placed loop path sits in the placer's buffers and a fanout tree of 1.1 ns, against 4.8 ns of logic (R25), so what remains is physical.
- Slew at 59 pins and capacitance at 20 (R26, as R22). Path B's SRAM pin registers sit at their macros' pins, and their logic lies on the far side of `u_align_b`'s SRAMs, so the router takes each net round the macro: 1,208 um and 312 fF from the `xnor2_1` that drives `u_mf_b.write_c0[22]`, where the design-rule repair's Steiner estimate crosses the macro in 197 um and 41 fF and so sees no violation. From commit 941bc2f the routed repair puts a buffer at each driver that still violates on the extracted wires and repeats antenna repair until none is left; on a copy of R22's routed database it left 2 slew pins at 0.60 ns against an SRAM input's 0.60 ns, no capacitance pin and no antenna net, with setup -1.086 ns (R27, the stage's own extraction). Release 1.1 was built before it, and no sign-off has run on a database that it repaired. The cause to remove is still the logic's side of the macro.
- The kit's own decks, run by its `run_drc.py` on R22's GDS (equal to R26's base): the 37 rule tables ran to the end and found only 1,536 Metal1 pin shapes off the 5 nm grid (offgrid table, at pin shapes of zero size near (714, 579) um, not yet traced to their cell); the extra rules' deck (`sg13g2_maximal.drc`) was stopped by the run's own 100-minute limit before it ended, and had found fill shapes closer than the kit's fill spacing along y = 1,026 um, where the metal fill's two regions of the L meet (Metal2 80, Metal3 22, Metal4 1, TopMetal1 95 edge pairs), and 6 Via1 endcap enclosures (M2.c1) near (10, 5) um. The sign-off's DRC, the kit's main rules, passes. The fill seam wants one spacing held between the two regions; it was found after R26 and is not fixed.
- The kit's density deck on the same GDS reads the block's box as a chip and fails only in rules over the whole box or windows that reach into the L's notch; over the L the same layer areas meet every limit (integration notes, section Density over the notch).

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
| `scripts/` | the project's own checks of the placed and final design, base fill, feed points, the placed timing report, the layout picture, the hand-off views and the pin tables |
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
| `make scan-shift` | shifts a pattern through every scan chain of the legalized netlist in Icarus |
| `make -j2 handoff` | writes the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) into `build/handoff/VARIANT` and reads them back; `HANDOFF_RESULTS` and `HANDOFF_OUT` point it at another database and folder (integration notes, section Views) |
| `make pin-table` | regenerates the pin tables of the integration notes from the routed database |

The project's own checks on the final database are `make final-scan-shift` (every chain), `make netlist-reset` (four-state simulation in Icarus, no control output unknown after reset), `make clock-tree` (skew, insertion delay, leaf clusters and R7), `make final-scan-spares` (chains and spares on the routed netlist), `make layer-density` (each owned layer after fill, by the kit's density rules) and `make power-sources` (the committed supply feed points against the routed stripes).
