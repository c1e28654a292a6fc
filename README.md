# Saloum-DET

Saloum-DET is the space-time SOQPSK-TG trellis detector of a two-antenna telemetry ground receiver.
It matches both transmit paths to the two principal Laurent pulses, holds the filter outputs until the frame's channel estimate arrives, runs an eight-state joint trellis with per-survivor feedback, traces back through survivor memory and sends bytes to the deframer, one data bit per cycle of a 140 MHz clock.
It is one flat block, `saloum_det`, in IHP SG13G2 with ten SRAM macros in an L-shaped outline of 2,000 by 1,710 um.

![Placed layout: macros in yellow, spare groups in red, signal pins in green](doc/layout.png)

Test command: `make -j2 ci`

## Status

The design is not signed off.
The RTL, the reference model and the testbench are complete, and the flow runs through detailed placement with scan chains and spare groups.
Clock tree, routing, GDS and the whole sign-off run have not been run yet, and the RTL is not frozen.
The figures below come from the runs named in the table, on the RTL of commit 86d1456, which has not changed since.
Record R07 (flow variant `fx`) ran the flow of commit ca11fe3, the last change to the flow and constraints; R04 to R06 ran the flow as it stood at 86d1456.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput of the sustained workload | at least 139.5 Mb/s | 139.77 Mb/s | `signoff run --only lock,design,bench,coverage,mutants` |
| Bench runs | all pass | 12 of 12 | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | same |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.3% of branches | `signoff run --only coverage` |
| Core clock, setup at slow, 1.08 V, 125 C | 140 MHz, slack at least 0 | -0.250 ns after placement and repair (estimate, placement parasitics); -0.363 ns in the repair after the tree, not finished | R07 |
| Register clock, setup | 50 MHz | +0.80 ns on the bounded crossing paths (estimate) | R04 |
| Hold at slow and fast | slack at least 0 | not run (no clock tree yet) | |
| Scan shift | 25 MHz on both clocks | constrained, not timed after a tree | `signoff run --early` |
| Uncertainty, port budgets, drivers and loads | 0.21 / 0.05 ns; 2.9, 3.2, 3.6, 10 ns; `sg13g2_buf_2`, 20 fF | sdc, constrained and exceptions pass | `signoff run --early` on R07's database |
| Starting utilization | 50%, spares included | 50.1% by the outline; 48.8% at the start of placement before the spare groups, which add 1.2% | R04 |
| Spare cells | 3% of standard-cell area, every logic cell within 50 um | 3.75%, farthest cell 44.8 um | R07, `scripts/check_scan_spares.tcl` |
| Scan | 8 chains, 0 to 6 on `clk_core` balanced, 7 on `clk_csr` | 682 or 683 flops on chains 0 to 6, 42 on chain 7; every chain shifts a pattern through on the legalized netlist | R04, R06 |
| Macros | R0 or MX, pins facing their channels | all R0 or MX, channels of 63.4 and 62.7 um | R04, `scripts/check_floorplan.tcl` |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as set; no wire above Metal5 and nothing on TopMetal2 at placement | R04 |
| Static IR drop | under 3% per rail | not run | |
| Cells | about 32,000 planned, ceiling 64,000 | 52,731 logic cells after synthesis, without the synthesis buffers | R04 |
| DRC, LVS, antennas | clean | not run | |

The block is flat, so its own timing is its flat timing.

## Open items

- Clock tree, global and detailed routing, fill, GDS and the whole sign-off run in both modes. The first tree (R05) stalled its repair on `csr_ack`, because scan replacement had left the flow's reset exception without its `-to` pin; with that fixed the repair works down the loop (R07). Hold at the alignment macros' write data was -0.94 ns before repair.
- The compare-select loop is 0.25 ns short after placement and repair, and 0.36 ns short in the unfinished repair after the tree.
- The placer estimates 23% of its tiles overflowed, the main risk for global routing.
- The scan shift simulation on the final netlist (it passes on the legalized one), the four-state simulation of the final netlist, and the density and skew scripts.
- RTL freeze, with the outline frozen into the limits.
- The second stepping (rounding and the sticky overrun bit) as a metal-only change of spare cells.
- The truncation register's flip-flops are spread over about 200 um, which the rounding change will have to span.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `saloum_det.sv` is the top |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate reference model, channel and case generator |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks of the placed design, the placed timing report and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes, model results |
| `runs/` | table and records of the implementation runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

| Target | What it does |
| --- | --- |
| `make -j2 ci` | model self-test, case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the floorplan, scan and spare checks, and `signoff run --early` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place`, `make detail-place` | synthesis, floorplan and placement into `build/flow` |
| `make image` | draws `doc/layout.png` from the placed database |
| `make scan-shift` | shifts a pattern through every scan chain of the legalized netlist in Icarus |
