# Kit DRC window check on small layouts
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--check", default="flow/drc_windows.py")
parser.add_argument("--decks", required=True)
parser.add_argument("--out", default="build/drc_windows_test")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

DIE = 1400.0
CORE = (300.0, 300.0, 1100.0, 1100.0)
SRAM = (600.0, 600.0, 700.0, 680.0)
CUT = 0.9
PITCH = 1.96


def micron(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return db.Box(micron(x0), micron(y0), micron(x1), micron(y1))


def write_case(name, cuts, macro_cuts=()):
    """Write a die with a TopMetal1 and TopMetal2 bar in the pad band and a stand-in SRAM.

    The bar carries a clean TopVia2 array. Each entry of cuts adds a TopVia2 box (x0, y0, x1, y1)
    in um, which may break the width or spacing rule, and each of macro_cuts one inside the
    stand-in SRAM, in its own coordinates.
    """
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tailorbird")
    sram = layout.create_cell("RM_IHPSG13_stand_in")
    sram.shapes(layout.layer(50, 0)).insert(box(0, 0, SRAM[2] - SRAM[0], 4))
    for cut in macro_cuts:
        sram.shapes(layout.layer(133, 0)).insert(box(*cut))
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(micron(SRAM[0]), micron(SRAM[1]))))
    top.shapes(layout.layer(189, 0)).insert(box(0, 0, DIE, DIE))

    # Draw the bar with a clean cut array, and a Metal4 strap over the SRAM's halo
    for layer in (126, 134):
        top.shapes(layout.layer(layer, 0)).insert(box(100, 1200, 300, 1230))
    for column in range(10):
        for row in range(5):
            x = 150 + column * PITCH
            y = 1205 + row * PITCH
            top.shapes(layout.layer(133, 0)).insert(box(x, y, x + CUT, y + CUT))
    for layer in (126, 134):
        top.shapes(layout.layer(layer, 0)).insert(box(SRAM[0] - 15, SRAM[1] - 15, SRAM[0] - 5, SRAM[1] + 40))
    for cut in cuts:
        top.shapes(layout.layer(133, 0)).insert(box(*cut))
    layout.write(os.path.join(arguments.out, f"{name}.gds"))

    # Write the rows that give the core's outline
    with open(os.path.join(arguments.out, f"{name}.def"), "w") as rows:
        rows.write("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        rows.write(f"DIEAREA ( 0 0 ) ( {micron(DIE)} {micron(DIE)} ) ;\n")
        count = int((CORE[2] - CORE[0]) / 0.48)
        for index, y in enumerate((CORE[1], CORE[3] - 3.78)):
            rows.write(f"ROW row_{index} CoreSite {micron(CORE[0])} {micron(y)} N DO {count} BY 1 STEP 480 0 ;\n")
        rows.write("COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")


def run_case(name, cuts, passes, rules, margin_markers=False, macro_cuts=()):
    """Run the check on one layout and hold its verdict, rules and margin markers to the expected ones"""
    print(f"drc-windows-test: {name} started")
    write_case(name, cuts, macro_cuts)
    result = subprocess.run([sys.executable, arguments.check,
                             "--gds", os.path.join(arguments.out, f"{name}.gds"),
                             "--def", os.path.join(arguments.out, f"{name}.def"),
                             "--decks", arguments.decks, "--out", os.path.join(arguments.out, name),
                             "--jobs", "8"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    found = set(re.findall(r"^drc-windows: \S+ (?:main|maximal) (\S+) \d+ markers at", output, re.M))
    verdict = "PASS" if re.search(r"^drc-windows: PASS$", output, re.M) else "FAIL"
    edges = sum(int(count) for count in re.findall(r"markers in the judged region, \d+ listed apart, (\d+) only in the margins", output))
    right = ((verdict == "PASS") == passes and (result.returncode == 0) == passes and found == set(rules)
             and (edges > 0) == margin_markers)
    print(f"drc-windows-test: {name} {verdict}, rules {sorted(found) or 'none'}, {edges} markers in the margins: "
          f"{'as expected' if right else 'WRONG'}")
    if not right:
        print(output)
    return right


# Each case: cuts added to the clean layout, whether the check passes, the rules it must name and
# whether markers are left in the margins, and cuts inside the stand-in SRAM
# A wide cut and a close pair lie in the pad band. A close pair at the SRAM's halo lies in its
# window. A close pair deep in the core lies outside every window and is not seen. A wide cut
# pair in the margin beside the core's cut edge is counted apart and does not fail the check, and
# so is a close pair drawn inside the stand-in SRAM, which touches no shape of the project.
cases = [
    ("clean", [], True, []),
    ("wide_cut", [(250, 1210, 251.5, 1210.9)], False, ["TV2.a"]),
    ("close_cuts", [(260, 1210, 260.9, 1210.9), (261.9, 1210, 262.8, 1210.9)], False, ["TV2.b"]),
    ("sram_halo", [(SRAM[0] - 14, SRAM[1], SRAM[0] - 13.1, SRAM[1] + 0.9),
                   (SRAM[0] - 12.1, SRAM[1], SRAM[0] - 11.2, SRAM[1] + 0.9)], False, ["TV2.b"]),
    ("core", [(900, 900, 900.9, 900.9), (901.9, 900, 902.8, 900.9)], True, []),
    ("margin", [(800, 1080, 800.9, 1080.9), (801.9, 1080, 802.8, 1080.9)], True, [], True),
    ("kit_cell", [], True, [], False, [(50, 40, 50.9, 40.9), (51.9, 40, 52.8, 40.9)]),
]
results = [run_case(*case) for case in cases]
failed = results.count(False)
print(f"drc-windows-test: {len(results) - failed} of {len(results)} cases as expected")
if failed:
    print("drc-windows-test: FAIL")
    sys.exit(1)
print("drc-windows-test: PASS")
