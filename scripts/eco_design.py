#!/usr/bin/env python3
"""Design description of the patched copy, with its sources named from the project's root."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.prefix.rstrip("/")


def moved(path):
    if not (pathlib.Path(prefix) / path).exists():
        raise SystemExit(f"eco design: {path} is not in {prefix}")
    return f"{prefix}/{path}"


# The specification stays the project's plan, and the flow its own.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
