import argparse
import csv
import math
import re

# The model's arcs carry no derates; the top derates them as any cell's (on R14's views the
# SS arc of pr_value[469] read 0.95 and 1.05 times its table at the top). Each output has one
# clock-to-output table, the late analysis's delay, which early analysis uses too, and each input
# one setup and one hold margin. The block's own early analysis propagates smaller slews and the
# smaller pin capacitances through its ten clock stages and the port path: on R14 at SS the
# early launch of pr_value[469]_reg came 27 ps earlier than the late one beyond the derates.
# The allowance is 10% of the clock insertion (the model's max_clock_tree_path); it is an
# allowance of the project, not a bound derived from those two effects. A larger difference is
# taken as a fault of the model.
SPREAD = 0.10

# rst_n is bounded by a max delay that ignores clock latency, which a model arc cannot carry, and
# scan_en is held constant in func.
SKIPPED = ("rst_n", "scan_en")

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--liberty", required=True)
arguments = parser.parse_args()

with open(arguments.liberty) as file:
    text = file.read()
match = re.search(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
                  r'cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);', text)
if not match:
    raise SystemExit(f"PORT COMPARE FAIL: no max_clock_tree_path on clk in {arguments.liberty}")
insertion = max(float(match.group(1)), float(match.group(2)))
limit = SPREAD * insertion
print(f"clock insertion {insertion:.1f} ps, limit {limit:.1f} ps")


def read(path):
    with open(path) as file:
        return {row["port"]: row for row in csv.DictReader(file)}


def value(text):
    number = float(text)
    return None if math.isinf(number) else number


flat = read(arguments.flat)
model = read(arguments.model)
failures = []
if set(flat) != set(model) or not flat:
    failures.append(f"ports differ: {len(flat)} flat, {len(model)} model")

differences = []
for port, row in flat.items():
    if port not in model or port in SKIPPED:
        continue
    for check in ("setup", "hold"):
        own = value(row[f"{check}_ps"])
        other = value(model[port][f"{check}_ps"])
        if own is None and other is None:
            continue
        if own is None or other is None:
            failures.append(f"{port} {check}: timed in one design only (flat {own}, model {other})")
            continue
        differences.append((abs(other - own), other - own, port, check, own, other))

differences.sort(reverse=True)
print(f"corner {arguments.corner}: {len(differences)} port checks compared")
print(f"{'port':20s} {'check':5s} {'flat_ps':>9s} {'model_ps':>9s} {'model-flat':>10s}")
for _, signed, port, check, own, other in differences[:10]:
    print(f"{port:20s} {check:5s} {own:9.1f} {other:9.1f} {signed:10.1f}")
for check in ("setup", "hold"):
    rows = [row for row in differences if row[3] == check]
    if rows:
        worst_flat = min(row[4] for row in rows)
        worst_model = min(row[5] for row in rows)
        print(f"worst {check} slack {arguments.corner}: flat {worst_flat:.1f} ps, model {worst_model:.1f} ps")
if differences:
    largest = differences[0]
    print(f"largest difference {arguments.corner}: {largest[1]:+.1f} ps on {largest[2]} {largest[3]}")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            rows = [row for row in differences if row[3] == check and flat[row[2]]["direction"] == direction]
            if rows:
                print(f"largest {direction} {check} difference: {rows[0][1]:+.1f} ps on {rows[0][2]}")
    over = [row for row in differences if row[0] > limit]
    if over:
        failures.append(f"{len(over)} port checks differ by more than {limit:.1f} ps")
else:
    failures.append("no port check to compare")

for failure in failures[:20]:
    print(f"FAIL {failure}")
print(f"PORT COMPARE {'FAIL' if failures else 'PASS'}: {arguments.corner}")
raise SystemExit(1 if failures else 0)
