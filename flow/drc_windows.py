#!/usr/bin/env python3
"""Kit DRC decks on the pad band and the SRAMs"""

import argparse
import concurrent.futures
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


def window_list(args, layout, top):
    """Return (name, judged box, clip box) of every window, in GDS units"""
    dbu = layout.dbu
    core, units = core_box(args.def_file)
    core = core.transformed(db.ICplxTrans(1.0 / units / dbu))
    die = top.bbox()
    margin = int(round(args.margin / dbu))

    # Pad band: each side of the die outside the core, in two halves
    sides = {"north": db.Box(die.left, core.top, die.right, die.top),
             "south": db.Box(die.left, die.bottom, die.right, core.bottom),
             "west": db.Box(die.left, die.bottom, core.left, die.top),
             "east": db.Box(core.right, die.bottom, die.right, die.top)}
    judged = []
    for side, box in sides.items():
        if box.width() >= box.height():
            middle = box.center().x
            halves = [db.Box(box.left, box.bottom, middle, box.top), db.Box(middle, box.bottom, box.right, box.top)]
        else:
            middle = box.center().y
            halves = [db.Box(box.left, box.bottom, box.right, middle), db.Box(box.left, middle, box.right, box.top)]
        judged += [(f"{side}{index}", half) for index, half in enumerate(halves)]

    # SRAMs with their halos
    halo = int(round(args.halo / dbu))
    srams = sorted((instance.bbox() for instance in top.each_inst()
                    if instance.cell.name.startswith(args.macro_prefix)), key=lambda box: (box.left, box.bottom))
    if not srams:
        raise RuntimeError(f"no {args.macro_prefix}* instance in {args.top}")
    judged += [(f"sram{index}", box.enlarged(halo, halo)) for index, box in enumerate(srams)]

    # Cut each a margin wider, snapped to whole um so that its edges raise no off-grid markers
    grid = int(round(1.0 / dbu))
    windows = []
    for name, box in judged:
        clip = box.enlarged(margin, margin) & die
        clip = db.Box(clip.left // grid * grid, clip.bottom // grid * grid,
                      -(-clip.right // grid) * grid, -(-clip.top // grid) * grid)
        windows.append((name, box, clip))
    print(f"drc-windows: {len(windows)} windows, {len(srams)} SRAMs, margin {args.margin:g} um, "
          f"{sum(box.area() for _, box, _ in windows) * dbu * dbu / 1e6:.2f} mm2 judged")
    return windows


def write_windows(args, out):
    """Write each window's cut-out as a GDS of its own; return the windows and the units"""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise RuntimeError(f"no cell {args.top} in {args.gds}")
    windows = window_list(args, layout, top)
    owned = []
    for name, _, clip in windows:
        cut = layout.cell(layout.clip(top.cell_index(), clip))
        cut.name = f"window_{name}"
        options = db.SaveLayoutOptions()
        options.select_cell(cut.cell_index())
        layout.write(str(out / f"{name}.gds"), options)
        owned.append(own_shapes(layout, cut, args.own_prefix))
    return [window + (own,) for window, own in zip(windows, owned)], layout.dbu


def own_shapes(layout, cut, prefix):
    """Return the window's shapes that the project draws: the top cell's own and its fill cells'

    Only drawing, pin and fill shapes count, so that the die's boundary and the fill's keep-out
    layers, which cover whole areas, do not.
    """
    layers = [layer for layer in layout.layer_indexes()
              if layout.get_info(layer).datatype in (0, 2, 22) and layout.get_info(layer).layer != 189]
    region = db.Region()
    for layer in layers:
        region.insert(cut.shapes(layer))
    for instance in cut.each_inst():
        if instance.cell.name.startswith(prefix):
            for layer in layers:
                shapes = db.Region(instance.cell.begin_shapes_rec(layer))
                if shapes.is_empty():
                    continue
                for transform in instance.cell_inst.each_cplx_trans():
                    region.insert(shapes.transformed(transform))
    return region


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


def recommended(rule):
    """Whether a rule is one of the kit's recommendations, named with an R after its letter (Pad.fR_M2)"""
    return re.fullmatch(r"[^.]+\.[a-z0-9]*R(_\w+)?", rule) is not None


def judge(report, judged, own, dbu, own_cells):
    """Sort a deck's markers that touch the judged box; return (counted, listed apart, in the margin, failures)

    A marker counts where the deck reports it in the window's top cell or in a cell of the
    project's own, it touches a shape that the project draws, and its rule is not a
    recommendation. The deep mode reports a fault inside a kit cell in that cell, so one reported
    there, or touching no shape of the project's, lies in the kit's cells alone, and one of a
    recommended rule is a recommendation; both are listed apart.
    """
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        return {}, {}, 0, [f"cannot read {report}: {error}"]
    if database.num_items() > 0 and not list(database.each_category()):
        return {}, {}, 0, [f"{report} has items but no categories"]
    counted = {}
    kits = {}
    edges = 0
    failures = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [value_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            failures.append(f"{rule}: marker without a shape")
            continue
        cell = database.cell_by_id(item.cell_id())
        try:
            transforms = top_transforms(database, cell)
        except RuntimeError as error:
            failures.append(f"{rule}: {error}")
            continue
        for transform in transforms:
            places = [box.transformed(transform).to_itype(dbu) for box in boxes]
            inside = [box for box in places if box.enlarged(1, 1).overlaps(judged)]
            if not inside:
                edges += 1
            elif recommended(rule):
                kits.setdefault(f"{rule} (recommended)", []).append(inside[0].center().to_dtype(dbu))
            elif (cell.name().startswith(own_cells)
                  and any(not own.interacting(db.Region(box.enlarged(1, 1))).is_empty() for box in inside)):
                counted.setdefault(rule, []).append(inside[0].center().to_dtype(dbu))
            else:
                kits.setdefault(f"{rule} (kit cells alone)", []).append(inside[0].center().to_dtype(dbu))
    return counted, kits, edges, failures


def run_deck(command, log_path):
    """Run one deck, its output to a log; return the exit code and the run time"""
    start = time.time()
    with open(log_path, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="tailorbird")
    parser.add_argument("--decks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--own-prefix", default="tailorbird_fill_")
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
        windows, dbu = write_windows(args, out)
    except RuntimeError as error:
        print(f"drc-windows: FAIL {error}")
        return 1

    # Run both decks on every window, one thread each, several at a time
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, _, _, _ in windows:
            for deck_name, deck in decks.items():
                report = out / f"{name}_{deck_name}.lyrdb"
                report.unlink(missing_ok=True)
                command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={out / (name + '.gds')}",
                           "-rd", f"topcell=window_{name}", "-rd", f"report={report}", "-rd", "threads=1",
                           "-rd", "run_mode=deep", "-rd", f"log={out / (name + '_' + deck_name + '_deck.log')}"]
                runs[(name, deck_name)] = (pool.submit(run_deck, command, out / f"{name}_{deck_name}.log"), report)
        print(f"drc-windows: {len(runs)} deck runs started, {args.jobs} at a time, logs in {out}")

        # Judge each report as its run ends
        failed = False
        total = {}
        kit_total = {}
        for (name, deck_name), (future, report) in runs.items():
            code, seconds = future.result()
            judged, own = next((box, own) for window, box, _, own in windows if window == name)
            if code != 0:
                print(f"drc-windows: FAIL {name} {deck_name} deck exited with {code} after {seconds:.0f} s")
                failed = True
                continue
            counted, kits, edges, failures = judge(report, judged, own, dbu, ("window_", args.own_prefix))
            for failure in failures:
                print(f"drc-windows: FAIL {name} {deck_name} {failure}")
                failed = True
            markers = sum(len(places) for places in counted.values())
            print(f"drc-windows: {name} {deck_name} done in {seconds:.0f} s, {markers} markers in the judged region, "
                  f"{sum(len(places) for places in kits.values())} listed apart, {edges} only in the margins")
            for kind, found, tally in (("markers", counted, total), ("listed apart", kits, kit_total)):
                for rule in sorted(found):
                    places = found[rule]
                    shown = "; ".join(f"({place.x:.3f}, {place.y:.3f})" for place in places[:4])
                    print(f"drc-windows: {name} {deck_name} {rule} {len(places)} {kind} at {shown}"
                          f"{' ...' if len(places) > 4 else ''}")
                    tally[rule] = tally.get(rule, 0) + len(places)
            failed = failed or markers > 0
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(total.items())) or "none"
    kit_summary = ", ".join(f"{rule} {count}" for rule, count in sorted(kit_total.items())) or "none"
    print(f"drc-windows: markers by rule over all windows: {summary}")
    print(f"drc-windows: listed apart, not counted: {kit_summary}")
    print("drc-windows: FAIL" if failed else "drc-windows: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
