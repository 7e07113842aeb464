#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap

CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


def read_session(path):
    values = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("mode", "corner", "sdc", "spef"):
            values[words[0]] = words[1]
        elif len(words) == 3 and words[0] in CHECKS and re.fullmatch(r"-?\d+\.\d+", words[1]):
            values[words[0]] = (float(words[1]), words[2])
        else:
            raise CheckError("%s: unreadable line: %s" % (path, line))
    missing = [key for key in ("mode", "corner", "sdc", "spef") + CHECKS if key not in values]
    if missing:
        raise CheckError("%s gives no %s" % (path, ", ".join(missing)))
    return values


def read_signoff(path, layout_def):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise CheckError("%s is missing: the sign-off must run on this layout first" % path)
    except ValueError as error:
        raise CheckError("%s is no JSON: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise CheckError("%s has no figures or no inputs" % path)
    with open(layout_def, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    # The sign-off may have read the same DEF under another path (the ECO's views read a copy of it), so
    # the content decides.
    if layout_def in inputs:
        if inputs[layout_def] != digest:
            raise CheckError("%s holds the figures of another layout: %s has changed since" % (path, layout_def))
    elif not any(name.endswith(".def") and value == digest for name, value in inputs.items()):
        raise CheckError("%s lists no DEF with the content of %s among its inputs" % (path, layout_def))
    return figures, report.get("verdict", "none")


def signoff_figure(figures, path, check, mode, corner):
    key = "%s_slack_%s_%s_ns" % (check, mode, corner.upper())
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CheckError("%s gives no number for %s" % (path, key))
    return value * 1000.0


def main():
    parser = argparse.ArgumentParser(description="Worst slack from the hand-off views against sign-off's.")
    parser.add_argument("sessions", nargs="+", help="reports of the sessions, one for each mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="layout_def", required=True, help="the layout, as report.json names it")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        figures, verdict = read_signoff(options.signoff, options.layout_def)
        sessions = {}
        for path in options.sessions:
            values = read_session(path)
            key = (values["mode"], values["corner"])
            if key in sessions:
                raise CheckError("%s and %s are both of %s at %s" % (sessions[key]["path"], path, *key))
            values["path"] = path
            sessions[key] = values
        wanted = [(mode, corner) for mode in options.modes for corner in options.corners]
        missing = [key for key in wanted if key not in sessions]
        if missing:
            raise CheckError("no session of %s" % ", ".join("%s at %s" % key for key in missing))
        extra = [key for key in sessions if key not in wanted]
        if extra:
            raise CheckError("sessions of no listed mode and corner: %s"
                             % ", ".join("%s at %s" % key for key in extra))

        rows = []
        failures = []
        for mode, corner in wanted:
            values = sessions[(mode, corner)]
            for check in CHECKS:
                handoff, endpoint = values[check]
                signoff = signoff_figure(figures, options.signoff, check, mode, corner)
                difference = handoff - signoff
                note = ""
                if abs(difference) > options.tolerance:
                    note = "FAIL: over %.1f ps" % options.tolerance
                    failures.append("%s %s %s %+.2f ps" % (mode, corner.upper(), check, difference))
                rows.append((mode, corner.upper(), check, "%.2f" % handoff, "%.2f" % signoff, "%+.2f" % difference,
                             endpoint, note))
    except (CheckError, OSError) as error:
        print("handoff-check: FAIL: %s" % error, file=sys.stderr)
        return 1

    sources = sorted({(values["sdc"], values["spef"]) for values in sessions.values()})
    note = ("Each session read the released netlist and %s with one corner's Liberty and the constraints %s. "
            "Sign-off: %s (verdict %s) of %s. Worst slack in ps; the endpoint is the session's."
            % (" and ".join(sorted({spef for _, spef in sources})), ", ".join(sdc for sdc, _ in sources),
               options.signoff, verdict, options.layout_def))
    header = ("Mode", "Corner", "Check", "Hand-off", "Sign-off", "Difference", "Hand-off endpoint", "Note")
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Hand-off constraints against sign-off", "-------------------------------------", ""]
    lines += textwrap.wrap(note, 100) + ["", rule]
    lines.append("  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip())
    lines.append(rule)
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    judged = len(rows)
    if failures:
        lines.append("handoff-check: FAIL: %d of %d figures over %.1f ps: %s"
                     % (len(failures), judged, options.tolerance, "; ".join(failures)))
    else:
        lines.append("handoff-check: PASS: %d of %d figures within %.1f ps" % (judged, judged, options.tolerance))
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
