# Close-fill removal on small layouts
import argparse
import os
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--fill", default="flow/fill.py")
parser.add_argument("--out", default="build/fill_test")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

DIE = 400.0
SEAL = 10.0
GAP = 0.3
SQUARE = 3.8


def micron(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return db.Box(micron(x0), micron(y0), micron(x1), micron(y1))


def write_case(name, strips, loose):
    """Write a die with a seal ring and two Metal1 fill squares 0.3 um apart.

    Both squares are instances of a fill cell. Each of strips more fill boxes, 0.2, 0.3, 0.4 um
    and so on wide, runs along the whole right edge of the left square, inside it. Each is
    smaller than the squares and touches the close edge, so each round removes one of them
    before the pair itself. With loose set, the pair is drawn straight into the top cell, where
    no round can remove it.
    """
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tailorbird")
    metal1_fill = layout.layer(8, 22)

    # Draw the seal ring, the chip boundary and a fill block over the test area
    ring = db.Region(box(0, 0, DIE, DIE)) - db.Region(box(SEAL, SEAL, DIE - SEAL, DIE - SEAL))
    top.shapes(layout.layer(39, 0)).insert(ring)
    top.shapes(layout.layer(189, 0)).insert(box(0, 0, DIE, DIE))
    left = DIE / 2 - GAP / 2 - SQUARE
    right = DIE / 2 + GAP / 2
    bottom = DIE / 2 - SQUARE / 2
    top.shapes(layout.layer(8, 23)).insert(box(left - 5, bottom - 5, right + SQUARE + 5, bottom + SQUARE + 5))

    # Place the close pair
    if loose:
        top.shapes(metal1_fill).insert(box(left, bottom, left + SQUARE, bottom + SQUARE))
        top.shapes(metal1_fill).insert(box(right, bottom, right + SQUARE, bottom + SQUARE))
    else:
        square = layout.create_cell(f"tailorbird_fill_Metal1_{SQUARE:g}x{SQUARE:g}")
        square.shapes(metal1_fill).insert(box(0, 0, SQUARE, SQUARE))
        for x in (left, right):
            top.insert(db.CellInstArray(square.cell_index(), db.Trans(micron(x), micron(bottom))))
        for index in range(strips):
            width = 0.2 + 0.1 * index
            strip = layout.create_cell(f"tailorbird_fill_Metal1_{width:g}x{SQUARE:g}")
            strip.shapes(metal1_fill).insert(box(0, 0, width, SQUARE))
            top.insert(db.CellInstArray(strip.cell_index(), db.Trans(micron(left + SQUARE - width), micron(bottom))))
    path = os.path.join(arguments.out, f"{name}.gds")
    layout.write(path)
    return path


def run_case(name, strips, loose, expect_pass, expect_lines):
    gds = write_case(name, strips, loose)
    out = os.path.join(arguments.out, f"{name}_filled.gds")
    result = subprocess.run([os.environ.get("PYTHON_EXE", sys.executable), arguments.fill, "--gds", gds, "--out", out],
                            capture_output=True, text=True)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("fill: Metal1 ")]
    with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in lines:
        print(f"  {line}")
    passed = result.returncode == 0
    problems = []
    if passed != expect_pass:
        problems.append(f"the fill {'passed' if passed else 'stopped'} (exit {result.returncode})")
    for expected in expect_lines:
        if expected not in lines:
            problems.append(f"no line '{expected}'")
    verdict = "FAIL" if problems else "ok"
    print(f"close-fill: {name}: {verdict}{': ' + '; '.join(problems) if problems else ''}")
    return not problems


print(f"close-fill: testing {arguments.fill} in {arguments.out}")
results = [
    # One round removes the pair
    run_case("one_round", 0, False, True,
             ["fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed",
              "fill: Metal1 1 fill boxes removed within 0.42 um of another"]),
    # The third round removes the pair, and the check after it passes
    run_case("third_round", 2, False, True,
             ["fill: Metal1 1 pairs of fill boxes within 0.42 um, 1 boxes removed",
              "fill: Metal1 3 fill boxes removed within 0.42 um of another"]),
    # Three strips hold the pair past the third round, so the stage stops
    run_case("fourth_round", 3, False, False,
             ["fill: Metal1 1 pairs of fill boxes still within 0.42 um after three rounds"]),
    # No round can remove a pair outside the fill cells, so the stage stops
    run_case("loose_pair", 0, True, False,
             ["fill: Metal1 1 pairs of fill boxes within 0.42 um, 0 boxes removed",
              "fill: Metal1 1 pairs of fill boxes still within 0.42 um after three rounds"]),
]
failed = results.count(False)
print(f"close-fill: {len(results) - failed} of {len(results)} cases as expected")
sys.exit(1 if failed else 0)
