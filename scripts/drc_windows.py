#!/usr/bin/env python3
"""The kit's DRC deck on sampled windows of a GDS, as a stand-in check.

The sign-off's own DRC of the top cannot end on this machine (its process
outgrows the memory with the markers of the whole die), so this check runs
the flow's KLayout deck for ASAP7 on windows of the top's GDS and fails on
any rule outside the allowed list. Each window is cut out with a margin on
every side, and only markers that lie wholly inside the window proper are
counted: a cut leaves slivers of wire at its edge that break width rules
where the layout does not.

    python3 scripts/drc_windows.py --gds build/sbuf_top/final.gds --top sbuf_top \
        --allow scripts/drc_allowed.txt --out build/own_checks/drc_windows \
        --windows 36 --seed 1 --jobs 3 [--spine 141.0:314.0] [--inject M4]

The deck's latch-up rule ACTIVE.LUP.1 looks 30 um around each device for a
tap, which a narrow cut leaves out: where a window breaks it, that window is
checked again cut with a margin of 32 um (--confirm-margin), and only what
the wide cut still shows inside the window fails. Every other rule outside
the allowed list fails at once.

Windows are drawn at random (seeded) over the die; with --spine LOW:HIGH
half of them lie in that band of y, where the top's own cells and wires are.
--inject M4 adds a 30 nm wide M4 bar in the first window, for the fault run;
--inject LUP adds an n-type device (active, gate, n-select) with no tap in
reach, for the fault run of the wide-margin pass, whose window --at X,Y puts
over an SRAM, which the GDS leaves empty. Repeated, --at places the first
windows in turn, as the check of the M7 bands over the partitions does.
--layers keeps only the given GDS layers in each window (that check keeps
M6 to M8 and their vias, which the bands' edit alone touched), and
--inject M7 adds a 20 nm wide M7 bar for its fault run.
The verdict line is DRC WINDOWS PASS or DRC WINDOWS FAIL; a window whose
deck run fails or writes no report fails the check.
"""
import argparse
import collections
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
M4 = (40, 0)
M7 = (70, 0)
ACTIVE, GATE, NSELECT = (11, 0), (7, 0), (12, 0)
# Rules of the deck that look further than a window's margin: ACTIVE.LUP.1
# sizes each device's active by 30 um to find a tap. Every other rule of the
# deck reaches under 1 um.
LONG_REACH = {"ACTIVE.LUP.1"}


def read_allowed(path):
    allowed = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            rule, _, reason = line.partition(" ")
            allowed[rule] = reason.strip()
    return allowed


def pick_windows(die, count, size, margin, seed, spine):
    rnd = random.Random(seed)
    boxes = []
    lo_x, hi_x = die.left + margin, die.right - margin - size
    for k in range(count):
        if spine and k % 2 == 0:
            lo_y, hi_y = spine[0], spine[1] - size
        else:
            lo_y, hi_y = die.bottom + margin, die.top - margin - size
        x = round(rnd.uniform(lo_x, hi_x), 3)
        y = round(rnd.uniform(lo_y, hi_y), 3)
        boxes.append(db.DBox(x, y, x + size, y + size))
    return boxes


def cut(layout, top, box, margin, path, inject, layers=None):
    region = box.enlarged(margin, margin).to_itype(layout.dbu)
    index = layout.clip(top.cell_index(), region)
    clip = layout.cell(index)
    x, y = box.center().x, box.center().y
    if inject == "M4":
        bar = db.DBox(x, y, x + 0.030, y + 0.024)
        clip.shapes(layout.layer(*M4)).insert(bar.to_itype(layout.dbu))
    elif inject == "M7":
        bar = db.DBox(x, y, x + 0.020, y + 0.300)
        clip.shapes(layout.layer(*M7)).insert(bar.to_itype(layout.dbu))
    elif inject == "LUP":
        for layer, shape in ((ACTIVE, db.DBox(x, y, x + 0.216, y + 0.108)), (GATE, db.DBox(x + 0.097, y - 0.05, x + 0.119, y + 0.158)),
                             (NSELECT, db.DBox(x - 0.05, y - 0.1, x + 0.266, y + 0.208))):
            clip.shapes(layout.layer(*layer)).insert(shape.to_itype(layout.dbu))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(index)
    if layers:
        options.deselect_all_layers()
        for info in layout.layer_infos():
            if (info.layer, info.datatype) in layers:
                options.add_layer(layout.layer(info), info)
    clip.name = top.name
    layout.write(path, options)
    layout.prune_cell(index, -1)  # the clip and its own clipped cells; cells the die still uses stay


def flat_deck(folder):
    """A run-time copy of the flow's deck that checks a window flat on one thread.

    The deck as shipped runs hierarchically in 1 mm tiles on 8 threads; on a
    window flat mode is quick, and reads wires and via cells merged, as they
    are drawn. Only those four set-up lines change; a deck that lacks any of
    them is refused, so that a changed deck is seen.
    """
    text = open(DECK).read()
    edits = [(r"(?m)^tiles\(1000\.um\)$", "# tiles: flat"), (r"(?m)^tile_borders\(1\.um\)$", "# tile borders: flat"),
             (r"(?m)^deep$", "flat"), (r"(?m)^threads\(8\)$", "threads(1)")]
    for pattern, repl in edits:
        text, count = re.subn(pattern, repl, text)
        if count != 1:
            sys.exit(f"DRC WINDOWS FAIL: {DECK} has no single line matching {pattern}")
    path = os.path.join(folder, "deck_flat.lydrc")
    with open(path, "w") as f:
        f.write(text)
    return path


def run_deck(deck, gds, report, log):
    with open(log, "w") as out:
        done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                              stdout=out, stderr=subprocess.STDOUT)
    return done.returncode


def markers(report):
    """(rule, box) of each marker of a report; a category with a blank name takes the rule named in its text."""
    tree = ET.parse(report).getroot()
    names = {}
    for cat in tree.iter("category"):
        name, desc = cat.findtext("name"), cat.findtext("description")
        if name is not None:
            key = name.strip("'")
            names[key] = key.strip() or (desc or "").split(" : ", 1)[0].strip()
    found = []
    items = tree.find("items")
    for item in (items if items is not None else []):
        key = (item.findtext("category") or "").strip("'")
        rule = names.get(key, key).strip()
        value = item.findtext("values/value")
        if not rule or not value:
            raise ValueError(f"{report}: a marker has no rule or no shape")
        pts = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[0-9.]+,-?[0-9.]+", value)]
        if not pts:
            raise ValueError(f"{report}: a marker of {rule} has a shape that can't be read: {value[:60]}")
        xs, ys = [p[0] for p in pts], [p[1] for p in pts]
        found.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--allow", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--windows", type=int, default=36)
    ap.add_argument("--size", type=float, default=10.0)
    ap.add_argument("--margin", type=float, default=2.0)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--jobs", type=int, default=3)
    ap.add_argument("--confirm-margin", type=float, default=32.0)
    ap.add_argument("--spine")
    ap.add_argument("--inject")
    ap.add_argument("--layers", help="GDS layers to keep, as L/D,L/D: the rest is left out of every window")
    ap.add_argument("--at", action="append", default=[],
                    help="X,Y: a window's lower left corner in um, in place of a drawn one; "
                         "repeated, it places the first windows in turn")
    ap.add_argument("--reuse", action="store_true", help="keep the reports of windows already checked in --out")
    args = ap.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    allowed = read_allowed(args.allow)
    spine = tuple(map(float, args.spine.split(":"))) if args.spine else None
    layers = {tuple(map(int, item.split("/"))) for item in args.layers.split(",")} if args.layers else None

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"DRC WINDOWS FAIL: {args.gds} has no cell {args.top}")
    die = top.dbbox()
    boxes = pick_windows(die, args.windows, args.size, args.margin, args.seed, spine)
    if len(args.at) > len(boxes):
        sys.exit(f"DRC WINDOWS FAIL: {len(args.at)} places given for {len(boxes)} windows")
    for k, place in enumerate(args.at):
        x, y = map(float, place.split(","))
        boxes[k] = db.DBox(x, y, x + args.size, y + args.size)
    jobs = []
    todo = []
    for k, box in enumerate(boxes):
        gds = os.path.join(args.out, f"window{k}.gds")
        job = (k, box, gds, os.path.join(args.out, f"window{k}.lyrdb"), os.path.join(args.out, f"window{k}.log"))
        jobs.append(job)
        if args.reuse and os.path.exists(job[3]):
            continue
        for stale in job[2:4]:
            if os.path.exists(stale):
                os.remove(stale)
        cut(layout, top, box, args.margin, gds, args.inject if k == 0 else None, layers)
        todo.append(job)
    del layout

    deck = flat_deck(args.out)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        ran = dict(zip((j[0] for j in todo), pool.map(lambda j: run_deck(deck, j[2], j[3], j[4]), todo)))
    codes = [ran.get(j[0], 0) for j in jobs]

    failed = 0
    counted = collections.Counter()
    at_edge = collections.Counter()
    suspects = collections.defaultdict(set)
    direct = collections.defaultdict(list)
    for (k, box, gds, report, log), code in zip(jobs, codes):
        if code != 0 or not os.path.exists(report):
            print(f"FAIL  window{k} {box}: the deck exited {code} or wrote no report; see {log}")
            failed += 1
            continue
        try:
            found = markers(report)
        except ValueError as err:
            print(f"FAIL  window{k}: {err}")
            failed += 1
            continue
        for rule, where in found:
            if box.contains(where.p1) and box.contains(where.p2):
                counted[rule] += 1
                if rule not in allowed and rule in LONG_REACH:
                    suspects[k].add(rule)
                elif rule not in allowed:
                    direct[rule].append(f"window{k} {where}")
            else:
                at_edge[rule] += 1
    print(f"windows: {len(jobs)} of {args.size} um with {args.margin} um margins, seed {args.seed}, "
          f"die {die}; deck {DECK}, run flat on one thread ({deck})")
    for k, box, *_ in jobs:
        print(f"  window{k} {box}")
    for rule in sorted(set(counted) | set(at_edge)):
        verdict = "allowed" if rule in allowed else "NOT ALLOWED"
        print(f"{rule}: {counted[rule]} markers inside the windows, {at_edge[rule]} in the margins (not counted); {verdict}")

    for rule in sorted(direct):
        print(f"FAIL  rule {rule}: {len(direct[rule])} markers, e.g. {'; '.join(direct[rule][:3])}")
        failed += 1

    # The long-reaching rule, again with the wide margin.
    if suspects:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        confirm = []
        for k in sorted(suspects):
            box = jobs[k][1]
            gds = os.path.join(args.out, f"wide{k}.gds")
            cut(layout, top, box, args.confirm_margin, gds, args.inject if k == 0 else None, layers)
            confirm.append((k, box, gds, os.path.join(args.out, f"wide{k}.lyrdb"), os.path.join(args.out, f"wide{k}.log")))
        del layout
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            codes = list(pool.map(lambda j: run_deck(deck, j[2], j[3], j[4]), confirm))
        for (k, box, gds, report, log), code in zip(confirm, codes):
            if code != 0 or not os.path.exists(report):
                print(f"FAIL  wide cut of window{k} {box}: the deck exited {code} or wrote no report; see {log}")
                failed += 1
                continue
            still = collections.defaultdict(list)
            for rule, where in markers(report):
                if rule in suspects[k] and box.contains(where.p1) and box.contains(where.p2):
                    still[rule].append(where)
            for rule in sorted(suspects[k]):
                if still[rule]:
                    print(f"FAIL  rule {rule}: {len(still[rule])} markers in window{k} with a {args.confirm_margin} um margin, "
                          f"e.g. {'; '.join(str(w) for w in still[rule][:3])}")
                    failed += 1
                else:
                    print(f"note  rule {rule}: its markers in window{k} are gone with a {args.confirm_margin} um margin "
                          f"(the narrow cut left out what the rule looks for)")
    print("DRC WINDOWS " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
