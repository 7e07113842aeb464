#!/usr/bin/env python3
"""Rename a block's cell in its hand-off views, and check that a renamed view differs by the name alone.

  rename_cell.py rename KIND FROM_FILE TO_FILE --old gme --new gme_lc [--note TEXT]
  rename_cell.py check  KIND ORIGINAL RENAMED  --old gme --new gme_lc

KIND is one of lef, lib, sdc, v, spef and gds. Each kind names its cell at fixed places: the LEF's MACRO,
FOREIGN and END lines, the Liberty's library and cell groups, the constraints' current_design, the netlist's
module and the parasitics' *DESIGN; in the GDS, the top structure. rename changes exactly those places (each
kind must have all of them, and only once) and, with --note, replaces a leading comment line with the note.
check passes only if the renamed view names the new cell at every one of those places, names the old one at
none, and equals the original once those places and the leading comment are set aside; for the GDS, if the
cell trees and every shape agree once the top's name is set aside.
"""
import argparse
import re
import sys

# Each kind: (pattern with {name}, count) for every place that names the cell
PLACES = {
    "lef": [(r"^MACRO {name}$", 1), (r"^  FOREIGN {name} (.*)$", 1), (r"^END {name}$", 1)],
    "lib": [(r"^library \({name}_(ss|ff|tt)\) \{{$", 1), (r'^  cell \("{name}"\) \{{$', 1)],
    "sdc": [(r"^current_design {name}$", 1)],
    "v": [(r"^module {name} \((.*)$", 1)],
    "spef": [(r'^\*DESIGN "{name}"$', 1)],
}
COMMENT = re.compile(r"^(#.*|/\*.*\*/)$")


class RenameError(Exception):
    pass


def place_pattern(kind, index, name):
    return re.compile(PLACES[kind][index][0].format(name=re.escape(name)))


def rename_line(kind, line, old, new):
    """The line with the cell renamed, and the index of the place it matched (None if it matched none)."""
    for index, _ in enumerate(PLACES[kind]):
        if place_pattern(kind, index, old).match(line):
            template = PLACES[kind][index][0]
            found = place_pattern(kind, index, old).match(line)
            literal = template.replace("{name}", new)
            for group in found.groups():
                literal = re.sub(r"\([^()]*\)", lambda _: group, literal, count=1)
            literal = literal.lstrip("^").rstrip("$").replace("\\(", "(").replace("\\)", ")").replace("\\*", "*")
            return literal.replace("{{", "{").replace("\\{", "{"), index
    return line, None


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def text_rename(kind, source, target, old, new, note):
    lines = read_lines(source)
    counts = [0] * len(PLACES[kind])
    out = []
    for number, line in enumerate(lines):
        if number == 0 and note is not None and COMMENT.match(line):
            out.append(("# %s" if line.startswith("#") else "/* %s */") % note)
            continue
        renamed, index = rename_line(kind, line, old, new)
        if index is not None:
            counts[index] += 1
        out.append(renamed)
    for index, (pattern, expected) in enumerate(PLACES[kind]):
        if counts[index] != expected:
            raise RenameError("%s: %d lines match %s for %s, expected %d" % (
                source, counts[index], pattern.format(name=old), old, expected))
    with open(target, "w") as handle:
        handle.write("\n".join(out))


def text_check(kind, original, renamed, old, new):
    first, second = read_lines(original), read_lines(renamed)
    problems = []
    if len(first) != len(second):
        problems.append("%s has %d lines and %s %d" % (original, len(first), renamed, len(second)))
        return problems
    counts = [0] * len(PLACES[kind])
    for number, (a, b) in enumerate(zip(first, second)):
        for index, _ in enumerate(PLACES[kind]):
            if place_pattern(kind, index, old).match(b):
                problems.append("line %d still names %s: %s" % (number + 1, old, b.strip()))
            if place_pattern(kind, index, new).match(b):
                counts[index] += 1
        if a == b:
            continue
        if number == 0 and COMMENT.match(a) and COMMENT.match(b):
            continue
        expected, index = rename_line(kind, a, old, new)
        if index is None or expected != b:
            problems.append("line %d differs beyond the name: %s | %s" % (number + 1, a.strip()[:80], b.strip()[:80]))
    for index, (pattern, expected) in enumerate(PLACES[kind]):
        if counts[index] != expected:
            problems.append("%d lines match %s, expected %d" % (counts[index], pattern.format(name=new), expected))
    return problems


def gds_layout(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return layout


def gds_rename(source, target, old, new):
    layout = gds_layout(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError("%s has the top structures %s, expected only %s" % (source, tops, old))
    if layout.cell(new) is not None:
        raise RenameError("%s already holds a structure %s" % (source, new))
    layout.cell(old).name = new
    layout.write(target)


def gds_check(original, renamed, old, new):
    import klayout.db as db
    first, second = gds_layout(original), gds_layout(renamed)
    problems = []
    first_tops = [cell.name for cell in first.top_cells()]
    second_tops = [cell.name for cell in second.top_cells()]
    if first_tops != [old]:
        problems.append("%s has the top structures %s, expected %s" % (original, first_tops, old))
    if second_tops != [new]:
        problems.append("%s has the top structures %s, expected %s" % (renamed, second_tops, new))
    if second.cell(old) is not None:
        problems.append("%s still holds a structure %s" % (renamed, old))
    if problems:
        return problems
    names_first = sorted(cell.name for cell in first.each_cell() if cell.name != old)
    names_second = sorted(cell.name for cell in second.each_cell() if cell.name != new)
    if names_first != names_second:
        problems.append("the structures below the top differ: %d against %d" % (len(names_first), len(names_second)))
    second.cell(new).name = old
    diff = db.LayoutDiff()
    if not diff.compare(first, second, db.LayoutDiff.Verbose * 0 + db.LayoutDiff.SmartCellMapping):
        problems.append("the geometry differs once the top's name is set aside")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("rename", "check"))
    parser.add_argument("kind", choices=sorted(PLACES) + ["gds"])
    parser.add_argument("first", help="the view to rename (rename) or the original view (check)")
    parser.add_argument("second", help="the renamed view")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--note", help="a note that replaces a leading comment line (rename)")
    options = parser.parse_args()
    try:
        if options.action == "rename":
            if options.kind == "gds":
                gds_rename(options.first, options.second, options.old, options.new)
            else:
                text_rename(options.kind, options.first, options.second, options.old, options.new, options.note)
            print("rename_cell: %s %s -> %s (%s to %s)" % (options.kind, options.first, options.second, options.old, options.new))
            return 0
        if options.kind == "gds":
            problems = gds_check(options.first, options.second, options.old, options.new)
        else:
            problems = text_check(options.kind, options.first, options.second, options.old, options.new)
    except (OSError, RenameError, RuntimeError) as error:
        print("FAIL  %-4s %s" % (options.kind, error))
        return 1
    for problem in problems[:20]:
        print("        " + problem)
    if problems:
        print("FAIL  %-4s %s against %s: %d problems" % (options.kind, options.second, options.first, len(problems)))
    else:
        print("PASS  %-4s %s names %s and differs from %s by the name alone" % (
            options.kind, options.second, options.new, options.first))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
