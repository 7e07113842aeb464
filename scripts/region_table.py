#!/usr/bin/env python3
"""Placed cell area by region against free area, for the large-cache derivative's floorplan.

The regions are those of the derivative's floorplan plan: the north band of the west arm (above the notch's
south edge, west of it), and the south arm cut at a share of the die's width into its west and east parts.
Free area is each region's area less macros with their halos. Cell area counts standard cells with taps and
ties (no fill, no decap), each by the region that holds its centre, and is split by unit (the first name in
the instance's hierarchy). Flat synthesis names only registers and kept cells into their unit, so a cell
without a unit takes the unit that most of its neighbours have (cells on its nets of at most 32 pins), in
rounds until none changes; cells still without one count as "other". With --check, each region's fill must stay within --max-fill and each planned unit
must have at least --min-share of its cell area in its planned region.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, box_area, clip, overlaps, placed_box, read_def, read_lef, union_area  # noqa: E402

# The plan's regions and the units planned in each (architecture note, derivative's floorplan table)
REGIONS = ("north band", "south arm west", "south arm east")
PLAN = {
    "u_detector": "north band",
    "u_matcher": "north band",
    "u_fitter": "south arm west",
    "u_model_table": "south arm west",
    "u_warp": "south arm east",
    "u_output": "south arm east",
}


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name.replace("\\", ""))
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--notch", type=float, nargs=2, default=(0.50, 0.45), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--split", type=float, default=0.40, help="share of the width where the south arm's west part ends")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--max-fill", type=float, default=70.0, help="bound on a region's fill in percent")
    parser.add_argument("--min-share", type=float, default=60.0, help="least share of a planned unit in its region, percent")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out")
    options = parser.parse_args()
    try:
        _, _, macros = read_lef(options.lef)
        design = read_def(options.def_file)
    except (OSError, CheckError, ValueError, IndexError) as error:
        print("region_table: FAIL, %s" % error)
        return 1

    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    notch_x = x1 - options.notch[0] * (x1 - x0)
    notch_y = y1 - options.notch[1] * (y1 - y0)
    split_x = x0 + options.split * (x1 - x0)
    boxes = {
        "north band": (x0, notch_y, notch_x, y1),
        "south arm west": (x0, y0, split_x, notch_y),
        "south arm east": (split_x, y0, x1, notch_y),
    }

    units = {name: unit_of(name) for name in design["components"]}
    neighbours = {}
    for net, connections in design["nets"].items():
        members = [instance for instance, _ in connections if instance in units]
        if 2 <= len(members) <= 32:
            for instance in members:
                neighbours.setdefault(instance, []).extend(member for member in members if member != instance)
    for _ in range(50):
        changed = {}
        for name, unit in units.items():
            if unit != "other":
                continue
            votes = {}
            for other in neighbours.get(name, []):
                if units[other] != "other":
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                changed[name] = max(sorted(votes), key=lambda candidate: votes[candidate])
        if not changed:
            break
        units.update(changed)

    halos = []
    cells = {region: {} for region in REGIONS}
    outside = 0.0
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        master = macros.get(component["master"])
        if master is None:
            print("region_table: FAIL, cell %s of %s is in no LEF given" % (component["master"], name))
            return 1
        box = placed_box(component, macros)
        if master["class"].startswith("BLOCK"):
            halos.append((box[0] - options.halo, box[1] - options.halo, box[2] + options.halo, box[3] + options.halo))
            continue
        if not master["class"].startswith("CORE") or master["class"] == "CORE SPACER" or master["name"].startswith("DECAP"):
            continue
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region in REGIONS:
            bx = boxes[region]
            if bx[0] <= cx < bx[2] and bx[1] <= cy < bx[3]:
                unit = units[name]
                cells[region][unit] = cells[region].get(unit, 0.0) + box_area(box)
                break
        else:
            outside += box_area(box)

    lines = ["Placed cell area by region against free area (%s)" % options.def_file,
             "Regions: north band x %.1f to %.1f, y %.1f to %.1f; south arm west x %.1f to %.1f and east x %.1f to %.1f, "
             "y %.1f to %.1f" % (x0, notch_x, notch_y, y1, x0, split_x, split_x, x1, y0, notch_y),
             "",
             "%-16s %10s %10s %6s  %s" % ("region", "free um2", "cells um2", "fill", "largest units (um2)")]
    problems = []
    for region in REGIONS:
        bx = boxes[region]
        blocked = union_area([clip(h, bx) for h in halos if overlaps(h, bx)])
        free = box_area(bx) - blocked
        total = sum(cells[region].values())
        fill = 100.0 * total / free
        top = sorted(cells[region].items(), key=lambda item: -item[1])
        lines.append("%-16s %10.0f %10.0f %5.1f%%  %s" % (region, free, total, fill,
                     ", ".join("%s %.0f" % (unit, area) for unit, area in top[:6])))
        if fill > options.max_fill:
            problems.append("%s is %.1f%% full, over %.1f%%" % (region, fill, options.max_fill))
    if outside > 0:
        problems.append("%.0f um2 of cells lie in no region" % outside)
    lines += ["", "%-16s %10s  %s" % ("unit", "cells um2", "share by region (planned region first)")]
    units = sorted({unit for region in REGIONS for unit in cells[region]},
                   key=lambda unit: -sum(cells[region].get(unit, 0.0) for region in REGIONS))
    for unit in units:
        total = sum(cells[region].get(unit, 0.0) for region in REGIONS)
        planned = PLAN.get(unit)
        order = ([planned] if planned else []) + [region for region in REGIONS if region != planned]
        shares = ["%s %.0f%%" % (region, 100.0 * cells[region].get(unit, 0.0) / total) for region in order]
        lines.append("%-16s %10.0f  %s%s" % (unit, total, "; ".join(shares), "" if planned else " (no planned region)"))
        if planned and 100.0 * cells[planned].get(unit, 0.0) / total < options.min_share:
            problems.append("%s has %.0f%% of its cells in the %s, under %.0f%%" % (
                unit, 100.0 * cells[planned].get(unit, 0.0) / total, planned, options.min_share))
    if options.check:
        lines.append("")
        lines += ["FAIL  " + problem for problem in problems]
        lines.append("region_table: %s (regions within %.0f%% full, planned units at least %.0f%% in their region)" % (
            "FAIL" if problems else "PASS", options.max_fill, options.min_share))
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if options.check and problems else 0


if __name__ == "__main__":
    sys.exit(main())
