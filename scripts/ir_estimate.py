#!/usr/bin/env python3
"""Estimate the top's static drop at each partition from its M7 grid.

The sign-off's drop analysis draws a partition's whole current into its M6
supply pins at the middle x of its outline, as one node, and feeds the top
at the points of signoff/sbuf_top.sources.toml. This script builds the same
resistor network for one partition at a time (the partition's pin stripes,
the top's M7 straps over it with a via array at every crossing of the same
net, and the feed points held at the supply) and solves it, so that a grid
change can be judged in seconds before a new sign-off run. It is an
estimate and gives no verdict. On the layout of 7d20e2c it gave the
sign-off's VDD figures of all eight partitions (3.35 to 5.65%) within
0.04% of the supply.

    scripts/ir_estimate.py build/sbuf_top/final.def build/sbuf_slice/views/sbuf_slice.lef \
        signoff/sbuf_top.sources.toml [--current-ma 189]
"""
import argparse
import re
import sys
import tomllib

import numpy as np

# Sheet resistance in ohm a square and via resistance in ohm a cut, as the
# sign-off takes them for ASAP7
OHMS_M6 = 0.38
OHMS_M7 = 0.401
OHMS_V6 = 8.2
SUPPLY_V = 0.70
WINDOW_UM = 20.0
NETS = ("VDD", "VSS")


def read_def(path):
    units = None
    blocks = []
    straps = {net: [] for net in NETS}
    cuts = {}
    section = None
    net = None
    comp_re = re.compile(r"^\s+- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+) ;")
    via_re = re.compile(r"^\s+- via6_7_(\d+)_\d+_\d+_\d+\S* .*ROWCOL (\d+) (\d+)")
    wire_re = re.compile(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                if line.startswith("END SPECIALNETS"):
                    break
                section = None
            elif section == "VIAS":
                match = via_re.match(line)
                if match:
                    cuts[int(match.group(1))] = int(match.group(2)) * int(match.group(3))
            elif section == "COMPONENTS":
                match = comp_re.match(line)
                if match and match.group(2) == "sbuf_slice":
                    blocks.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "SPECIALNETS":
                match = re.match(r"^\s+- (\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                match = wire_re.search(line)
                if match and net in straps:
                    width, x, y1 = int(match.group(1)), int(match.group(2)), int(match.group(3))
                    y2 = y1 if match.group(5) == "*" else int(match.group(5))
                    straps[net].append((x / units, width / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None or not blocks or not all(straps.values()):
        sys.exit(f"ir_estimate: {path} lacks its units, partitions or M7 straps")
    blocks = [(name, x / units, y / units, orient) for name, x, y, orient in blocks]
    return blocks, straps, cuts


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    stripes = {}
    for net in NETS:
        start = text.index(f"PIN {net}\n")
        body = text[start:text.index(f"END {net}", start)]
        if set(re.findall(r"LAYER (\S+) ;", body)) != {"M6"}:
            sys.exit(f"ir_estimate: {path} has {net} pins off M6")
        stripes[net] = [tuple(map(float, rect)) for rect in
                        re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)]
    return float(size.group(1)), float(size.group(2)), stripes


def solve(block, size, pins, straps, cuts, feeds, current):
    name, x0, y0, orient = block
    width, height = size
    mid = x0 + width / 2
    y_lo, y_hi = y0 - WINDOW_UM, y0 + height + WINDOW_UM
    rows = []
    for px1, py1, px2, py2 in pins:
        y = y0 + ((py1 + py2) / 2 if orient == "N" else height - (py1 + py2) / 2)
        rows.append((x0 + px1, x0 + px2, y, py2 - py1))
    over = [s for s in straps if x0 <= s[0] <= x0 + width and s[3] > y_lo and s[2] < y_hi]
    nodes, edges, held = {}, [], set()

    def node(key):
        return nodes.setdefault(key, len(nodes))

    for x1, x2, y, w in rows:
        xs = sorted({mid} | {s[0] for s in over if x1 <= s[0] - s[1] / 2 and s[0] + s[1] / 2 <= x2})
        for a, b in zip(xs, xs[1:]):
            edges.append((node(("M6", a, y)), node(("M6", b, y)), OHMS_M6 * (b - a) / w))
        edges.append((node("block"), node(("M6", mid, y)), 1e-6))
    for x, w, s_lo, s_hi in over:
        lo, hi = max(s_lo, y_lo), min(s_hi, y_hi)
        points = sorted(y for fx, y in feeds if abs(fx - x) < 1e-3 and lo <= y <= hi)
        crossings = [y for x1, x2, y, _ in rows if lo <= y <= hi and x1 <= x - w / 2 and x + w / 2 <= x2]
        ys = sorted(set(points) | set(crossings))
        for a, b in zip(ys, ys[1:]):
            edges.append((node(("M7", x, a)), node(("M7", x, b)), OHMS_M7 * (b - a) / w))
        count = cuts.get(round(w * 1000))
        if crossings and not count:
            sys.exit(f"ir_estimate: no V6 array of width {w} um in the DEF")
        for y in crossings:
            edges.append((node(("M6", x, y)), node(("M7", x, y)), OHMS_V6 / count))
        held.update(node(("M7", x, y)) for y in points)
    size_n = len(nodes)
    matrix = np.zeros((size_n, size_n))
    for a, b, ohms in edges:
        matrix[a, a] += 1 / ohms
        matrix[b, b] += 1 / ohms
        matrix[a, b] -= 1 / ohms
        matrix[b, a] -= 1 / ohms
    free = [i for i in range(size_n) if i not in held]
    if not held:
        sys.exit(f"ir_estimate: no feed point reaches {name}")
    load = np.zeros(size_n)
    load[nodes["block"]] = -current
    volts = np.zeros(size_n)
    volts[free] = np.linalg.solve(matrix[np.ix_(free, free)], load[free])
    return -volts[nodes["block"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("lef_path")
    parser.add_argument("sources")
    parser.add_argument("--current-ma", type=float, default=189.0)
    args = parser.parse_args()
    blocks, straps, cuts = read_def(args.def_path)
    width, height, pins = read_lef(args.lef_path)
    with open(args.sources, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    worst = 0.0
    for net in NETS:
        feeds = [(x, y) for layer, x, y in sources[net] if layer == "M7"]
        for block in blocks:
            drop = solve(block, (width, height), pins[net], straps[net], cuts, feeds, args.current_ma / 1000)
            worst = max(worst, drop)
            print(f"{net} {block[0]:9s} {1000 * drop:6.2f} mV {100 * drop / SUPPLY_V:5.2f}%")
    print(f"worst {100 * worst / SUPPLY_V:.2f}% of {SUPPLY_V} V (estimate, no verdict)")


if __name__ == "__main__":
    main()
