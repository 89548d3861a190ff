#!/usr/bin/env python3
"""Writes the [power] feed points of cgra_top.toml from the top's DEF.

Each supply's bumps stand on a 50 um grid over its M9 straps, VDD on every other VDD
strap from the west and VSS on every other VSS strap, half a pitch apart in both axes.
"""
import re
import sys

PITCH_UM = 50.0


def m9_straps(def_path):
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                continue
            stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if stripe and net in straps:
                width, x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                if x0 != x1:
                    sys.exit(f"M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].append((x0 / 1000.0, min(y0, y1) / 1000.0, max(y0, y1) / 1000.0))
    return straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py TOP.def")
    straps = m9_straps(sys.argv[1])
    lines = []
    for net, first_y in (("VDD", PITCH_UM / 2), ("VSS", PITCH_UM)):
        columns = sorted({x for x, _, _ in straps[net]})
        if not columns:
            sys.exit(f"no M9 straps of {net} in {sys.argv[1]}")
        used = columns[0::2] if net == "VDD" else columns[1::2]
        points = []
        for x in used:
            for _, y0, y1 in [strap for strap in straps[net] if strap[0] == x]:
                y = first_y
                while y < y1:
                    if y > y0:
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
                    y += PITCH_UM
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"{net}: {len(points)} bumps", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
