#!/usr/bin/env python3
"""Write the supply feed points of an L-shaped outline into a sign-off configuration.

Each rail has a bump array of the given pitch (VDD at x, y = 12.5 + 50k, VSS at 37.5 + 50k, where the grid
puts an M9 strap of that rail under every bump). Every bump site inside the core and outside the notch
becomes a feed point on M9. The points replace the lines between the markers '# FEED POINTS BEGIN' and
'# FEED POINTS END' of the configuration, so the file says which command wrote them. The floorplan check
holds them to the routed DEF's straps.
"""
import argparse
import sys

BEGIN = "# FEED POINTS BEGIN"
END = "# FEED POINTS END"


def points(side, notch, margin, offset, pitch):
    notch_x = side * (1.0 - notch[0])
    notch_y = side * (1.0 - notch[1])
    found = []
    y = offset
    while y <= side - margin:
        x = offset
        while x <= side - margin:
            in_notch = x >= notch_x - margin and y >= notch_y - margin
            if x >= margin and y >= margin and not in_notch:
                found.append((x, y))
            x += pitch
        y += pitch
    return found


def block(side, notch, margin, pitch, command):
    lines = [BEGIN, "# Written by %s; do not edit." % command, "[power.sources]"]
    for net, offset in (("VDD", 12.5), ("VSS", 37.5)):
        entries = ['["M9", %g, %g]' % point for point in points(side, notch, margin, offset, pitch)]
        lines.append("%s = [" % net)
        for start in range(0, len(entries), 5):
            lines.append("  " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="sign-off configuration whose feed points are rewritten")
    parser.add_argument("--side", type=float, required=True, help="side S of the square bounding box, um")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--command", required=True, help="the command to name in the file")
    options = parser.parse_args()
    with open(options.config) as handle:
        lines = handle.read().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        print("feed_points: %s needs one '%s' and one '%s' line" % (options.config, BEGIN, END))
        return 1
    new = lines[:lines.index(BEGIN)] + block(options.side, options.notch, options.core_margin, options.pitch,
                                             options.command) + lines[lines.index(END) + 1:]
    with open(options.config, "w") as handle:
        handle.write("\n".join(new) + "\n")
    print("feed_points: %s rewritten for S = %g um" % (options.config, options.side))
    return 0


if __name__ == "__main__":
    sys.exit(main())
