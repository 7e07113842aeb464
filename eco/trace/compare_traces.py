#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_trace(path):
    lines = [line.rstrip("\n") for line in path.read_text().splitlines() if line.startswith("TRACE ")]
    if not lines:
        raise SystemExit(f"{path}: no TRACE lines")
    return lines


def verdict(path):
    words = [line for line in path.read_text().splitlines() if line.startswith("BENCH ")]
    return words[-1] if words else "no BENCH line"


def first_difference(base, eco):
    for index, (left, right) in enumerate(zip(base, eco)):
        if left != right:
            return index
    if len(base) != len(eco):
        return min(len(base), len(eco))
    return None


def compare(base, eco):
    index = first_difference(base, eco)
    if index is None:
        return None
    count = sum(left != right for left, right in zip(base, eco)) + abs(len(base) - len(eco))
    left = base[index] if index < len(base) else "(trace ended)"
    right = eco[index] if index < len(eco) else "(trace ended)"
    return f"first difference at line {index}, {count} lines differ\n    1.2: {left}\n    eco: {right}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--same", nargs="+", required=True, help="runs whose traces must be equal")
    parser.add_argument("--differ", nargs="*", default=[], help="runs whose traces must differ")
    args = parser.parse_args()

    failed = []
    for run in args.same + args.differ:
        base_log = args.dir / "base" / f"{run}.log"
        eco_log = args.dir / "eco" / f"{run}.log"
        base, eco = read_trace(base_log), read_trace(eco_log)
        outcome = compare(base, eco)
        verdicts = f"1.2 {verdict(base_log)}, eco {verdict(eco_log)}"
        if run in args.same:
            good = outcome is None and verdict(eco_log) == "BENCH PASS" and verdict(base_log) == "BENCH PASS"
            print(f"{run}: {'same' if outcome is None else 'DIFFERENT'}, {len(eco)} cycles ({verdicts})")
        else:
            good = outcome is not None and verdict(eco_log) == "BENCH PASS"
            print(f"{run}: {'differs as it must' if outcome else 'SAME, though it must differ'}, "
                  f"{len(eco)} cycles ({verdicts})")
        if outcome:
            print(f"    {outcome}")
        if not good:
            failed.append(run)

    # A trace with one output bit changed half way must be told apart.
    trace = read_trace(args.dir / "eco" / f"{args.same[0]}.log")
    middle = len(trace) // 2
    altered = list(trace)
    altered[middle] = altered[middle][:-1] + ("1" if altered[middle][-1] != "1" else "0")
    if first_difference(trace, altered) != middle:
        failed.append("self-check")
    print(f"self-check: one bit changed at line {middle} of {args.same[0]} is "
          f"{'found' if first_difference(trace, altered) == middle else 'MISSED'}")

    print(f"eco compare: {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
