#!/usr/bin/env python3
"""Kit DRC decks on the pad band and the SRAMs"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def core_box(def_path):
    """Return the rows' extent and the DEF's database units per um"""
    units = None
    box = db.Box()
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
                box += db.Box(x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1))
            if line.startswith("COMPONENTS"):
                break
    if units is None or box.empty():
        raise RuntimeError(f"no units or no rows in {def_path}")
    return box, units


def clip_windows(args, out):
    """Cut the windows out of the GDS and return the judged region in GDS units"""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise RuntimeError(f"no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    core, units = core_box(args.def_file)
    core = core.transformed(db.ICplxTrans(1.0 / units / dbu))
    die = top.bbox()
    margin = int(round(args.margin / dbu))

    # Pad band: the die outside the core, cut a margin inside the core's edge
    inner = core.enlarged(-margin, -margin)
    judged = db.Region(die) - db.Region(core)
    boxes = [db.Box(die.left, inner.top, die.right, die.top),
             db.Box(die.left, die.bottom, die.right, inner.bottom),
             db.Box(die.left, inner.bottom, inner.left, inner.top),
             db.Box(inner.right, inner.bottom, die.right, inner.top)]

    # SRAMs with their halos, cut a margin further out
    srams = 0
    halo = int(round(args.halo / dbu))
    for instance in top.each_inst():
        if instance.cell.name.startswith(args.macro_prefix):
            box = instance.bbox()
            judged += db.Region(box.enlarged(halo, halo))
            boxes.append(box.enlarged(halo + margin, halo + margin))
            srams += 1
    if srams == 0:
        raise RuntimeError(f"no {args.macro_prefix}* instance in {args.top}")
    judged.merge()

    # Snap the windows to whole um, so that their edges raise no off-grid markers
    grid = int(round(1.0 / dbu))
    boxes = [db.Box(box.left // grid * grid, box.bottom // grid * grid,
                    -(-box.right // grid) * grid, -(-box.top // grid) * grid) for box in boxes]

    # One top cell holding every clip in place
    clips = layout.multi_clip(top.cell_index(), boxes)
    windows = layout.create_cell("windows")
    for clip in clips:
        windows.insert(db.CellInstArray(clip, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(windows.cell_index())
    layout.write(str(out / "windows.gds"), options)
    area = sum(box.area() for box in boxes) * dbu * dbu / 1e6
    print(f"drc-windows: {len(boxes)} windows, {srams} SRAMs, {area:.2f} mm2 clipped, "
          f"judged {judged.area() * dbu * dbu / 1e6:.2f} mm2, margin {args.margin:g} um")
    return judged, dbu


def top_transforms(database, cell, seen=()):
    """Return every transformation from a marker cell into the top cell"""
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    if cell.rdb_id() in seen:
        raise RuntimeError(f"cell {cell.name()} refers to itself")
    transforms = []
    for reference in references:
        parent = database.cell_by_id(reference.parent_cell_id)
        for outer in top_transforms(database, parent, seen + (cell.rdb_id(),)):
            transforms.append(outer * reference.trans)
    return transforms


def value_box(value):
    """Return the bounding box in um of a marker value, or None"""
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def judge(report, judged, dbu):
    """Count a deck's markers inside the judged region; return (counted, at edges, failures)"""
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        return {}, 0, [f"cannot read {report}: {error}"]
    if database.num_items() > 0 and not list(database.each_category()):
        return {}, 0, [f"{report} has items but no categories"]
    counted = {}
    edges = 0
    failures = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            failures.append(f"{rule}: marker without a shape")
            continue
        try:
            transforms = top_transforms(database, database.cell_by_id(item.cell_id()))
        except RuntimeError as error:
            failures.append(f"{rule}: {error}")
            continue
        for transform in transforms:
            places = [box.transformed(transform) for box in boxes]
            inside = [box for box in places
                      if not (judged & db.Region(box.to_itype(dbu).enlarged(1, 1))).is_empty()]
            if inside:
                counted.setdefault(rule, []).append(inside[0].center())
            else:
                edges += 1
    return counted, edges, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="tailorbird")
    parser.add_argument("--decks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    decks = {"main": Path(args.decks) / "ihp-sg13g2.drc",
             "maximal": Path(args.decks) / "rule_decks" / "sg13g2_maximal.drc"}
    for deck in decks.values():
        if not deck.is_file():
            print(f"drc-windows: FAIL no kit deck {deck}")
            return 1
    try:
        judged, dbu = clip_windows(args, out)
    except RuntimeError as error:
        print(f"drc-windows: FAIL {error}")
        return 1

    # Run both decks side by side
    runs = {}
    for name, deck in decks.items():
        report = out / f"{name}.lyrdb"
        report.unlink(missing_ok=True)
        log = open(out / f"{name}.log", "w")
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={out / 'windows.gds'}",
                   "-rd", "topcell=windows", "-rd", f"report={report}", "-rd", f"threads={args.threads}",
                   "-rd", "run_mode=deep", "-rd", f"log={out / (name + '_deck.log')}"]
        print(f"drc-windows: {name} deck started, log {out / (name + '.log')}")
        runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.time(), report)

    # Judge each report
    failed = False
    for name, (process, start, report) in runs.items():
        code = process.wait()
        print(f"drc-windows: {name} deck done in {time.time() - start:.0f} s, exit {code}")
        if code != 0:
            print(f"drc-windows: FAIL the {name} deck exited with {code}")
            failed = True
            continue
        counted, edges, failures = judge(report, judged, dbu)
        for failure in failures:
            print(f"drc-windows: FAIL {name} {failure}")
            failed = True
        total = sum(len(places) for places in counted.values())
        print(f"drc-windows: {name} {total} markers in the judged region, {edges} only in the margins")
        for rule in sorted(counted):
            places = counted[rule]
            shown = "; ".join(f"({place.x:.3f}, {place.y:.3f})" for place in places[:4])
            print(f"drc-windows: {name} {rule} {len(places)} markers at {shown}{' ...' if len(places) > 4 else ''}")
        failed = failed or total > 0
    print("drc-windows: FAIL" if failed else "drc-windows: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
