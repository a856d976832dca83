#!/usr/bin/env python3
"""Board read-back on timing models made wrong on purpose"""
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys


def run_board(flow, corner, signoff, log):
    environment = dict(os.environ, FLOW_BUILD=flow, READBACK_CORNER=corner, READBACK_MODE="func",
                       READBACK_SIGNOFF=signoff)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/readback_board.tcl"],
                            env=environment, capture_output=True, text=True)
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"board \S+ func: (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        sys.exit(f"board-test: no verdict in {log}")
    print(f"board-test: {verdicts[0]}")
    return result.returncode, verdicts[0]


def shift_arc(model, pin, pattern, tables, shift):
    with open(model) as file:
        text = file.read()
    start = text.index(f'pin("{pin}")')
    arc = re.compile(r"timing\(\) \{.*?\n      \}", re.S)
    for match in arc.finditer(text, start):
        if re.search(pattern, match.group(0)):
            body = match.group(0)
            for table in tables:
                group = re.search(table + r"\([^)]*\) \{.*?values\(\"([^\"]+)\"\)", body, re.S)
                if not group:
                    sys.exit(f"board-test: no {table} in the arc of {pin}")
                values = ",".join(f"{float(value) + shift:.5f}" for value in group.group(1).split(","))
                body = body[:group.start(1)] + values + body[group.end(1):]
            with open(model, "w") as file:
                file.write(text[:match.start()] + body + text[match.end():])
            return
    sys.exit(f"board-test: no arc matching {pattern} on {pin}")


parser = argparse.ArgumentParser()
parser.add_argument("--flow", default="build/flow")
parser.add_argument("--signoff", default="build/signoff/tailorbird")
parser.add_argument("--corner", default="slow")
parser.add_argument("--out", default="build/board_test")
arguments = parser.parse_args()
corner = arguments.corner

# Copy the corner's models, lists and credits beside a link to the final database
flow = os.path.abspath(os.path.join(arguments.out, "flow"))
shutil.rmtree(arguments.out, ignore_errors=True)
for folder in ("views", "board", "final"):
    os.makedirs(os.path.join(flow, folder))
names = [f"tailorbird_{corner}.lib", f"tailorbird_{corner}_early.lib", f"tailorbird_{corner}_left_out.tsv"]
for name in names:
    shutil.copy(os.path.join(arguments.flow, "views", name), os.path.join(flow, "views"))
shutil.copy(os.path.join(arguments.flow, "board", f"credit_{corner}.tsv"), os.path.join(flow, "board"))
os.symlink(os.path.abspath(os.path.join(arguments.flow, "final", "tailorbird.odb")),
           os.path.join(flow, "final", "tailorbird.odb"))
model = os.path.join(flow, "views", f"tailorbird_{corner}.lib")
pristine = model + ".pristine"
shutil.copy(model, pristine)
misses = 0

# Read the models as written
print("board-test: models as written")
code, verdict = run_board(flow, corner, arguments.signoff, os.path.join(arguments.out, "as_written.log"))
if code != 0:
    print("board-test: MISS the models as written fail")
    misses += 1
with open(os.path.join(flow, "board", f"board_{corner}_func.tsv")) as file:
    rows = {(row["port"], row["check"]): row for row in csv.DictReader(file, delimiter="\t")}

# Make one input's setup 50 ps optimistic
print("board-test: pix_data[20] setup 50 ps optimistic")
shift_arc(model, "pix_data[20]", r"timing_type : setup_rising;", ["rise_constraint", "fall_constraint"], -0.050)
code, verdict = run_board(flow, corner, arguments.signoff, os.path.join(arguments.out, "optimistic.log"))
if code == 0 or "pix_data[20] max" not in verdict:
    print("board-test: MISS a 50 ps optimistic setup arc passes")
    misses += 1
shutil.copy(pristine, model)

# Make one output 50 ps more pessimistic than its credit allows
# The board derates the arc by 1.05, so the shift is the slack change over 1.05.
row = rows[("out_de", "max")]
allowance = float(row["credit"]) + 0.010
shift = (allowance + 0.050 + float(row["difference"])) / 1.05
print(f"board-test: out_de {shift * 1000:.1f} ps later, 50 ps beyond its {allowance * 1000:.1f} ps allowance")
shift_arc(model, "out_de", r"timing_type : rising_edge;", ["cell_rise", "cell_fall"], shift)
code, verdict = run_board(flow, corner, arguments.signoff, os.path.join(arguments.out, "pessimistic.log"))
if code == 0 or "out_de max" not in verdict:
    print("board-test: MISS an output arc 50 ps beyond its credit passes")
    misses += 1
shutil.copy(pristine, model)

if misses:
    sys.exit(f"board-test: FAIL {misses} of 3 cases missed")
print("board-test: PASS the models as written pass, and both wrong models fail")
