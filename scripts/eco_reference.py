#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


class CheckError(Exception):
    pass


def read_latencies(path):
    corner = None
    latencies = {}
    with open(path) as handle:
        for line in handle.read().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "corner" and corner is None:
                corner = words[1]
                continue
            try:
                pin, early, late = words
                latencies[pin] = (float(early), float(late))
            except ValueError:
                raise CheckError("%s: unreadable line: %s" % (path, line))
    if corner is None or not latencies:
        raise CheckError("%s gives no corner or no register" % path)
    return corner, latencies


def read_targets(path, corners):
    targets = {}
    with open(path) as handle:
        for line in handle.read().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in corners or words[0] in targets:
                raise CheckError("%s: unreadable line: %s" % (path, line))
            targets[words[0]] = words[1]
    missing = [corner for corner in corners if corner not in targets]
    if missing:
        raise CheckError("%s names no register for %s" % (path, ", ".join(missing)))
    return targets


def errors(pin, latencies, targets):
    """Early and late latency of a pin less its corner's target, for each corner in turn."""
    values = []
    for corner, table in latencies.items():
        if pin not in table:
            raise CheckError("%s is no register clock pin at %s" % (pin, corner))
        target = table[targets[corner]]
        values += [table[pin][0] - target[0], table[pin][1] - target[1]]
    return values


def main():
    parser = argparse.ArgumentParser(description="Port budget reference of the ECO's hand-off constraints.")
    parser.add_argument("latencies", nargs="+", help="a corner's register latencies, one file per corner")
    parser.add_argument("--targets", required=True, help="sign-off's reference register for each corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="the written constraints, rewritten in place")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", default="eco-reference", help="name that the messages begin with")
    options = parser.parse_args()

    try:
        latencies = {}
        for path in options.latencies:
            corner, table = read_latencies(path)
            if corner in latencies:
                raise CheckError("two files of corner %s" % corner)
            latencies[corner] = table
        targets = read_targets(options.targets, latencies)
        for corner, pin in targets.items():
            if pin not in latencies[corner]:
                raise CheckError("%s names %s, which is no register clock pin at %s" % (options.targets, pin, corner))

        # CHOICE
        pins = sorted(set.intersection(*(set(table) for table in latencies.values())))
        scored = sorted((max(abs(value) for value in errors(pin, latencies, targets)), pin) for pin in pins)
        worst, chosen = scored[0]
        if worst > options.tolerance:
            raise CheckError("no register lies within %.2f ps of the targets (best %s, %.3f ps)"
                             % (options.tolerance, chosen, worst))

        # CONSTRAINTS
        written = {}
        for path in options.sdc:
            with open(path) as handle:
                text = handle.read()
            found = set(REFERENCE.findall(text))
            if not found:
                raise CheckError("%s has no -reference_pin" % path)
            if len(found) > 1:
                raise CheckError("%s names several reference pins: %s" % (path, ", ".join(sorted(found))))
            written[path] = (found.pop(), text)
        former = sorted({pin for pin, _ in written.values()})
    except (CheckError, OSError) as error:
        print("%s: FAIL: %s" % (options.label, error), file=sys.stderr)
        return 1

    # The register of the session with both corners loaded gives way to the chosen one. A file that
    # already names it is left as it is, so that its date stays.
    note = "# Port budgets count from %s, picked by scripts/eco_reference.py.\n" % chosen
    for path, (pin, text) in written.items():
        if pin == chosen and note in text:
            continue
        text = REFERENCE.sub(lambda match: "-reference_pin [get_pins {%s}]" % chosen, text)
        lines = text.splitlines(keepends=True)
        lines = [line for line in lines if not line.startswith("# Port budgets count from ")]
        lines.insert(1, note)
        with open(path, "w") as handle:
            handle.write("".join(lines))

    # REPORT
    corners = list(latencies)
    rows = []
    named = [("target " + corner.upper(), targets[corner]) for corner in corners]
    named += [("chosen", chosen)] + [("written", pin) for pin in former if pin != chosen]
    for role, pin in named:
        values = errors(pin, latencies, targets)
        cells = []
        for index, corner in enumerate(corners):
            early, late = latencies[corner][pin]
            cells += ["%.2f" % early, "%.2f" % late, "%+.2f" % values[2 * index], "%+.2f" % values[2 * index + 1]]
        rows.append([role, pin] + cells)
    header = ["Role", "Clock pin"]
    for corner in corners:
        header += ["%s early" % corner.upper(), "%s late" % corner.upper(), "Error", "Error"]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = ("Sign-off reads the constraints one corner at a time, and at each corner they count the port budgets "
            "from the register nearest that corner's mean arrival (the targets, from %s). The hand-off constraints "
            "can name one register for every corner, so they name the register whose early and late latency at "
            "each corner lie nearest the target's, of %d registers. Latencies and errors in ps, from %s."
            % (options.targets, len(pins), ", ".join(options.latencies)))
    lines = ["Port budget reference of the hand-off constraints", "=" * 49, ""] + textwrap.wrap(text, 100)
    lines += ["", rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "%s: %s, worst error %.2f ps (within %.2f), written into %s"
              % (options.label, chosen, worst, options.tolerance, ", ".join(options.sdc))]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
