#!/usr/bin/env python3
"""Sort the endpoints written by flow/timing_paths.tcl into path classes.

Each endpoint's worst path falls into the first class whose rule matches its start or end. For each
class the report gives the endpoints below the window's bound and below 0 ps, the worst slack, and for
the worst path its cell and wire delay, the capture-minus-launch clock skew and the slack that the path
would have without that skew, with the term of the data path that dominates: wire where wires take
over 20% of the data delay, cell delay otherwise. A path from a port has no launch clock, so no skew.
"""
import argparse
import re
import sys

# (class, rule on the start and end names); the first match wins.
CLASSES = [
    ("port paths", lambda s, e: "/" not in s or "/" not in e),
    ("SRAM reads", lambda s, e: ".u_macro/" in s),
    # The load stream's hops: into its first stage, between its stages, out of its second, and within one
    ("load stream: into u_load_near", lambda s, e: "u_load_near." in e and "u_load_near." not in s),
    ("load stream: u_load_near to u_load_far", lambda s, e: "u_load_near." in s and "u_load_far." in e),
    ("load stream: out of u_load_far", lambda s, e: "u_load_far." in s and "u_load_far." not in e),
    ("load stream: within a stage", lambda s, e: re.search(r"u_load_(near|far)\.", s + " " + e) is not None),
    ("registered output ready, stall fan-out", lambda s, e: "stall" in s),
    ("shear-parameter broadcast",
     lambda s, e: re.search(r"\.(bc|slot)_(alpha|beta|gamma|delta)", s) is not None),
    ("fitter multiplier and accumulator", lambda s, e: "u_fitter.u_solver.u_mac." in e),
    ("warp lanes' multiply-add trees", lambda s, e: re.search(r"u_warp\.u_[hv]group", e) is not None),
    ("fitter divider, scorer and control", lambda s, e: e.startswith("u_fitter.")),
    ("warp control, fetch and load", lambda s, e: e.startswith("u_warp.")),
    ("others", lambda s, e: True),
]


def read(path):
    header = {}
    rows = []
    count = None
    with open(path) as handle:
        columns = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# endpoints "):
                count = int(line.split()[2])
                continue
            if line.startswith("# worst_setup_ps "):
                header["worst_setup_ps"] = line.split()[2]
                continue
            if line.startswith("# sdc "):
                header["source"] = line[2:]
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                continue
            if len(fields) != len(columns):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for key in ("slack_ps", "data_ps", "cell_ps", "wire_ps"):
                row[key] = float(row[key])
            # A port start has no launch clock and a path under set_max_delay no capture clock, so
            # neither has a skew.
            for key in ("launch_ps", "capture_ps", "skew_ps"):
                row[key] = None if row[key] == "-" else float(row[key])
            rows.append(row)
    if columns is None or count is None or "worst_setup_ps" not in header:
        sys.exit(f"{path}: incomplete report (no header, worst slack or endpoint count)")
    if count != len(rows):
        sys.exit(f"{path}: {len(rows)} endpoint lines, but the report counts {count}")
    return header, rows


def dominant(row):
    if row["data_ps"] > 0 and row["wire_ps"] / row["data_ps"] > 0.2:
        return "wire"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--window", type=float, required=True, help="the report's slack bound, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    header, rows = read(args.report)
    by_class = {name: [] for name, _ in CLASSES}
    for row in rows:
        for name, rule in CLASSES:
            if rule(row["start"], row["end"]):
                by_class[name].append(row)
                break
    if "source" not in header:
        sys.exit(f"{args.report}: no line naming the constraints and layout")
    lines = [f"# from {args.report}: {header['source']}",
             f"# worst setup {float(header['worst_setup_ps']):.2f} ps; endpoints below {args.window:g} ps: {len(rows)}, "
             f"below 0: {sum(r['slack_ps'] < 0 for r in rows)}",
             "\t".join(["class", "below_window", "failing", "worst_ps", "cell_ps", "wire_ps", "skew_ps",
                        "without_skew_ps", "dominant", "worst_start", "worst_end"])]
    for name, _ in CLASSES:
        members = by_class[name]
        failing = sum(r["slack_ps"] < 0 for r in members)
        if not members:
            lines.append("\t".join([name, "0", "0"] + ["-"] * 8))
            continue
        worst = min(members, key=lambda r: r["slack_ps"])
        lines.append("\t".join([name, str(len(members)), str(failing), f"{worst['slack_ps']:.2f}",
                                f"{worst['cell_ps']:.1f}", f"{worst['wire_ps']:.1f}",
                                "-" if worst["skew_ps"] is None else f"{worst['skew_ps']:.1f}",
                                "-" if worst["skew_ps"] is None else f"{worst['slack_ps'] - worst['skew_ps']:.1f}",
                                dominant(worst), worst["start"], worst["end"]]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
