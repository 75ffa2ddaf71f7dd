#!/usr/bin/env python3
# Power run with 1.5 times the cell power

# deliberate test bug: every instance of a sign-off power table draws half as
# much again, and the run's total is raised to match, so the split still adds
# up but the power without the macros misses its bar. power_parts.py must
# reject it.

import csv
import json
import os
import sys

SCALE = 1.5
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

if len(sys.argv) != 3:
    sys.exit("usage: power_scaled.py SIGNOFF_RUN OUTPUT")
run, output = sys.argv[1:]
os.makedirs(output, exist_ok=True)

# scale the power table
added_mw = 0.0
with open(os.path.join(run, "power", "instances.tsv"), newline="") as source, \
        open(os.path.join(output, "instances.tsv"), "w", newline="") as target:
    reader = csv.DictReader(source, delimiter="\t")
    writer = csv.DictWriter(target, fieldnames=reader.fieldnames, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    for row in reader:
        added_mw += (SCALE - 1.0) * float(row["total_w"]) * 1e3
        for column in COLUMNS:
            row[column] = repr(float(row[column]) * SCALE)
        writer.writerow(row)

# raise the total by the same amount
with open(os.path.join(run, "report.json")) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] = float(report["figures"]["power_mw"]) + added_mw
with open(os.path.join(output, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
print(f"power_scaled: {run} with cell power times {SCALE}, {added_mw:.2f} mW added, written to {output}")
