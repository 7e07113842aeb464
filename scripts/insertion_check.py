#!/usr/bin/env python3
"""Hold a layout's mean register insertion delay at each corner to a reference figure.

Reads the reports of scripts/port_clock_skew.tcl (one for each corner) and compares the mean insertion
delay that each gives with the reference of its corner. A corner without a report, a report without
the figure, or a figure outside its tolerance fails the check.
"""
import argparse
import re
import sys

CORNER = re.compile(r"^corner (\S+), ")
MEAN = re.compile(r"^insertion delay min ([-0-9.]+) ps, mean ([-0-9.]+) ps, max ([-0-9.]+) ps$")


def read_report(path):
    corner = mean = None
    with open(path) as handle:
        for line in handle.read().splitlines():
            match = CORNER.match(line)
            if match and corner is None:
                corner = match.group(1)
            match = MEAN.match(line)
            if match and mean is None:
                mean = float(match.group(2))
    if corner is None or mean is None:
        raise ValueError("%s gives no corner or no mean insertion delay" % path)
    return corner, mean


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="port-skew reports, one for each corner")
    parser.add_argument("--reference", nargs="+", required=True, metavar="CORNER=PS:TOLERANCE",
                        help="reference mean and tolerance in ps for each corner, e.g. ss=296.7:10")
    parser.add_argument("--label", required=True, help="what the reference figures are")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    failed = False
    references = {}
    for item in options.reference:
        corner, _, rest = item.partition("=")
        value, _, tolerance = rest.partition(":")
        references[corner] = (float(value), float(tolerance))
    measured = {}
    for path in options.reports:
        try:
            corner, mean = read_report(path)
        except (OSError, ValueError) as error:
            lines.append("FAIL  %s" % error)
            failed = True
            continue
        measured[corner] = (mean, path)
    for corner, (reference, tolerance) in references.items():
        if corner not in measured:
            lines.append("FAIL  %s: no report" % corner)
            failed = True
            continue
        mean, path = measured[corner]
        difference = mean - reference
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        failed = failed or verdict == "FAIL"
        lines.append("%s  %s: mean insertion %.1f ps, %s %.1f ps, difference %+.1f ps (tolerance %.1f ps; %s)"
                     % (verdict, corner, mean, options.label, reference, difference, tolerance, path))
    lines.append("insertion-check: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(options.out, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
