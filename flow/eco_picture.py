import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_picture as base  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# LOOK
# Sizes are in text heights, as in the floorplan picture. The marks are drawn in this order, the last on top.
CELL_COLOUR = 0xC8C8C8
WIRE_COLOUR = 0x00A8B8
FRAME_COLOUR = 0x000000
MARK_COLOURS = {"resized": 0x00A000, "moved": 0xFF8C00, "added": 0xE00000, "register": 0x0050FF,
                "removed": 0x9B30FF}
MARKER = 0.8
REMOVED_MARKER = 1.2
ZOOM_MARKER = 0.45
ZOOM_REMOVED_MARKER = 0.8
ZOOM_MARGIN = 1.5
# A zoom that would enlarge the changed area less than this is left out, as the map shows it as well.
ZOOM_LEAST = 1.5
TITLE_STEP = 2.2
LEGEND_WIDTH = 26.0
COUNT_COLUMN = 21.0


def fail(message):
    sys.exit("eco_picture: " + message)


# CELLS
def placed_cells(design, masters, path):
    """Master, placement and box of each instance, without fill, decaps and taps, and the SRAMs apart."""
    dbu = design["dbu"]
    cells, srams, unknown, unplaced = {}, [], set(), []
    for words in design["COMPONENTS"]:
        name, master = words[1], masters.get(words[2])
        if master is None or master["size"] is None:
            unknown.add(words[2])
            continue
        where = base.placement(words)
        if where is None:
            unplaced.append(name)
            continue
        x, y, orient = where
        width, height = (round(size * dbu) for size in master["size"])
        if orient in base.SIDEWAYS:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master["class"] == "BLOCK" and words[2].startswith(base.SRAM_PREFIX):
            srams.append((name, box))
        elif not master["class"].startswith(LEFT_OUT_CLASSES):
            cells[name] = (words[2], where, box)
    if unknown:
        fail("no LEF macro for %s, used in %s" % (", ".join(sorted(unknown)[:10]), path))
    if unplaced:
        fail("%d instances in %s are not placed, %s first" % (len(unplaced), path, unplaced[0]))
    return cells, srams


# WIRES
def net_wiring(path):
    """Name and routing words of each net. A routing part runs from '+ ROUTED' (or the like) to the next '+'."""
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not section:
                section = bool(words) and words[0] == "NETS"
                continue
            if not words:
                continue
            if words[0] == "END":
                return
            if words[0] != "-":
                fail("line %d of %s does not start a net" % (number, path))
            while words[-1] != ";":
                more = handle.readline()
                if not more:
                    fail("net %s in %s has no end" % (words[1], path))
                words += more.split()
            wiring, inside = [], False
            for index, word in enumerate(words[2:-1], 2):
                if word == "+":
                    inside = words[index + 1] in WIRING
                elif inside:
                    wiring.append(word)
            yield words[1], wiring
    if not section:
        fail("%s has no NETS section" % path)
    fail("the NETS section of %s has no end" % path)


def segments(wiring):
    """Centre lines of a net's wires. A '*' repeats the coordinate before it; RECT patches and vias leave no line."""
    found, previous, last, index = [], None, None, 0
    while index < len(wiring):
        word = wiring[index]
        if word in WIRING or word == "NEW":
            previous, last = None, None
            index += 2
            continue
        if word != "(":
            index += 1
            continue
        close = wiring.index(")", index)
        values, before = wiring[index + 1:close], wiring[index - 1]
        index = close + 1
        if before == "RECT":
            continue
        if len(values) < 2 or ("*" in values[:2] and last is None):
            fail("routing point ( %s ) cannot be read" % " ".join(values))
        point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
        if previous is not None and before != "VIRTUAL" and point != previous:
            found.append(db.Edge(*previous, *point))
        previous = last = point
    return found


def rerouted(start_path, path):
    """Wires of the nets whose routing is new or other than at the start."""
    start = {name: hash(tuple(wiring)) for name, wiring in net_wiring(start_path)}
    nets, edges = 0, []
    for name, wiring in net_wiring(path):
        if wiring and start.get(name) != hash(tuple(wiring)):
            nets += 1
            edges += segments(wiring)
    return nets, edges


def square(center, side):
    half = round(side / 2)
    return db.Box(center.x - half, center.y - half, center.x + half, center.y + half)


def note_png(path, note):
    """Put a text chunk with the note right after the PNG header."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[12:16] != b"IHDR":
        fail("%s does not start as a PNG file" % path)
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--label", default="ECO")
    parser.add_argument("--start-label", default="the start")
    args = parser.parse_args()

    for path in [args.start, args.def_file] + args.lef:
        if not os.path.isfile(path):
            fail("no file %s" % path)
    masters, sites = base.read_lef(args.lef)
    start = base.read_def(args.start)
    design = base.read_def(args.def_file)
    if start["dbu"] != design["dbu"]:
        fail("%s and %s have other DEF units" % (args.start, args.def_file))
    dbu = design["dbu"]
    before, _ = placed_cells(start, masters, args.start)
    after, srams = placed_cells(design, masters, args.def_file)
    if not srams:
        fail("no instance of a %s block in %s" % (base.SRAM_PREFIX, args.def_file))

    # CHANGES
    # Names are compared as the DEFs write them, escapes and all; both DEFs come from the same writer.
    marks = {kind: [] for kind in MARK_COLOURS}
    for name, (master, where, box) in after.items():
        if name not in before:
            marks["register" if REGISTER.match(master) else "added"].append(box.center())
        elif before[name][0] != master:
            marks["resized"].append(box.center())
        elif before[name][1] != where:
            marks["moved"].append(box.center())
    marks["removed"] = [box.center() for name, (_, _, box) in before.items() if name not in after]
    if not any(marks.values()):
        fail("no change: %s and %s place the same cells" % (args.start, args.def_file))
    nets, wires = rerouted(args.start, args.def_file)

    die = base.die_outline(design)
    rows = base.row_area(design, sites)
    if rows.is_empty():
        fail("no row in %s" % args.def_file)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 1 / dbu
    top = layout.create_cell(design["name"] or "top")
    colours = {"rows": base.ROW_COLOUR, "cells": CELL_COLOUR, "wires": WIRE_COLOUR, "sram": base.SRAM_COLOUR,
               "die": base.OUTLINE_COLOUR, "frame": FRAME_COLOUR}
    colours.update(MARK_COLOURS)
    colours["text"] = 0xFFFFFF
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}

    cell_boxes = [box for _, _, box in after.values()]
    top.shapes(layers["rows"]).insert(rows)
    top.shapes(layers["cells"]).insert(db.Region(cell_boxes))
    top.shapes(layers["wires"]).insert(db.Edges(wires))
    for name, box in srams:
        top.shapes(layers["sram"]).insert(box)
    top.shapes(layers["die"]).insert(die)

    die_box = die.bbox().to_dtype(layout.dbu)
    size = max(die_box.width(), die_box.height()) * base.TEXT_SHARE
    size_dbu = size * dbu
    for kind, centers in marks.items():
        side = (REMOVED_MARKER if kind == "removed" else MARKER) * size_dbu
        for center in centers:
            top.shapes(layers[kind]).insert(square(center, side))

    for name, box in srams:
        turn = db.DTrans.R90 if box.height() > box.width() else db.DTrans.R0
        center = box.to_dtype(layout.dbu).center().to_v()
        top.shapes(layers["text"]).insert(base.text(name, db.DTrans(turn, center), 1.2 * size, db.HAlign.HAlignCenter))

    title = "%s: %s layout against %s" % (design["name"], args.label, args.start_label)
    title_at = db.DVector(die_box.left, die_box.top + (TITLE_STEP + base.MARGIN) * size / 2)
    top.shapes(layers["text"]).insert(base.text(title, db.DTrans(title_at), size, db.HAlign.HAlignLeft))

    # Legend right of the die
    left = die_box.right + base.LEGEND_GAP * size
    y = die_box.top + base.LEGEND_STEP * size / 2
    entries = [("register", "new registers", len(marks["register"])),
               ("added", "other added cells", len(marks["added"])),
               ("removed", "removed cells", len(marks["removed"])),
               ("resized", "resized cells", len(marks["resized"])),
               ("moved", "moved cells", len(marks["moved"])),
               ("wires", "rerouted nets", nets),
               ("cells", "cells", len(after)),
               ("rows", "rows, fill", None),
               ("sram", "SRAM", len(srams))]
    for layer, label, count in entries:
        y -= base.LEGEND_STEP * size
        swatch = db.DBox(left, y - base.SWATCH * size / 2, left + base.SWATCH * size, y + base.SWATCH * size / 2)
        if layer == "wires":
            top.shapes(layers[layer]).insert(db.DEdge(swatch.left, y, swatch.right, y))
        else:
            top.shapes(layers[layer]).insert(swatch)
        label_at = db.DTrans(db.DVector(left + 1.6 * base.SWATCH * size, y))
        top.shapes(layers["text"]).insert(base.text(label, label_at, size, db.HAlign.HAlignLeft))
        if count is not None:
            count_at = db.DTrans(db.DVector(left + COUNT_COLUMN * size, y))
            top.shapes(layers["text"]).insert(base.text(str(count), count_at, size, db.HAlign.HAlignRight))

    # ZOOM ON THE CHANGES
    # The changed area once more below the legend, enlarged in half steps, with smaller marks.
    marked = [center for centers in marks.values() for center in centers]
    window = db.Box(min(p.x for p in marked), min(p.y for p in marked), max(p.x for p in marked),
                    max(p.y for p in marked)).enlarged(round(ZOOM_MARGIN * size_dbu))
    window_um = window.to_dtype(layout.dbu)
    room_top = y - (1.5 * base.LEGEND_STEP + TITLE_STEP) * size
    room = db.DBox(left, die_box.bottom, left + LEGEND_WIDTH * size, room_top)
    scale = min(room.width() / window_um.width(), room.height() / window_um.height())
    if scale >= ZOOM_LEAST:
        scale = int(scale * 2) / 2
        place = db.DPoint(room.center().x - window_um.width() * scale / 2, room.top - window_um.height() * scale)
        shift = place - window_um.p1 * scale
        zoom = db.ICplxTrans(scale, 0, False, round(shift.x * dbu), round(shift.y * dbu))
        clip = db.Region(window)
        near = [box for box in cell_boxes if box.overlaps(window)]
        top.shapes(layers["rows"]).insert((rows & clip).transformed(zoom))
        top.shapes(layers["cells"]).insert((db.Region(near) & clip).transformed(zoom))
        top.shapes(layers["wires"]).insert((db.Edges(wires) & clip).transformed(zoom))
        for name, box in srams:
            if box.overlaps(window):
                top.shapes(layers["sram"]).insert((db.Region(box) & clip).transformed(zoom))
        for kind, centers in marks.items():
            side = (ZOOM_REMOVED_MARKER if kind == "removed" else ZOOM_MARKER) * size_dbu
            for center in centers:
                top.shapes(layers[kind]).insert(square(zoom * center, side))
        top.shapes(layers["frame"]).insert(window)
        top.shapes(layers["frame"]).insert(window.transformed(zoom))
        label_at = db.DTrans(db.DVector(place.x, room_top + TITLE_STEP * size / 2))
        top.shapes(layers["text"]).insert(base.text("changed area, x%g" % scale, label_at, size, db.HAlign.HAlignLeft))

    # VIEW
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(base.FONT))
    view.set_config("text-color", "#000000")
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = properties.frame_color = colours[name]
        properties.dither_pattern = 0
        if name == "sram":
            properties.fill_color, properties.width = 0xFFFFFF, 2
        elif name == "die":
            properties.dither_pattern, properties.width = 1, 2
        elif name in ("frame", "removed"):
            properties.dither_pattern, properties.width = 1, 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    area = db.DBox(die_box.left - base.MARGIN * size, die_box.bottom - base.MARGIN * size,
                   left + LEGEND_WIDTH * size, die_box.top + (base.MARGIN + TITLE_STEP) * size)
    height = round(args.width * area.height() / area.width())
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image_with_options(args.out, args.width, height, 0, base.OVERSAMPLING, 0, area, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail("no picture written to %s" % args.out)
    note_png(args.out, "Generated by flow/eco_picture.py from the routed DEFs, " + title)
    print("eco_picture: %s, %d x %d px, %d bytes; %d added cells (%d new registers), %d removed, %d resized, "
          "%d moved, %d rerouted nets"
          % (args.out, args.width, height, os.path.getsize(args.out), len(marks["added"]) + len(marks["register"]),
             len(marks["register"]), len(marks["removed"]), len(marks["resized"]), len(marks["moved"]), nets))


if __name__ == "__main__":
    main()
