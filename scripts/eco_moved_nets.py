#!/usr/bin/env python3
"""Nets whose wires differ between the ECO's start and final DEF, split by why they changed."""
import argparse
import hashlib


def net_wires(path):
    """Digest of each signal net's routing in a DEF's NETS section."""
    wires = {}
    in_nets = False
    name = None
    digest = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                digest = hashlib.md5()
            elif name is not None and ("ROUTED" in stripped or stripped.startswith("NEW ")):
                digest.update(stripped.encode())
            if name is not None and stripped.endswith(";"):
                wires[name] = digest.hexdigest()
                name = None
    if not in_nets:
        raise SystemExit(f"eco moved nets: {path} has no NETS section")
    return wires


def names(path):
    with open(path) as text:
        return {line.strip() for line in text if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", nargs="+", required=True, help="lists of the nets that the ECO's steps changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = net_wires(args.start)
    final = net_wires(args.final)
    # DEF escapes brackets in names; the step lists hold odb's names, which the DEF writes the same way.
    asked = set()
    for path in args.touched:
        asked |= names(path)
    new = sorted(n for n in final if n not in start)
    gone = sorted(n for n in start if n not in final)
    changed = sorted(n for n in final if n in start and final[n] != start[n])
    unasked = [n for n in changed if n not in asked]
    with open(args.out, "w") as out:
        out.write(f"start {args.start}: {len(start)} nets\n")
        out.write(f"final {args.final}: {len(final)} nets\n")
        out.write(f"new nets: {len(new)}\n")
        out.write(f"nets removed: {len(gone)}\n")
        out.write(f"start nets with other wires: {len(changed)}, of which {len(changed) - len(unasked)} touched by "
                  f"the ECO's edits or repair and {len(unasked)} moved by the router on its own\n")
        for net in unasked:
            out.write(f"  {net}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
