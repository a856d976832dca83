# ECO gate on small report logs
import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gate", default="flow/eco_gate.py")
parser.add_argument("--out", default="build/eco_gate_test")
arguments = parser.parse_args()

CORNERS = ["slow", "typ", "fast"]

# Lines as the report sessions print them, trimmed to what the gate reads
GOOD = {
    "slack_max": "slack {corner} max: worst 0.045 ns, total negative 0.000 ns",
    "group": "group {corner} max clk_core: worst 0.347 ns, total negative 0.000 ns",
    "slack_min": "slack {corner} min: worst 0.043 ns, total negative 0.000 ns",
    "spread": "output registers alone {corner}: 49 registers, 2.896 to 2.924 ns, spread 28 ps",
}

# Each case changes one line at one corner, or none
CASES = [
    ("clean", None, None, None, 0),
    ("setup_miss", "slow", "slack_max", "slack slow max: worst -0.012 ns, total negative -0.050 ns", 1),
    ("hold_miss", "fast", "slack_min", "slack fast min: worst -0.004 ns, total negative -0.004 ns", 1),
    ("spread_over", "typ", "spread", "output registers alone typ: 49 registers, 1.891 to 1.945 ns, spread 54 ps", 1),
    ("spread_at_limit", "slow", "spread", "output registers alone slow: 49 registers, 2.896 to 2.946 ns, spread 50 ps", 0),
    ("line_missing", "typ", "slack_min", None, 1),
    ("line_unparsed", "fast", "slack_max", "slack fast max: worst n/a", 1),
    ("line_twice", "slow", "slack_max", GOOD["slack_max"].format(corner="slow") + "\n" + GOOD["slack_max"].format(corner="slow"), 1),
]


def write_logs(folder, corner_changed, key_changed, text):
    os.makedirs(folder, exist_ok=True)
    for corner in CORNERS:
        lines = []
        for key, line in GOOD.items():
            if corner == corner_changed and key == key_changed:
                if text is not None:
                    lines.append(text)
            else:
                lines.append(line.format(corner=corner))
        with open(os.path.join(folder, f"eco_report_eco_third_{corner}.log"), "w") as log:
            log.write("\n".join(lines) + "\n")


failures = 0
for name, corner, key, text, expected in CASES:
    folder = os.path.join(arguments.out, name)
    write_logs(folder, corner, key, text)
    result = subprocess.run([sys.executable, arguments.gate, "--stage", "eco_third", "--corners", *CORNERS, "--logs", folder],
                            capture_output=True, text=True)
    verdict = "ok" if result.returncode == expected else "WRONG"
    if result.returncode != expected:
        failures += 1
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
    print(f"eco gate test {name}: exit {result.returncode}, expected {expected}, {verdict}: {last}")

# A missing log must fail too
result = subprocess.run([sys.executable, arguments.gate, "--stage", "eco_third", "--corners", *CORNERS,
                         "--logs", os.path.join(arguments.out, "absent")], capture_output=True, text=True)
print(f"eco gate test log_absent: exit {result.returncode}, expected 1, {'ok' if result.returncode == 1 else 'WRONG'}")
if result.returncode != 1:
    failures += 1

if failures:
    print(f"ECO GATE TEST FAIL: {failures} cases wrong")
    sys.exit(1)
print(f"ECO GATE TEST PASS: {len(CASES) + 1} cases")
