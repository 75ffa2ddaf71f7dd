#!/usr/bin/env python3
"""Static IR drop map"""

import csv
import math
import os
import struct
import sys
import zlib

# read arguments
if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py NET.voltage.csv SUPPLY_V FULL_SCALE_MV OUT.png")
voltage_file, supply, full_scale, out_file = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
ground = os.path.basename(voltage_file).startswith("VSS")
if not os.path.isfile(voltage_file):
    sys.exit(f"ir_map: FAIL: {voltage_file} does not exist")

# bin the worst drop per square micron
print(f"ir_map: reading {voltage_file}")
columns = ("X location", "Y location", "Voltage")
worst = {}
with open(voltage_file, newline="") as handle:
    reader = csv.reader(handle)
    names = next(reader, None)
    missing = [name for name in columns if not names or name not in names]
    if missing:
        sys.exit(f"ir_map: FAIL: {voltage_file} has no column {', '.join(repr(name) for name in missing)}")
    x_index, y_index, volt_index = (names.index(name) for name in columns)
    for row in reader:
        try:
            if len(row) != len(names):
                raise ValueError
            x, y, volts = float(row[x_index]), float(row[y_index]), float(row[volt_index])
            if not all(math.isfinite(value) for value in (x, y, volts)) or x < 0 or y < 0:
                raise ValueError
        except ValueError:
            sys.exit(f"ir_map: FAIL: {voltage_file}:{reader.line_num}: unparsed line: {','.join(row)}")
        drop = volts if ground else supply - volts
        cell = (int(x), int(y))
        worst[cell] = max(worst.get(cell, 0.0), drop)
if not worst:
    sys.exit(f"ir_map: FAIL: no nodes in {voltage_file}")
width = max(x for x, _ in worst) + 1
height = max(y for _, y in worst) + 1
print(f"ir_map: {len(worst)} bins over {width} x {height} um, worst {1000 * max(worst.values()):.1f} mV")

# colour from blue (no drop) to red (full scale)
def colour(drop_v):
    level = min(1.0, max(0.0, 1000 * drop_v / full_scale))
    return bytes((int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level))))

scale = 4
rows = []
for y in range(height - 1, -1, -1):
    line = b"".join(colour(worst[(x, y)]) * scale if (x, y) in worst else b"\x00\x00\x00" * scale for x in range(width))
    rows.extend([b"\x00" + line] * scale)

# write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
with open(out_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
print(f"ir_map: wrote {out_file} (blue 0 mV, red {full_scale:g} mV and above)")
