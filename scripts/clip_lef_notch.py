#!/usr/bin/env python3
import argparse
import re
import sys

# The abstract writer blocks every layer over the part of the bounding box that lies outside the
# die, which would keep the reference cache out of the notch. This takes the notch out of every
# blockage. The kit's technology LEF has no OVERLAP layer, so the L itself cannot be drawn.


class ClipError(Exception):
    pass


def read_notch(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise ClipError("%s has no UNITS or DIEAREA" % def_path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 6:
        raise ClipError("the die area has %d corners, not the 6 of an L" % len(points))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if left < x < right and bottom < y < top]
    if len(inner) != 1 or (right, top) in points:
        raise ClipError("the die area is not a box less its northeast corner")
    notch_x, notch_y = inner[0]
    return (left, bottom, right, top), (notch_x, notch_y, right, top)


def overlaps(box, notch):
    return box[2] > notch[0] and box[0] < notch[2] and box[3] > notch[1] and box[1] < notch[3]


def subtract(box, notch):
    """Parts of box outside the notch, which holds the box's northeast corner."""
    if not overlaps(box, notch):
        return [box]
    parts = []
    if box[0] < notch[0]:
        parts.append((box[0], box[1], notch[0], box[3]))
    if box[1] < notch[1]:
        parts.append((max(box[0], notch[0]), box[1], box[2], notch[1]))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def clip(lines, notch):
    output = []
    section = None
    removed = 0
    added = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:2] == ["END", "MACRO"] or (words[:1] == ["END"] and len(words) == 2 and section == "pin"):
            section = None
        rect = re.match(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$", line)
        if section == "obs" and words[:1] == ["POLYGON"]:
            raise ClipError("a blockage is a polygon, which this script does not clip: %s" % line.strip())
        if rect and section == "obs":
            box = tuple(float(value) for value in rect.group(2, 3, 4, 5))
            parts = subtract(box, notch)
            if parts != [box]:
                removed += 1
                added += len(parts)
                for part in parts:
                    output.append("%sRECT  %s %s %s %s ;" % ((rect.group(1),) + tuple("%.3f" % value for value in part)))
                continue
        elif rect and section == "pin":
            box = tuple(float(value) for value in rect.group(2, 3, 4, 5))
            if overlaps(box, notch):
                raise ClipError("a pin shape lies in the notch: %s" % line.strip())
        output.append(line)
    return output, removed, added


def main():
    parser = argparse.ArgumentParser(description="Take the die's notch out of an abstract LEF's blockages.")
    parser.add_argument("--def", dest="def_path", required=True, help="finished DEF with the L as its die area")
    parser.add_argument("--lef", required=True, help="abstract LEF as written")
    parser.add_argument("--out", required=True, help="LEF to write")
    options = parser.parse_args()
    try:
        bbox, notch = read_notch(options.def_path)
        with open(options.lef) as handle:
            lines = handle.read().splitlines()
        size = [line for line in lines if line.split()[:1] == ["SIZE"]]
        if not size:
            raise ClipError("%s has no SIZE" % options.lef)
        width, height = (float(value) for value in re.findall(r"[\d.]+", size[0])[:2])
        if abs(width - (bbox[2] - bbox[0])) > 1e-3 or abs(height - (bbox[3] - bbox[1])) > 1e-3:
            raise ClipError("the LEF's size %s x %s is not the die's bounding box" % (width, height))
        output, removed, added = clip(lines, notch)
        left = [line for line in output if re.match(r"^\s*RECT", line)]
    except ClipError as error:
        print("clip_lef_notch: FAIL: %s" % error, file=sys.stderr)
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("clip_lef_notch: notch x %.3f to %.3f, y %.3f to %.3f: %d blockage shapes cut into %d, %d shapes in all"
          % (notch[0], notch[2], notch[1], notch[3], removed, added, len(left)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
