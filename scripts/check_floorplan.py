#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# FLOORPLAN TARGETS
MACRO_PLAN = {
    "u_feat0": ("MY", "east"),
    "u_feat1": ("R0", "west"),
    "u_lb": ("MY", "east"),
    "u_corr": ("MY", "east"),
    "u_src": ("MY", "east"),
    "u_ref": ("R0", "west"),
}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
WEST_PORTS = ("s_axis_", "clk", "rst_n", "scan_en", "scan_in")
SOUTH_PORTS = ("m_axis_", "scan_out")
SOUTH_SPAN = (0.625, 0.85)
MACRO_EDGE_GAP = 14.0
FLUSH_GAP = 0.5


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    layers = []
    sites = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        layer = None
        in_port = False
        current_layer = None
        site = None
        for raw in lines:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0]
            if macro is None and site is None and layer is None:
                if key == "LAYER" and len(words) == 2:
                    layer = {"name": words[1], "type": None}
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                continue
            if layer is not None:
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    if layer["type"] == "ROUTING":
                        layers.append(layer["name"])
                    layer = None
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "LAYER" and in_port:
                    current_layer = words[1]
                elif key == "RECT" and in_port:
                    numbers = [float(word) for word in words[1:5]]
                    pin["rects"].append((current_layer, numbers))
                elif key == "END" and len(words) == 1:
                    in_port = False
                elif key == "END" and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                continue
            if key == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                in_port = False
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
    if not layers:
        raise CheckError("no routing layers in the LEF files given")
    return layers, sites, macros


# DEF
def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def def_items(section):
    """Items of a DEF section: each starts with '-' and ends with ';'."""
    items = []
    for chunk in re.split(r";\s*\n", section):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            items.append(chunk[2:].split())
    return items


def points_of(words, start):
    """Points '( x y [extension] )' from start, '*' repeating the last value; returns points and next index."""
    points = []
    index = start
    while index + 3 < len(words) and words[index] == "(":
        x_word, y_word = words[index + 1], words[index + 2]
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x_word == "*" else int(x_word), last[1] if y_word == "*" else int(y_word)))
        index += 4 if words[index + 3] == ")" else 5
    return points, index


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    dbu = float(units.group(1))
    die_points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(die_points) == 2:
        (x1, y1), (x2, y2) = die_points
        die_points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    rows = re.findall(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    sections = def_sections(text)
    design = {"dbu": dbu, "die": die_points, "rows": rows, "components": {}, "pins": {}, "special": [], "nets": {}, "wires": []}

    for words in def_items(sections["COMPONENTS"]):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5], word)
        design["components"][name] = {"master": master, "place": place}

    for words in def_items(sections["PINS"]):
        name = words[0]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
        index = 1
        layer_shapes = []
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                points, after = points_of(words, index + 2)
                layer_shapes.append((words[index + 1], points))
                index = after
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, ((x1, y1), (x2, y2)) in layer_shapes:
                    corners = [transform_offset(x1, y1, orient), transform_offset(x2, y2, orient)]
                    xs = [x + dx for dx, _ in corners]
                    ys = [y + dy for _, dy in corners]
                    pin["shapes"].append((layer, (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)))
                pin["place"] = (x / dbu, y / dbu)
                layer_shapes = []
            index += 1
        design["pins"][name] = pin

    for words in def_items(sections["SPECIALNETS"]):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        for layer, box in routing_boxes(words, dbu, special=True):
            design["special"].append((words[0], use, layer, box))

    for words in def_items(sections["NETS"]):
        name = words[0]
        connections = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for layer, box in routing_boxes(words, dbu, special=False):
            design["wires"].append((name, layer, box))
    return design


def transform_offset(dx, dy, orient):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
    }[orient]


def routing_boxes(words, dbu, special):
    """Bounding boxes of the wire segments, rectangles and vias of one net, in microns."""
    boxes = []
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "RECT" and index + 2 < count and words[index + 2] == "(":
            layer = words[index + 1]
            points, index = points_of(words, index + 2)
            (x1, y1), (x2, y2) = points[:2]
            boxes.append((layer, (min(x1, x2) / dbu, min(y1, y2) / dbu, max(x1, x2) / dbu, max(y1, y2) / dbu)))
            continue
        if word not in ("ROUTED", "FIXED", "COVER", "NEW") or index + 1 >= count or words[index + 1] == "(":
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        half = 0.0
        if special and index < count and words[index].isdigit():
            half = int(words[index]) / 2.0
            index += 1
        last = None
        while index < count:
            word = words[index]
            if word == "+" and index + 1 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word in ("NEW", "+", ";"):
                break
            elif word == "(":
                x_word, y_word = words[index + 1], words[index + 2]
                point = (last[0] if x_word == "*" else int(x_word), last[1] if y_word == "*" else int(y_word))
                index += 4 if words[index + 3] == ")" else 5
                if last is not None:
                    # Special wires end flush with their points, so only their width widens the path.
                    half_x = half if last[0] == point[0] else 0.0
                    half_y = half if last[1] == point[1] else 0.0
                    boxes.append((layer, ((min(last[0], point[0]) - half_x) / dbu, (min(last[1], point[1]) - half_y) / dbu,
                                          (max(last[0], point[0]) + half_x) / dbu, (max(last[1], point[1]) + half_y) / dbu)))
                last = point
            elif word in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word == "RECT" and last is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                boxes.append((layer, ((last[0] + dx1) / dbu, (last[1] + dy1) / dbu, (last[0] + dx2) / dbu, (last[1] + dy2) / dbu)))
                index += 7
            else:
                if last is not None:
                    boxes.append((layer, (last[0] / dbu, last[1] / dbu, last[0] / dbu, last[1] / dbu)))
                index += 1
    return boxes


# GEOMETRY
def overlaps(box, area):
    return box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def placed_box(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError("cell %s of %s is in no LEF given" % (component["master"], component))
    width, height = master["size"]
    x, y, orient, _ = component["place"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge_side(master, orient):
    """Side of the placed macro on which its signal pins lie."""
    width, height = master["size"]
    xs = []
    ys = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    if not xs:
        raise CheckError("macro %s has no signal pin shapes" % master["name"])
    px, py = sum(xs) / len(xs), sum(ys) / len(ys)
    placed = {
        "N": (px, py, width, height), "S": (width - px, height - py, width, height),
        "FN": (width - px, py, width, height), "FS": (px, height - py, width, height),
        "W": (height - py, px, height, width), "E": (py, width - px, height, width),
        "FW": (py, px, height, width), "FE": (height - py, width - px, height, width),
    }[orient]
    x, y, placed_width, placed_height = placed
    gaps = {"west": x, "east": placed_width - x, "south": y, "north": placed_height - y}
    return min(gaps, key=gaps.get)


# SETTINGS
def read_settings(paths, names):
    """The first setting of each name, the files read in the order given."""
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*([A-Z_]+)\s*(?:\?|:)?=\s*(.*?)\s*$", line)
                if match and match.group(1) in names and match.group(1) not in values:
                    values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError("%s does not set %s" % (" and ".join(paths), ", ".join(missing)))
    return values


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            print("FAIL  %-12s %s" % (name, summary))
            for problem in problems[:20]:
                print("        " + problem)
            if len(problems) > 20:
                print("        ... and %d more" % (len(problems) - 20))
        else:
            print("PASS  %-12s %s" % (name, summary))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the layout settings (flow/flow.mk), a derivative's own first")
    parser.add_argument("--max-utilization", type=float, required=True, help="bound on utilization in percent")
    parser.add_argument("--min-utilization", type=float,
                        help="lower bound on utilization in percent, for a layout whose outline is fixed")
    parser.add_argument("--notch", type=float, nargs=2, default=(0.40, 0.35), metavar=("WIDTH", "HEIGHT"),
                        help="notch as shares of the bounding box")
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    parser.add_argument("--chains", type=int, default=16, help="scan chains")
    parser.add_argument("--top-layer", default="M7", help="highest signal layer")
    parser.add_argument("--sources", help="sign-off configuration whose [power.sources] feed points are checked")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="pitch of each rail's bump array in um")
    options = parser.parse_args()

    try:
        layers, sites, macros = read_lef(options.lef)
        design = read_def(options.def_file)
        settings = read_settings(options.settings, ["SIGNAL_LAYERS", "CLOCK_LAYERS", "SCAN_CHAINS",
                                                    "NOTCH_WIDTH_SHARE", "NOTCH_HEIGHT_SHARE"])
    except (OSError, CheckError, ValueError, IndexError) as error:
        print("FAIL  input        %s" % error)
        return 1

    report = Report()
    try:
        run_checks(report, options, layers, sites, macros, design, settings)
    except (OSError, CheckError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL  input        %s" % error)
        return 1
    print("check_floorplan: %s" % ("FAIL, %d checks failed" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


def run_checks(report, options, layers, sites, macros, design, settings):
    die_xs = [x for x, _ in design["die"]]
    die_ys = [y for _, y in design["die"]]
    bbox = (min(die_xs), min(die_ys), max(die_xs), max(die_ys))
    width, height = bbox[2] - bbox[0], bbox[3] - bbox[1]
    notch = (bbox[2] - options.notch[0] * width, bbox[3] - options.notch[1] * height, bbox[2], bbox[3])
    components = design["components"]

    unplaced = [name for name, component in components.items() if component["place"] is None]
    report.result("placed", ["%s is not placed" % name for name in unplaced[:20]],
                  "%d instances, %d unplaced" % (len(components), len(unplaced)))

    # Settings against the targets
    problems = []
    for name, target in (("NOTCH_WIDTH_SHARE", options.notch[0]), ("NOTCH_HEIGHT_SHARE", options.notch[1])):
        if abs(float(settings[name]) - target) > 1e-9:
            problems.append("%s is %s, the floorplan's notch is %s" % (name, settings[name], target))
    if int(settings["SCAN_CHAINS"]) != options.chains:
        problems.append("SCAN_CHAINS is %s, the target is %d" % (settings["SCAN_CHAINS"], options.chains))
    top_rank = layers.index(options.top_layer)
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        top = settings[name].split("-")[-1]
        if top not in layers:
            problems.append("%s names %s, which is no routing layer" % (name, top))
        elif layers.index(top) > top_rank:
            problems.append("%s reaches %s, above %s" % (name, top, options.top_layer))
    report.result("settings", problems, "notch %s x %s, %s chains, signals %s, clock %s" % (
        settings["NOTCH_WIDTH_SHARE"], settings["NOTCH_HEIGHT_SHARE"], settings["SCAN_CHAINS"],
        settings["SIGNAL_LAYERS"], settings["CLOCK_LAYERS"]))

    # Utilization of the L's free area
    placed = {name: component for name, component in components.items() if component["place"]}
    cell_area = 0.0
    halo_boxes = []
    for name, component in placed.items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError("cell %s of %s is in no LEF given" % (component["master"], name))
        box = placed_box(component, macros)
        if master["class"].startswith("BLOCK"):
            halo = options.halo
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            halo_boxes.append(clip(grown, bbox))
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER" \
                and not master["name"].startswith("DECAP"):
            cell_area += box_area(box)
    l_area = box_area(bbox) - box_area(notch)
    blocked = union_area(halo_boxes) - union_area([clip(box, notch) for box in halo_boxes if overlaps(box, notch)])
    free_area = l_area - blocked
    utilization = 100.0 * cell_area / free_area
    problems = []
    if utilization > options.max_utilization:
        problems.append("%.2f%% is over the bound of %.1f%%" % (utilization, options.max_utilization))
    if options.min_utilization is not None and utilization < options.min_utilization:
        problems.append("%.2f%% is under the lower bound of %.1f%%" % (utilization, options.min_utilization))
    if options.min_utilization is None:
        bounds = "bound %.1f%%" % options.max_utilization
    else:
        bounds = "band %.1f to %.1f%%" % (options.min_utilization, options.max_utilization)
    report.result("utilization", problems, "%.2f%% (cells and taps %.0f um2 over %.0f um2: the L less macros, halos and notch; %s)" % (
        utilization, cell_area, free_area, bounds))

    # Nothing in the notch
    problems = []
    for name, component in placed.items():
        if overlaps(placed_box(component, macros), notch):
            problems.append("instance %s" % name)
    for row in design["rows"]:
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row
        site_width, site_height = sites.get(site, (0.0, 0.0))
        dbu = design["dbu"]
        x, y = int(x) / dbu, int(y) / dbu
        row_box = (x, y, x + max(int(count_x) * int(step_x) / dbu, site_width),
                   y + max(int(count_y) * int(step_y) / dbu, site_height))
        if overlaps(row_box, notch):
            problems.append("row %s" % name)
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            if overlaps(box, notch):
                problems.append("pin %s on %s" % (name, layer))
    for net, use, layer, box in design["special"]:
        if overlaps(box, notch):
            problems.append("%s shape on %s at (%.2f %.2f)" % (net, layer, box[0], box[1]))
    for net, layer, box in design["wires"]:
        if overlaps(box, notch):
            problems.append("wire of %s on %s at (%.2f %.2f)" % (net, layer, box[0], box[1]))
    report.result("notch", problems, "x %.1f to %.1f, y %.1f to %.1f: %d objects inside (cells, rows, pins, straps, wires)" % (
        notch[0], notch[2], notch[1], notch[3], len(problems)))

    # Pin sides
    problems = []
    tolerance = 1.0
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {}
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            problems.append("%s has no placed shape" % name)
            continue
        box = pin["shapes"][0][1]
        if box[0] <= bbox[0] + tolerance:
            sides[name] = "west"
        elif box[1] <= bbox[1] + tolerance:
            sides[name] = "south"
        elif box[2] >= bbox[2] - tolerance:
            sides[name] = "east"
        else:
            sides[name] = "north or notch"
    for name, side in sides.items():
        expected = "west" if name.startswith(WEST_PORTS) else "south" if name.startswith(SOUTH_PORTS) else None
        if expected is None:
            problems.append("%s is no port of the floorplan" % name)
        elif side != expected:
            problems.append("%s is on the %s edge, planned %s" % (name, side, expected))
    clock = signal_pins.get("clk")
    if clock is None or not clock["shapes"]:
        problems.append("clk has no pin")
    else:
        box = clock["shapes"][0][1]
        middle = (bbox[1] + bbox[3]) / 2
        if abs((box[1] + box[3]) / 2 - middle) > tolerance:
            problems.append("clk is at y %.2f, not at the middle of the west edge (%.2f)" % ((box[1] + box[3]) / 2, middle))
    low, high = (bbox[0] + SOUTH_SPAN[0] * width, bbox[0] + SOUTH_SPAN[1] * width)
    for name, side in sides.items():
        if side == "south" and name.startswith(SOUTH_PORTS):
            box = signal_pins[name]["shapes"][0][1]
            if box[0] < low - tolerance or box[2] > high + tolerance:
                problems.append("%s at x %.2f lies outside x %.1f to %.1f" % (name, box[0], low, high))
    west = sum(1 for side in sides.values() if side == "west")
    south = sum(1 for side in sides.values() if side == "south")
    report.result("pins", problems, "%d west, %d south, clk at mid-west, outputs within x %.1f to %.1f" % (west, south, low, high))

    # Macros
    problems = []
    found = {}
    for name, component in placed.items():
        master = macros.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            wrapper = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
            found.setdefault(wrapper, []).append((name, component, master))
    core = core_box(design, sites)
    core_notch = (notch[0] - (core[0] - bbox[0]), notch[1] - (core[1] - bbox[1]))
    summary = []
    for wrapper, (orientation, facing) in MACRO_PLAN.items():
        entries = found.pop(wrapper, [])
        if len(entries) != 1:
            problems.append("%s: %d macros found, expected one" % (wrapper, len(entries)))
            continue
        name, component, master = entries[0]
        orient = component["place"][2]
        side = pin_edge_side(master, orient)
        if DEF_ORIENT[orient] != orientation:
            problems.append("%s is %s, planned %s" % (wrapper, DEF_ORIENT[orient], orientation))
        if side != facing:
            problems.append("%s has its pins on the %s, planned %s" % (wrapper, side, facing))
        box = placed_box(component, macros)
        north_edge = core_notch[1] if box[2] > core_notch[0] else core[3]
        east_edge = core_notch[0] if box[3] > core_notch[1] else core[2]
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": east_edge - box[2], "north": north_edge - box[3]}
        for edge, gap in gaps.items():
            if gap < -0.001:
                problems.append("%s crosses the core's %s edge by %.3f um" % (wrapper, edge, -gap))
            elif FLUSH_GAP < gap < MACRO_EDGE_GAP:
                problems.append("%s stands %.2f um from the core's %s edge: neither flush nor %.0f um" % (
                    wrapper, gap, edge, MACRO_EDGE_GAP))
            if edge == side and gap <= FLUSH_GAP:
                problems.append("%s has its pin edge on the core's %s edge" % (wrapper, edge))
        summary.append("%s %s pins %s" % (wrapper, DEF_ORIENT[orient], side))
    for wrapper, entries in found.items():
        problems.append("macro %s is not in the floorplan" % entries[0][0])
    report.result("macros", problems, ", ".join(summary))

    # Scan chains
    check_chains(report, options, macros, design)

    # Supply feed points
    if options.sources:
        check_sources(report, options, design, bbox, notch, core)

    # Routing layers
    problems = []
    for name, pin in signal_pins.items():
        for layer, _ in pin["shapes"]:
            if layer in layers and layers.index(layer) > top_rank:
                problems.append("pin %s on %s" % (name, layer))
    for net, layer, box in design["wires"]:
        if layer in layers and layers.index(layer) > top_rank:
            problems.append("net %s on %s" % (net, layer))
    for net, use, layer, box in design["special"]:
        if use not in ("POWER", "GROUND") and layer in layers and layers.index(layer) > top_rank:
            problems.append("special net %s on %s" % (net, layer))
    used = sorted({layer for _, layer, _ in design["wires"]}, key=lambda layer: layers.index(layer) if layer in layers else 99)
    report.result("layers", problems, "signal wires on %s; top signal layer %s" % (" ".join(used) or "no layer yet (unrouted)", options.top_layer))


def check_sources(report, options, design, bbox, notch, core):
    """Each rail's feed points fill its bump array over the L, outside the notch, each on a strap of its rail."""
    with open(options.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise CheckError("%s has no [power.sources]" % options.sources)
    problems = []
    summary = []
    pitch = options.bump_pitch
    for net, points in sorted(sources.items()):
        straps = [(layer, box) for name, use, layer, box in design["special"] if name == net]
        if not straps:
            problems.append("%s has no supply wires in the DEF" % net)
            continue
        origin_x = min(point[1] for point in points) % pitch
        origin_y = min(point[2] for point in points) % pitch
        for layer, x, y in points:
            where = "%s %s at (%.1f %.1f)" % (net, layer, x, y)
            if (x - origin_x) % pitch > 1e-6 or (y - origin_y) % pitch > 1e-6:
                problems.append("%s is off the %.0f um array" % (where, pitch))
            if notch[0] <= x <= notch[2] and notch[1] <= y <= notch[3]:
                problems.append("%s lies in the notch" % where)
            if not any(strap_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for strap_layer, box in straps):
                problems.append("%s is on no %s strap of its rail" % (where, layer))
        given = {(round(x, 3), round(y, 3)) for _, x, y in points}
        layers = {layer for layer, _, _ in points}
        missing = []
        x = origin_x
        while x <= bbox[2]:
            y = origin_y
            while y <= bbox[3]:
                inside = core[0] <= x <= core[2] and core[1] <= y <= core[3]
                in_notch = notch[0] <= x <= notch[2] and notch[1] <= y <= notch[3]
                on_strap = any(layer in layers and box[0] <= x <= box[2] and box[1] <= y <= box[3] for layer, box in straps)
                if inside and not in_notch and on_strap and (round(x, 3), round(y, 3)) not in given:
                    missing.append("(%.1f %.1f)" % (x, y))
                y += pitch
            x += pitch
        if missing:
            problems.append("%s has no feed point at the bumps %s" % (net, " ".join(missing)))
        summary.append("%s %d" % (net, len(points)))
    report.result("sources", problems, "feed points %s, on the %.0f um bump arrays, none in the notch" % (
        ", ".join(summary), pitch))


def core_box(design, sites):
    boxes = []
    dbu = design["dbu"]
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sites.get(site, (0.0, 0.0))
        x, y = int(x) / dbu, int(y) / dbu
        boxes.append((x, y, x + int(count_x) * max(int(step_x) / dbu, site_width), y + int(count_y) * max(int(step_y) / dbu, site_height)))
    if not boxes:
        raise CheckError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_chains(report, options, macros, design):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def signal_pins(master, direction):
        return [pin["name"] for pin in master["pins"].values()
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]

    def is_scan_flop(master):
        return "SI" in master["pins"] and "SE" in master["pins"]

    def is_repeater(master):
        return master["class"].startswith("CORE") and len(signal_pins(master, "INPUT")) == 1 \
            and len(signal_pins(master, "OUTPUT")) == 1 and not is_scan_flop(master)

    def next_stops(net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("PIN", pin))
                    continue
                master = macros[components[instance]["master"]]
                if is_scan_flop(master) and pin == "SI":
                    stops.append((instance, pin))
                elif is_repeater(master) and pin in signal_pins(master, "INPUT"):
                    output = (instance, signal_pins(master, "OUTPUT")[0])
                    if output in pin_net:
                        queue.append(pin_net[output])
        return stops

    problems = []
    lengths = []
    chained = set()
    scan_flops = {name for name, component in components.items() if is_scan_flop(macros[component["master"]])}
    first_stage = [name for name in components if "u_rst_sync" in name and "stage1" in name]
    if len(first_stage) != 1:
        problems.append("%d synchronizer first stages found (names with u_rst_sync and stage1), expected one" % len(first_stage))

    for chain in range(options.chains):
        start = "scan_in[%d]" % chain
        net = pin_net.get(("PIN", start))
        if net is None:
            problems.append("chain %d: %s drives no net" % (chain, start))
            continue
        length = 0
        while True:
            stops = next_stops(net)
            if not stops:
                problems.append("chain %d breaks after %d flops: it reaches no scan input or scan_out port" % (chain, length))
                break
            if len(stops) > 1:
                problems.append("chain %d forks after %d flops, into %s" % (
                    chain, length, " ".join("%s/%s" % stop for stop in stops[:4])))
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if instance in chained:
                problems.append("chain %d runs into %s a second time" % (chain, instance))
                break
            chained.add(instance)
            length += 1
            master = macros[components[instance]["master"]]
            outputs = [pin_net[(instance, name)] for name in signal_pins(master, "OUTPUT") if (instance, name) in pin_net]
            if len(outputs) != 1:
                problems.append("chain %d: %s drives %d nets" % (chain, instance, len(outputs)))
                break
            net = outputs[0]
        lengths.append(length)
    for name in first_stage:
        if name in chained or name in scan_flops:
            problems.append("the synchronizer's first stage %s is a scan flop or in a chain" % name)
    missing = scan_flops - chained
    if missing:
        problems.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    summary = "%d chains from scan_in[i] to scan_out[i], %d to %d flops, %d of %d scan flops" % (
        len(lengths), min(lengths) if lengths else 0, max(lengths) if lengths else 0, len(chained), len(scan_flops))
    report.result("scan", problems, summary)


if __name__ == "__main__":
    sys.exit(main())
