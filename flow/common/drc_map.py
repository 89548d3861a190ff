"""Prints where a detailed-route marker report's markers lie, as counts on a grid of the die."""
import re
import sys
from collections import Counter

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
TYPE = re.compile(r"violation type:\s*(.+)")

report, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
bins = int(sys.argv[4]) if len(sys.argv) > 4 else 8

grid = Counter()
layers = Counter()
kinds = Counter()
kind = "?"
for line in open(report):
    match = TYPE.search(line)
    if match:
        kind = match.group(1).strip()
        continue
    match = BBOX.search(line)
    if not match:
        continue
    x = (float(match.group(1)) + float(match.group(3))) / 2
    y = (float(match.group(2)) + float(match.group(4))) / 2
    column = min(bins - 1, max(0, int(x / width * bins)))
    row = min(bins - 1, max(0, int(y / height * bins)))
    grid[(column, row)] += 1
    layers[match.group(5)] += 1
    kinds[kind] += 1

total = sum(grid.values())
if total == 0:
    sys.exit(f"no markers read from {report}")
print(f"{total} markers, by layer: {dict(layers.most_common())}")
print(f"by type: {dict(kinds.most_common(8))}")
print(f"grid of {bins} x {bins}, north at the top")
for row in reversed(range(bins)):
    print(" ".join(f"{grid[(column, row)]:5d}" for column in range(bins)))
