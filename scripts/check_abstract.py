#!/usr/bin/env python3
"""Hold a macro's abstract and timing models to the committed views of the slot that it is to fill.

The abstract must equal the reference in the macro's size, class, origin, foreign cell, site and symmetry,
and in every pin: its name, direction, use, shape kind and the layer and rectangle of each shape. The
obstructions are the layout's own and are not compared. Each timing model must give the same cell, the
same pins with the same directions, and the same buses with the same bus types (width, first and last
bit), as the reference model of its corner. Timing, capacitance and area are the layout's own.

A statement that the reader does not know, a file without the macro, or any difference fails the check.
"""
import argparse
import re
import sys


class CheckError(Exception):
    pass


# ABSTRACT
MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SITE", "SYMMETRY")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA")


def read_lef(path, cell):
    """The macro's statements outside its obstructions, and each pin's statements and shapes."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = None
    pins = {}
    found = False
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if words[:2] == ["MACRO", cell]:
            found = True
            macro = {}
            break
    if not found:
        raise CheckError("%s holds no MACRO %s" % (path, cell))
    pin = None
    in_port = False
    in_obs = False
    layer = None
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if in_obs:
            if key == "END" and len(words) == 1:
                in_obs = False
            continue
        if pin is None:
            if key == "END":
                if words[1:] != [cell]:
                    raise CheckError("%s: unexpected line in MACRO %s: %s" % (path, cell, line))
                return macro, pins
            if key == "OBS":
                in_obs = True
            elif key == "PIN":
                pin = words[1]
                if pin in pins:
                    raise CheckError("%s: pin %s appears twice" % (path, pin))
                pins[pin] = {"statements": {}, "shapes": []}
            elif key in MACRO_KEYS:
                if key in macro:
                    raise CheckError("%s: %s appears twice in MACRO %s" % (path, key, cell))
                macro[key] = " ".join(words[1:])
            else:
                raise CheckError("%s: unknown statement in MACRO %s: %s" % (path, cell, line))
            continue
        if in_port:
            if key == "END":
                in_port = False
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    raise CheckError("%s: %s of pin %s without a layer" % (path, key, pin))
                numbers = tuple(round(float(word), 4) for word in words[1:])
                pins[pin]["shapes"].append((layer, key, numbers))
            else:
                raise CheckError("%s: unknown statement in a port of pin %s: %s" % (path, pin, line))
            continue
        if key == "END":
            if words[1:] != [pin]:
                raise CheckError("%s: unexpected line in pin %s: %s" % (path, pin, line))
            pin = None
        elif key == "PORT":
            in_port = True
        elif key in PIN_KEYS:
            pins[pin]["statements"][key] = " ".join(words[1:])
        else:
            raise CheckError("%s: unknown statement in pin %s: %s" % (path, pin, line))
    raise CheckError("%s: MACRO %s has no END" % (path, cell))


def compare_lef(reference, candidate, cell, limit):
    ref_macro, ref_pins = read_lef(reference, cell)
    new_macro, new_pins = read_lef(candidate, cell)
    differences = []
    for key in sorted(set(ref_macro) | set(new_macro)):
        if ref_macro.get(key) != new_macro.get(key):
            differences.append("MACRO %s: %s in %s, %s here" % (key, ref_macro.get(key), reference, new_macro.get(key)))
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append("pin %s is missing" % name)
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append("pin %s is new" % name)
    shapes = 0
    for name in sorted(set(ref_pins) & set(new_pins)):
        old, new = ref_pins[name], new_pins[name]
        for key in sorted(set(old["statements"]) | set(new["statements"])):
            if old["statements"].get(key) != new["statements"].get(key):
                differences.append("pin %s: %s %s, here %s" % (name, key, old["statements"].get(key),
                                                             new["statements"].get(key)))
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            gone = sorted(set(old["shapes"]) - set(new["shapes"]))
            added = sorted(set(new["shapes"]) - set(old["shapes"]))
            differences.append("pin %s: shapes differ (%d of the reference's missing, first %s; %d new, first %s)"
                               % (name, len(gone), gone[:1], len(added), added[:1]))
        shapes += len(old["shapes"])
    summary = ("abstract %s against %s: size %s, class %s, %d pins with %d shapes"
               % (candidate, reference, ref_macro.get("SIZE"), ref_macro.get("CLASS"), len(ref_pins), shapes))
    return summary, differences[:limit], len(differences)


# TIMING MODELS
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))',
                   re.S)


def read_groups(path):
    """The Liberty file as nested groups: (kind, name, attributes, children)."""
    with open(path) as handle:
        text = handle.read()
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s: line %d cannot be read: %s" % (path, line, text[position:position + 60].strip()))
        position = match.end()
        comment, continuation, kind, name, opener, attribute, value, closer = match.groups()
        if comment or continuation:
            continue
        if kind:
            if opener == "{":
                group = (kind, name.strip().strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(kind, []).append(name.strip())
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif closer:
            if len(stack) == 1:
                raise CheckError("%s: a closing brace too many" % path)
            stack.pop()
    if len(stack) != 1:
        raise CheckError("%s: a group is not closed" % path)
    return root


def model_interface(path, cell):
    root = read_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CheckError("%s holds %d libraries" % (path, len(libraries)))
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            attributes = group[2]
            types[group[1]] = tuple(attributes.get(key) for key in ("base_type", "data_type", "bit_width", "bit_from",
                                                                    "bit_to", "downto"))
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell]
    if len(cells) != 1:
        raise CheckError("%s holds %d cells named %s" % (path, len(cells), cell))
    interface = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            interface["pin " + group[1]] = ("direction", group[2].get("direction"))
        elif group[0] == "bus":
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise CheckError("%s: bus %s has the unknown type %s" % (path, group[1], bus_type))
            bits = sorted(child[1] for child in group[3] if child[0] == "pin")
            interface["bus " + group[1]] = ("direction", group[2].get("direction"), "type", types[bus_type],
                                            "bit pins", tuple(bits))
        elif group[0] == "pg_pin":
            interface["pg_pin " + group[1]] = ("pg_type", group[2].get("pg_type"))
    if not interface:
        raise CheckError("%s: cell %s has no pin" % (path, cell))
    return interface


def compare_lib(reference, candidate, cell, limit):
    old = model_interface(reference, cell)
    new = model_interface(candidate, cell)
    differences = []
    for key in sorted(set(old) | set(new)):
        if key not in new:
            differences.append("%s is missing" % key)
        elif key not in old:
            differences.append("%s is new" % key)
        elif old[key] != new[key]:
            differences.append("%s: %s in the reference, %s here" % (key, old[key], new[key]))
    pins = sum(1 for key in old if key.startswith("pin "))
    buses = sum(1 for key in old if key.startswith("bus "))
    summary = "model %s against %s: %d pins and %d buses" % (candidate, reference, pins, buses)
    return summary, differences[:limit], len(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="gme")
    parser.add_argument("--lef", nargs=2, metavar=("REFERENCE", "CANDIDATE"), required=True)
    parser.add_argument("--lib", nargs=2, action="append", metavar=("REFERENCE", "CANDIDATE"), required=True)
    parser.add_argument("--report", help="report file")
    parser.add_argument("--limit", type=int, default=20, help="differences listed for each file")
    options = parser.parse_args()

    lines = []
    failed = False
    jobs = [(compare_lef, options.lef)] + [(compare_lib, pair) for pair in options.lib]
    for compare, (reference, candidate) in jobs:
        try:
            summary, differences, count = compare(reference, candidate, options.cell, options.limit)
        except (CheckError, OSError, ValueError) as error:
            lines.append("FAIL  %s: %s" % (candidate, error))
            failed = True
            continue
        if count:
            failed = True
            lines.append("FAIL  %s: %d differences" % (summary, count))
            lines += ["        %s" % difference for difference in differences]
        else:
            lines.append("PASS  %s: equal" % summary)
    lines.append("abstract-check: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
