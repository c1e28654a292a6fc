#!/usr/bin/env python3
# Scan shift simulation

import os
import pathlib
import re
import subprocess
import sys


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# Read the chain lengths from the flow's chain report
database = pathlib.Path(os.environ["SCAN_ODB"])
report = pathlib.Path(os.environ["SCAN_CHAINS"])
work = pathlib.Path(os.environ.get("SCAN_WORK", "build/scan_shift"))
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
for path in (database, report):
    if not path.is_file():
        fail(f"{path} does not exist")
lengths = {}
for line in report.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4 or not fields[0].isdigit():
        fail(f"unreadable chain report line: {line!r}")
    lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
if sorted(lengths) != list(range(8)):
    fail(f"the chain report names chains {sorted(lengths)}, not 0 to 7")
print("scan_shift: chain lengths " + " ".join(f"{chain}:{lengths[chain]}" for chain in range(8)))

# Write the netlist of the database
work.mkdir(parents=True, exist_ok=True)
netlist = work / "saloum_det.v"
script = work / "write_netlist.tcl"
script.write_text(f"read_db {database}\nwrite_verilog -remove_cells {{sg13g2_fill_*}} {netlist}\n")
result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
if result.returncode != 0 or not netlist.is_file():
    fail(f"openroad could not write the netlist:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
print(f"scan_shift: wrote {netlist}")

# Compile the netlist with the kit's cell and SRAM models
sram = kit / "sg13g2_sram" / "verilog"
models = [
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    sram / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
bench = pathlib.Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"
program = work / "scan_shift.vvp"
result = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb", str(bench), str(netlist), *map(str, models)],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail(f"iverilog stopped:\n{result.stderr[-3000:]}")
print(f"scan_shift: compiled {program}")

# Shift through every chain
arguments = [f"+len{chain}={lengths[chain]}" for chain in range(8)]
override = os.environ.get("SCAN_LENGTHS")
if override:
    arguments = override.split()
    print(f"scan_shift: lengths overridden by SCAN_LENGTHS: {override}")
result = subprocess.run(["vvp", "-n", str(program), *arguments], capture_output=True, text=True, timeout=3600)
print(result.stdout, end="")
lines = [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]
if result.returncode != 0 or not lines or lines[-1] != "SCAN PASS":
    fail("the shift simulation did not pass")
for chain in range(8):
    if not re.search(rf"^chain {chain}: {lengths[chain]} flops, \d+ bits compared, 0 wrong$", result.stdout, re.M):
        fail(f"no clean result line for chain {chain}")
print("scan_shift: passed")
