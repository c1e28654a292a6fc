"""Run the kit's full DRC deck on windows of the block's GDS.

The kit's extra rules on the whole block run for hours, so this check cuts
windows out of the GDS (shapes clipped at the window's edge, then flattened
into the clip's own cell) and runs the kit's run_drc.py on each window with
every table and the extra rules, density excluded. The deck writes a marker in
the frame of the cell that holds its shapes, so the clip is flattened to put
every marker in the block's frame; a marker in any other cell fails the check.
Markers within MARGIN um of a window's edge are counted apart: clipping makes
narrow shapes and false gaps there, so they are printed and not judged.

Environment:
  KIT_DRC_GDS      the block's GDS
  KIT_DRC_TOP      its top cell
  KIT_DRC_WORK     a folder for the clips and the deck's results
  KIT_DRC_WINDOWS  windows as "name:x0,y0,x1,y1" in um, separated by spaces
  KIT_DRC_MARGIN   edge margin in um (default 5)
  KIT_DRC_THREADS  parts of the deck run side by side (default 4)

Exit status 0 when no window holds a marker away from its edge, 1 otherwise,
and 1 when a window cannot be clipped, the deck fails to run or writes no
result database.

With the argument --selftest it writes three small layouts into KIT_DRC_WORK:
two Metal2 wires 0.1 um apart (the kit's M2.b asks 0.21 um) in the top cell,
the same two wires in a subcell placed 10 um into the window (in the subcell's
own frame they lie within the edge margin), and the wires 0.7 um apart; each
has a wire cut by the window's edge. It passes only when both close pairs fail
on M2.b alone and the spaced pair passes.
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as kdb

RUN_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


def fail(message):
    print(f"kit_drc_windows: FAIL: {message}")
    sys.exit(1)


def parse_windows(text):
    windows = []
    for item in text.split():
        match = re.fullmatch(r"([A-Za-z0-9_]+):([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+)", item)
        if not match:
            fail(f"cannot read the window '{item}'")
        name = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        if x1 <= x0 or y1 <= y0:
            fail(f"window '{item}' is empty")
        windows.append((name, (x0, y0, x1, y1)))
    if not windows:
        fail("no window given")
    return windows


def clip(gds, top, name, window, work):
    layout = kdb.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    box = kdb.DBox(*window).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(cell.cell_index(), box))
    clipped.name = f"clip_{name}"
    clipped.flatten(True)
    if clipped.bbox().empty():
        fail(f"window {name} holds no shape")
    options = kdb.SaveLayoutOptions()
    options.add_cell(clipped.cell_index())
    path = work / f"clip_{name}.gds"
    layout.write(str(path), options)
    return path, clipped.name


def coordinates(text):
    return [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)", text)]


def read_markers(report):
    """Markers of a result database as (rule, cell, text of its value)."""
    tree = ET.parse(report)
    markers = []
    for item in tree.getroot().iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        markers.append((rule, cell, " ".join(values)))
    return markers


def selftest():
    work = Path(os.environ.get("KIT_DRC_WORK", "")).resolve()
    if not os.environ.get("KIT_DRC_WORK"):
        fail("KIT_DRC_WORK is not set")
    work.mkdir(parents=True, exist_ok=True)
    outcome = {}
    for name, gap, in_subcell in (("bad", 0.1, False), ("bad_subcell", 0.1, True), ("good", 0.7, False)):
        layout = kdb.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("selftest")
        metal2 = layout.layer(10, 0)
        cell.shapes(metal2).insert(kdb.DBox(0, 30, 40, 30.3).to_itype(layout.dbu))
        holder, dx = cell, 10
        if in_subcell:
            holder, dx = layout.create_cell("pair"), 0
            cell.insert(kdb.DCellInstArray(holder.cell_index(), kdb.DTrans(kdb.DVector(10, 10))))
        for box in ((dx, dx, dx + 20, dx + 0.3), (dx, dx + 0.3 + gap, dx + 20, dx + 0.6 + gap)):
            holder.shapes(metal2).insert(kdb.DBox(*box).to_itype(layout.dbu))
        layout.write(str(work / f"{name}.gds"))
        env = dict(os.environ, KIT_DRC_GDS=str(work / f"{name}.gds"), KIT_DRC_TOP="selftest",
                   KIT_DRC_WORK=str(work / name), KIT_DRC_WINDOWS="w:1,1,39,35")
        result = subprocess.run([sys.executable, __file__], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(result.stdout, end="")
        outcome[name] = (result.returncode, result.stdout)
    for name in ("bad", "bad_subcell"):
        code, log = outcome[name]
        rules = re.findall(r"^  ([^ :]+): [0-9]+", log, re.M)
        if code != 1 or rules != ["M2.b"]:
            fail(f"selftest: the wires 0.1 um apart ({name}) gave exit {code} and rules {rules}, "
                 "expected 1 and ['M2.b']")
    good_code, good_log = outcome["good"]
    if good_code != 0 or "kit_drc_windows: PASS" not in good_log:
        fail(f"selftest: the wires 0.7 um apart gave exit {good_code}, expected 0")
    print("kit_drc_windows: selftest PASS the close wires fail on M2.b in the top cell and in a subcell, "
          "the spaced ones pass")


def main():
    if sys.argv[1:] == ["--selftest"]:
        selftest()
        return
    for key in ("KIT_DRC_GDS", "KIT_DRC_TOP", "KIT_DRC_WORK", "KIT_DRC_WINDOWS"):
        if not os.environ.get(key):
            fail(f"{key} is not set")
    gds = Path(os.environ["KIT_DRC_GDS"])
    if not gds.is_file():
        fail(f"{gds} does not exist")
    if not RUN_DRC.is_file():
        fail(f"{RUN_DRC} does not exist")
    top = os.environ["KIT_DRC_TOP"]
    work = Path(os.environ["KIT_DRC_WORK"]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    margin = float(os.environ.get("KIT_DRC_MARGIN", "5"))
    threads = os.environ.get("KIT_DRC_THREADS", "4")

    failed = False
    for name, window in parse_windows(os.environ["KIT_DRC_WINDOWS"]):
        path, cell = clip(gds, top, name, window, work)
        run_dir = work / f"run_{name}"
        for old in run_dir.glob("*.lyrdb") if run_dir.exists() else []:
            old.unlink()
        result = subprocess.run(
            [sys.executable, str(RUN_DRC), f"--path={path}", f"--topcell={cell}",
             f"--run_dir={run_dir}", f"--mp={threads}", "--no_density"],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (work / f"run_{name}.log").write_text(result.stdout)
        reports = sorted(run_dir.glob("*.lyrdb"))
        if not reports:
            fail(f"window {name}: the deck wrote no result database (exit {result.returncode}), see run_{name}.log")
        x0, y0, x1, y1 = window
        inner, edge = {}, {}
        for report in reports:
            for rule, marker_cell, value in read_markers(report):
                if marker_cell.split(":")[0] != cell:
                    fail(f"window {name}: a marker of {rule} lies in cell '{marker_cell}', "
                         f"not in the flattened clip {cell}, so its place is unknown")
                points = coordinates(value)
                if not points:
                    fail(f"window {name}: cannot read a marker of {rule}: '{value[:80]}'")
                # The clip is flat and keeps the block's origin: these are block coordinates
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                near_edge = (min(xs) < x0 + margin or max(xs) > x1 - margin
                             or min(ys) < y0 + margin or max(ys) > y1 - margin)
                target = edge if near_edge else inner
                entry = target.setdefault(rule, [0, (min(xs), min(ys))])
                entry[0] += 1
        # run_drc.py exits 1 on violations; any other non-zero status is a failed run
        if result.returncode not in (0, 1) or (result.returncode == 1 and not inner and not edge):
            fail(f"window {name}: the deck exited with {result.returncode} and no marker, see run_{name}.log")
        print(f"window {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: "
              f"{sum(v[0] for v in inner.values())} markers inside, "
              f"{sum(v[0] for v in edge.values())} within {margin:g} um of the edge (not judged)")
        for rule, (count, (x, y)) in sorted(inner.items()):
            print(f"  {rule}: {count}, first near ({x:.2f}, {y:.2f})")
            failed = True
        for rule, (count, (x, y)) in sorted(edge.items()):
            print(f"  edge {rule}: {count}, first near ({x:.2f}, {y:.2f})")
    print("kit_drc_windows: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
