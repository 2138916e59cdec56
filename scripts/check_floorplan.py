#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import shlex
import sys
import traceback
from collections import defaultdict

# Targets of the specification and the plan
LEVELS = {
    "dlf_lane": {
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "pin_layers": {"M4", "M5"},
        "utilization_pct": (63.0, 2.0),
        "halo": (4.0, 2.0),
        "pin_rules": [
            (r"core_clk|rst_n", "south", 5.0),
            (r"vec_|upd_", "south", None),
            (r"msr_|cfg_", "north", None),
            (r"scan_in|scan_en|test_mode", "west", None),
            (r"scan_out", "east", None),
        ],
        "chains": 8,
        "blocks_in_chain": [],
    },
    "dlf_top": {
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
        "pin_layers": {"M4", "M5"},
        "utilization_pct": None,
        "halo": (1.0, 2.0),
        "pin_rules": [
            (r"core_clk|core_rst_n", "south", 5.0),
            (r"tap_|nco_", "south", "middle"),
            (r"meas_|s_axil_|reg_clk_out|reg_rst_n", "north", "middle"),
            (r"scan_in|scan_en|test_mode", "west", None),
            (r"scan_out", "east", None),
        ],
        "chains": 8,
        "blocks_in_chain": [f"u_lane{index}" for index in range(6)],
        "aspect_ratio": (5.0, 0.5),
        "max_channel_um": 12.0,
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_CHANNEL_UM = 10.0
TOLERANCE = 0.01


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# LEF reading
def read_lef(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pins[pin.group(1)] = read_lef_pin(pin.group(2))
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1).strip(), "pins": pins}
    return macros


def read_lef_pin(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(map(float, words[-4:]))))
        elif words[0] == "POLYGON":
            xs, ys = list(map(float, words[1::2])), list(map(float, words[2::2]))
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    use = re.search(r"USE (\w+)", body)
    direction = re.search(r"DIRECTION (\w+)", body)
    return {"rects": [rect for _, rect in shapes], "shapes": shapes,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT"}


def read_technology(paths):
    # Routing layers bottom up, and the routing layers of each via
    layers = []
    vias = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE ROUTING\b", match.group(2), re.M):
                layers.append(match.group(1))
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.S | re.M):
            vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+)", match.group(2), re.M)
    if not layers:
        raise Unreadable("the LEF files define no routing layer")
    order = {layer: index for index, layer in enumerate(layers)}
    via_layers = {}
    for name, via in vias.items():
        metals = sorted((order[layer] for layer in via if layer in order))
        if metals:
            via_layers[name] = (layers[metals[0]], layers[metals[-1]])
    return layers, via_layers


# DEF reading
# Each statement is yielded with its section and first line, one at a time, so a routed DEF of 100 MB
# is never held whole.
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def def_statements(path, stop=None):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = None
    words = []
    start = number = 0
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            line_words = line.split()
            if not line_words or line_words[0].startswith("#"):
                continue
            if not words:
                start = number
                first = line_words[0]
                if first == "END" and len(line_words) == 2 and line_words[1] == section:
                    if section == stop:
                        return
                    section = None
                    continue
                if first == "END" and line_words[1:] == ["DESIGN"] and section is None:
                    ended = True
                    break
                if section is None and first in DEF_SECTIONS:
                    section = first
                    continue
            if ";" not in line_words[:-1]:
                words.extend(line_words)
                if words[-1] == ";":
                    yield section, words, start
                    words = []
                continue
            for word in line_words:
                words.append(word)
                if word == ";":
                    yield section, words, start
                    words = []
                    start = number
    if section is not None or words or not ended:
        raise Unreadable(f"{path}: ends inside {section or 'a statement'} at line {number}")


def point(words, index, where):
    if words[index] != "(" or words[index + 3] != ")":
        raise Unreadable(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def read_component(words, where):
    # - name master [+ SOURCE ..] [+ PLACED|FIXED|COVER ( x y ) orient] ;
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{where}: cannot read component")
    placed = None
    for index in range(3, len(words) - 1):
        if words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y = point(words, index + 1, where)
            orient = words[index + 5]
            if orient not in ORIENTATIONS:
                raise Unreadable(f"{where}: orientation {orient}")
            placed = (x, y, orient)
    return unescape(words[1]), words[2], placed


def read_pin(words, where):
    # - name + NET net [+ DIRECTION d] [+ USE u] [+ PORT] [+ LAYER l ( x y ) ( x y )] [+ PLACED|FIXED ( x y ) o] ;
    if words[0] != "-" or words[2:4] != ["+", "NET"]:
        raise Unreadable(f"{where}: cannot read pin")
    pin = {"net": unescape(words[4]), "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    shapes = []
    for index in range(5, len(words) - 1):
        if words[index - 1] != "+":
            continue
        keyword = words[index]
        if keyword == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif keyword == "USE":
            pin["use"] = words[index + 1]
        elif keyword == "LAYER":
            low = index + 2 if words[index + 2] != "MASK" else index + 4
            if words[low] == "SPACING" or words[low] == "DESIGNRULEWIDTH":
                low += 2
            shapes.append((words[index + 1], point(words, low, where) + point(words, low + 4, where)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, index + 1, where)
            orient = words[index + 5]
            if orient not in ORIENTATIONS:
                raise Unreadable(f"{where}: pin orientation {orient}")
            # Shapes of a pin are given relative to its placement point
            for layer, box in shapes:
                corners = [orient_point(orient, box[0], box[1]), orient_point(orient, box[2], box[3])]
                pin["shapes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                              x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
            pin["place"] = (x, y, orient)
            shapes = []
    return unescape(words[1]), pin


def orient_point(orient, x, y):
    # Rotation of a point about the origin, as each orientation turns a pin shape
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def place_rect(orient, width, height, rect):
    # Shape of a macro in its placed orientation, relative to the placement point
    x1, y1, x2, y2 = rect
    corners = [orient_point(orient, x1, y1), orient_point(orient, x2, y2)]
    shift = {"N": (0, 0), "S": (width, height), "W": (height, 0), "E": (0, width),
             "FN": (width, 0), "FS": (0, height), "FW": (height, width), "FE": (0, 0)}[orient]
    return (min(c[0] for c in corners) + shift[0], min(c[1] for c in corners) + shift[1],
            max(c[0] for c in corners) + shift[0], max(c[1] for c in corners) + shift[1])


NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
               "FREQUENCY": 1, "ORIGINAL": 1, "FIXEDBUMP": 0, "XTALK": 1}


# Net statements
# A wiring piece is (kind, bottom layer, top layer, x1, y1, x2, y2) in DEF units, of kind wire, via or patch.
def read_net(words, where, layers, vias, routes=True):
    if words[0] != "-":
        raise Unreadable(f"{where}: cannot read net")
    name = unescape(words[1])
    terms = []
    index = 2
    while words[index] == "(":
        close = words.index(")", index)
        if close - index < 3 or words[index + 1] == "MUSTJOIN":
            raise Unreadable(f"{where}: cannot read terminal of net {name}")
        terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = close + 1
    use = "SIGNAL"
    pieces = []
    while words[index] != ";":
        if words[index] != "+":
            raise Unreadable(f"{where}: unexpected '{words[index]}' in net {name}")
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 3 if keyword == "SHIELD" else 2
            if routes:
                index = read_wiring(words, index, layers, vias, pieces, f"{where} net {name}")
            else:
                while words[index] not in ("+", ";"):
                    index += 1
        elif keyword in NET_OPTIONS:
            if keyword == "USE":
                use = words[index + 2]
            index += 2 + NET_OPTIONS[keyword]
        elif keyword == "PROPERTY":
            index += 4
        else:
            raise Unreadable(f"{where}: net {name} has '+ {keyword}', which this reader does not know")
    return name, terms, use, pieces


def read_wiring(words, index, layers, vias, pieces, where):
    layer, last = None, None
    while True:
        word = words[index]
        if word in ("+", ";"):
            return index
        if layer is None or word == "NEW":
            if word == "NEW":
                index += 1
            layer, last = words[index], None
            if layer not in layers:
                raise Unreadable(f"{where}: routing on unknown layer '{layer}'")
            index += 1
            while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            continue
        if word == "(":
            close = index + 3 if words[index + 3] == ")" else index + 4
            if words[close] != ")" or last is None and "*" in words[index + 1:index + 3]:
                raise Unreadable(f"{where}: cannot read point '{' '.join(words[index:close + 1])}'")
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last is not None:
                pieces.append(("wire", layer, layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word == "RECT":
            if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                raise Unreadable(f"{where}: cannot read patch")
            dx1, dy1, dx2, dy2 = map(int, words[index + 2:index + 6])
            pieces.append(("patch", layer, layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
        elif word == "VIRTUAL":
            last = point(words, index + 1, where)
            index += 5
        elif word in vias:
            if last is None:
                raise Unreadable(f"{where}: via {word} without a point")
            bottom, top = vias[word]
            pieces.append(("via", bottom, top, last[0], last[1], last[0], last[1]))
            layer = top if layer == bottom else bottom if layer == top else layer
            index += 1
            if words[index] in ORIENTATIONS:
                index += 1
        else:
            raise Unreadable(f"{where}: cannot read routing word '{word}'")


def read_def_via(words, where, layers):
    # - name [+ VIARULE r + ... + LAYERS bottom cut top ...] [+ RECT layer ( ) ( ) ...] ;
    names = [words[index + 1] for index in range(len(words) - 1) if words[index] in ("RECT", "POLYGON")]
    if "LAYERS" in words:
        at = words.index("LAYERS")
        names += words[at + 1:at + 4]
    metals = sorted(layers.index(name) for name in names if name in layers)
    if not metals:
        raise Unreadable(f"{where}: via {words[1]} has no routing layer")
    return words[1], (layers[metals[0]], layers[metals[-1]])


def read_def_header(words, where, layout):
    keyword = words[0]
    if keyword == "UNITS":
        layout["scale"] = float(words[3])
    elif keyword == "DIEAREA":
        if len(words) != 10:
            raise Unreadable(f"{where}: die area is not a rectangle")
        layout["die_dbu"] = point(words, 1, where) + point(words, 5, where)
    elif keyword == "ROW":
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
        layout["rows_dbu"].append((x, y, count_x * step_x, count_y * step_y))


def wire_length(piece):
    return abs(piece[5] - piece[3]) + abs(piece[6] - piece[4]) if piece[0] == "wire" else 0


def read_def(path, layers, vias, routes=True):
    layout = {"rows_dbu": [], "components": {}, "pins": {}, "nets": defaultdict(list), "uses": {},
              "routed_layers": set(), "layer_lengths": defaultdict(float), "supply_layers": set(),
              "special_signals": [], "blockages": False}
    via_layers = dict(vias)
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    for section, words, line in def_statements(path):
        where = f"{path}:{line}"
        try:
            if section is None:
                read_def_header(words, where, layout)
            elif section == "VIAS":
                name, pair = read_def_via(words, where, layers)
                via_layers[name] = pair
            elif section == "COMPONENTS":
                name, master, placed = read_component(words, where)
                components[name] = {"master": master, "placed": placed is not None,
                                    "x_dbu": placed[0] if placed else None, "y_dbu": placed[1] if placed else None,
                                    "orient": placed[2] if placed else None}
            elif section == "PINS":
                name, pin = read_pin(words, where)
                pins[name] = pin
            elif section == "SPECIALNETS":
                read_special_net(words, where, layers, via_layers, layout)
            elif section == "NETS":
                name, terms, use, pieces = read_net(words, where, layers, via_layers, routes)
                nets[name].extend(terms)
                layout["uses"][name] = use
                for piece in pieces:
                    layout["routed_layers"].update(piece[1:3])
                    layout["layer_lengths"][piece[1]] += wire_length(piece)
            elif section == "BLOCKAGES":
                layout["blockages"] = True
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: cannot read {section or words[0]} statement")
    if "scale" not in layout or "die_dbu" not in layout:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not layout["rows_dbu"]:
        raise Unreadable(f"{path}: no ROW statements")
    scale = layout["scale"]
    layout["die"] = tuple(value / scale for value in layout["die_dbu"])
    # A row of one site height has no step in y, so it takes the ASAP7 row height
    layout["rows"] = [(x / scale, y / scale, (x + width) / scale, y / scale + max(height / scale, 0.27))
                      for x, y, width, height in layout["rows_dbu"]]
    for component in components.values():
        component["x"] = component["x_dbu"] / scale if component["placed"] else None
        component["y"] = component["y_dbu"] / scale if component["placed"] else None
    for pin in pins.values():
        pin["layer"] = pin["shapes"][0][0] if pin["shapes"] else None
        pin["x"] = pin["place"][0] / scale if pin["place"] else None
        pin["y"] = pin["place"][1] / scale if pin["place"] else None
    layout["via_layers"] = via_layers
    return layout


def read_special_net(words, where, layers, vias, layout):
    # Supply wiring: only the layers of its wires and vias are kept
    use = words[words.index("USE") + 1] if "USE" in words else None
    if use not in ("POWER", "GROUND"):
        layout["special_signals"].append(unescape(words[1]))
    for index in range(2, len(words) - 1):
        word, before = words[index], words[index - 1]
        if before in ("ROUTED", "NEW", "FIXED", "COVER") or before in ("RECT", "POLYGON") and words[index - 2] == "+":
            if word not in layers:
                raise Unreadable(f"{where}: supply wiring on unknown layer '{word}'")
            layout["supply_layers"].add(word)
        elif word in vias:
            layout["supply_layers"].update(vias[word])


# Flow settings reading
def make_block(text, variable):
    match = re.search(rf"^{variable} :=(.*?)(?<!\\)\n", text, re.S | re.M)
    if not match:
        raise Unreadable(f"layout settings have no {variable}")
    words = shlex.split(match.group(1).replace("\\\n", " "))
    return dict(word.split("=", 1) for word in words if "=" in word)


def script_layers(path, pattern):
    return re.findall(pattern, read_text(path))


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def line(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def check(self, ok, text):
        self.line(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1

    def note(self, text):
        self.line(f"INFO  {text}")

    def write(self, path):
        if path:
            os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def run_check(name, check_level, arguments):
    # Run one check, so that an unreadable input or a crash still ends in a failed report
    report = Report()
    try:
        status = check_level(arguments, report)
    except Unreadable as error:
        report.check(False, str(error))
        report.line(f"{name}: failed, input unreadable")
        status = 2
    except Exception as error:
        traceback.print_exc()
        report.check(False, f"{type(error).__name__}: {error}")
        report.line(f"{name}: failed, the check crashed")
        status = 3
    report.write(arguments.report)
    return status


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def placed_box(component, macro):
    swapped = component["orient"] in ("E", "W", "FE", "FW")
    width, height = (macro["height"], macro["width"]) if swapped else (macro["width"], macro["height"])
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(macro, orient):
    # Side of the macro that its signal pins face after placement
    xs = [(rect[0] + rect[2]) / 2 for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not xs:
        raise Unreadable("macro has no signal pins")
    west = sum(xs) / len(xs) < macro["width"] / 2
    flipped = orient in ("FN", "S")
    return "west" if west != flipped else "east"


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the layout make include")
    parser.add_argument("--flow", required=True, help="the folder of the layout scripts")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, so it must hold signal wiring")
    parser.add_argument("--report", help="file to hold a copy of the report")
    return run_check("check_floorplan", check_level, parser.parse_args())


def check_level(arguments, report):
    targets = LEVELS[arguments.level]
    short = arguments.level.replace("dlf_", "")

    report.line(f"check_floorplan: reading {arguments.def_file}")
    macros = read_lef(arguments.lef)
    layers, vias = read_technology(arguments.lef)
    layout = read_def(arguments.def_file, layers, vias)
    settings_text = read_text(arguments.settings)
    settings = make_block(settings_text, f"{short.upper()}_ENV")
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    for name, component in components.items():
        if component["master"] not in macros:
            raise Unreadable(f"no LEF for {component['master']} of {name}")

    # Outline against the settings
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if "OUTLINE" in settings:
        width, height = map(float, settings["OUTLINE"].split())
        report.check(abs(width - die_width) < 0.5 and abs(height - die_height) < 0.5,
                     f"outline {die_width:.3f} x {die_height:.3f} um, setting {width} x {height}")
    if "aspect_ratio" in targets:
        ratio, spread = targets["aspect_ratio"]
        report.check(abs(die_width / die_height - ratio) <= spread,
                     f"aspect ratio {die_width / die_height:.2f}, target {ratio}:1 +- {spread}")

    # Placement status
    unplaced = [name for name, component in components.items() if not component["placed"]]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Utilization
    used = 0.0
    for component in components.values():
        macro = macros[component["master"]]
        if macro["class"].startswith(("CORE", "BLOCK")) and not component["master"].startswith(("FILLER", "DECAP")):
            used += macro["width"] * macro["height"]
    utilization = 100.0 * used / core_area
    if targets["utilization_pct"]:
        goal, spread = targets["utilization_pct"]
        report.check(abs(utilization - goal) <= spread,
                     f"utilization {utilization:.1f}% of the core, target {goal}% +- {spread}")
    else:
        report.note(f"utilization {utilization:.1f}% of the core")

    # Routing layers of the flow and the layout
    allowed = LAYER_ORDER[:LAYER_ORDER.index(targets["top_signal_layer"]) + 1]
    floorplan_script = f"{arguments.flow}/floorplan_{short}.tcl"
    limits = script_layers(floorplan_script, r"set_routing_layers\s+-signal\s+(M\d)-(M\d)")
    report.check(bool(limits) and all(high in allowed for _, high in limits),
                 f"flow signal layers {limits}, limit {targets['top_signal_layer']}")
    supply_allowed = set(LAYER_ORDER[:LAYER_ORDER.index(targets["top_supply_layer"]) + 1])
    strap_layers = set(script_layers(f"{arguments.flow}/pdn_{short}.tcl", r"add_pdn_stripe .*?-layer\s+(M\d)"))
    report.check(bool(strap_layers) and strap_layers <= supply_allowed,
                 f"flow supply straps on {sorted(strap_layers)}, limit {targets['top_supply_layer']}")
    supply_pins = script_layers(f"{arguments.flow}/pdn_{short}.tcl", r"define_pdn_grid .*?-pins\s+(M\d)")
    report.check(supply_pins == [targets["top_supply_layer"]],
                 f"flow supply pins on {supply_pins}, target {targets['top_supply_layer']}")
    above = sorted(set(layout["routed_layers"]) - set(allowed), key=LAYER_ORDER.index)
    report.check(not above and (layout["routed_layers"] or not arguments.routed),
                 f"signal wiring on {sorted(layout['routed_layers']) or 'no layer yet'}"
                 + "".join(f", {layout['layer_lengths'][layer] / layout['scale']:.1f} um on {layer}" for layer in above))
    report.check(layout["supply_layers"] <= supply_allowed and layout["supply_layers"],
                 f"supply wiring on {sorted(layout['supply_layers'])}, limit {targets['top_supply_layer']}")

    # Pins by edge
    misplaced = []
    for name, pin in pins.items():
        if pin["layer"] is None:
            if pin["direction"] is not None and not name.startswith(("VDD", "VSS")):
                misplaced.append(f"{name} unplaced")
            continue
        if name.startswith(("VDD", "VSS")):
            continue
        x, y = pin["x"] - die[0], pin["y"] - die[1]
        edges = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        edge = min(edges, key=edges.get)
        rule = next((rule for rule in targets["pin_rules"] if re.match(rule[0], name)), None)
        if rule is None:
            misplaced.append(f"{name} has no edge in the plan")
            continue
        _, side, window = rule
        if edge != side:
            misplaced.append(f"{name} on {edge}, plan {side}")
        elif pin["layer"] not in targets["pin_layers"]:
            misplaced.append(f"{name} on {pin['layer']}")
        elif window == "middle" and abs(x - die_width / 2) > 0.1 * die_width:
            misplaced.append(f"{name} at x {x:.1f}, outside the middle fifth")
        elif isinstance(window, float) and abs(x - die_width / 2) > window:
            misplaced.append(f"{name} at x {x:.1f}, more than {window} um from the middle")
    report.check(not misplaced, f"{len(pins)} pins on their edges and layers {sorted(targets['pin_layers'])}"
                 + (": " + ", ".join(misplaced[:8]) if misplaced else ""))

    # Macros and keep-outs
    blocks = {name: component for name, component in components.items()
              if macros[component["master"]]["class"].startswith("BLOCK")}
    halo_x, halo_y = targets["halo"]
    keep_outs = []
    for name, component in blocks.items():
        macro = macros[component["master"]]
        box = placed_box(component, macro)
        keep_outs.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        if component["master"] == "fakeram_256x128":
            if pin_edge(macro, component["orient"]) == "west":
                channel = (box[0] - PIN_CHANNEL_UM, box[1], box[0], box[3])
            else:
                channel = (box[2], box[1], box[2] + PIN_CHANNEL_UM, box[3])
            keep_outs.append((name + " pin channel", channel))
    intruders = []
    for name, component in components.items():
        macro = macros[component["master"]]
        if name in blocks or macro["class"] != "CORE":
            continue
        box = placed_box(component, macro)
        for owner, area in keep_outs:
            if overlaps(box, area):
                intruders.append(f"{name} in {owner}")
                break
    report.check(not intruders, f"no cell in the keep-outs of {len(blocks)} macros"
                 + (": " + ", ".join(intruders[:5]) if intruders else ""))

    if arguments.level == "dlf_lane":
        check_lane_macros(report, blocks, macros, core)
    else:
        check_top_lanes(report, blocks, macros, core, settings)
        check_band_stages(report, components, blocks, macros)

    # Scan chains
    check_chains(report, targets, components, pins, nets, settings)

    report.line(f"check_floorplan: {arguments.level} {'failed, ' + str(report.failures) + ' misses' if report.failures else 'passed'}")
    return 1 if report.failures else 0


def check_lane_macros(report, blocks, macros, core):
    core_height = core[3] - core[1]
    state = {}
    weights = {}
    for name, component in blocks.items():
        match = re.search(r"u_(mag|fs|weight)(\d)[./]u_macro$", name)
        if not match:
            report.check(False, f"macro {name} is not a lane SRAM")
            continue
        box = placed_box(component, macros[component["master"]])
        edge = pin_edge(macros[component["master"]], component["orient"])
        entry = {"box": box, "edge": edge, "orient": component["orient"]}
        if match.group(1) == "weight":
            weights[name] = entry
        else:
            state[match.group(1) + match.group(2)] = entry
    order = ["mag0", "mag1", "mag2", "mag3", "fs0", "fs1"]
    report.check(sorted(state) == sorted(order), f"six 256x128 macros {sorted(state)}")
    report.check(len(weights) == 2, f"two 64x256 macros {sorted(weights)}")
    if sorted(state) != sorted(order) or len(weights) != 2:
        return

    west_to_east = sorted(state, key=lambda name: state[name]["box"][0])
    report.check(west_to_east == order, f"256x128 macros west to east {west_to_east}")
    report.check(all(entry["edge"] == "west" for entry in state.values()),
                 "256x128 pins face west (" + ", ".join(f"{name} {state[name]['orient']}" for name in order) + ")")
    report.check(all(core[3] - entry["box"][3] < 1.0 for entry in state.values()),
                 "256x128 macros along the north edge")
    lefts = [core[0]] + [state[name]["box"][2] for name in order[:-1]]
    gaps = [state[name]["box"][0] - left for name, left in zip(order, lefts)]
    report.check(all(gap >= PIN_CHANNEL_UM - 0.06 for gap in gaps),
                 "pin channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")

    west, east = sorted(weights.values(), key=lambda entry: entry["box"][0])
    report.check(west["edge"] == "east" and east["edge"] == "west",
                 f"64x256 pin edges face each other ({west['orient']} west, {east['orient']} east)")
    report.check(all(entry["box"][3] <= core[1] + core_height / 3 + TOLERANCE for entry in weights.values()),
                 "64x256 macros in the southern third")


def check_top_lanes(report, blocks, macros, core, settings):
    lanes = sorted((component["x"], name, component) for name, component in blocks.items())
    names = [name for _, name, _ in lanes]
    report.check(names == [f"u_lane{index}" for index in range(6)], f"lanes west to east {names}")
    report.check(all(component["orient"] == "N" for _, _, component in lanes), "lanes in orientation R0")
    if not lanes:
        return
    boxes = [placed_box(component, macros[component["master"]]) for _, _, component in lanes]
    channels = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
    limit = LEVELS["dlf_top"]["max_channel_um"]
    report.check(all(0 < channel <= limit for channel in channels),
                 "channels " + ", ".join(f"{channel:.2f}" for channel in channels) + f" um, at most {limit}")
    report.check(len({box[1] for box in boxes}) == 1, "lanes in one row")
    south = boxes[0][1] - core[1]
    north = core[3] - boxes[0][3]
    report.check(south >= float(settings["SOUTH_BAND"]) - 1.0 and north >= float(settings["NORTH_BAND"]) - 1.0,
                 f"south band {south:.1f} um, north band {north:.1f} um")


def check_band_stages(report, components, blocks, macros):
    # Stage k of a west or east band bus serves lane 2 - k or 3 + k and stands in front of it
    spans = {}
    for name, component in blocks.items():
        match = re.fullmatch(r"u_lane(\d)", name)
        if match:
            box = placed_box(component, macros[component["master"]])
            spans[int(match.group(1))] = (box[0] - LEVELS["dlf_top"]["max_channel_um"] / 2,
                                          box[2] + LEVELS["dlf_top"]["max_channel_um"] / 2)
    staged, astray = 0, []
    for name, component in components.items():
        match = re.search(r"(?:^|[./])u_\w+_(west|east)[./]g_stage\[(\d)\]", name)
        if not match or not component["master"].startswith("SDFH"):
            continue
        lane = 2 - int(match.group(2)) if match.group(1) == "west" else 3 + int(match.group(2))
        staged += 1
        left, right = spans.get(lane, (0.0, -1.0))
        if not left <= component["x"] <= right:
            astray.append(f"{name} at x {component['x']:.1f}, lane {lane}")
    report.check(staged > 0 and not astray, f"{staged} band stage registers in front of their lanes"
                 + (f", {len(astray)} astray: " + ", ".join(astray[:3]) if astray else ""))


def check_chains(report, targets, components, pins, nets, settings):
    pin_net = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            pin_net[(owner, pin)] = net
    for name, pin in pins.items():
        pin_net[("PIN", name)] = pin["net"]
        nets.setdefault(pin["net"], [])
        if ("PIN", name) not in nets[pin["net"]]:
            nets[pin["net"]].append(("PIN", name))

    def master(owner):
        return components[owner]["master"] if owner in components else ""

    def scan_loads(net, depth=0):
        # Chain loads of a net, through the buffers and inverters that repair may add
        found = []
        for owner, pin in nets.get(net, []):
            cell = master(owner)
            if owner == "PIN" and pin.startswith("scan_out") or cell.startswith("SDFH") and pin == "SI" \
                    or cell.startswith("DLL") and pin == "D" \
                    or owner in targets["blocks_in_chain"] and pin.startswith("scan_in"):
                found.append((owner, pin))
            elif cell.startswith(("BUF", "INV", "HB")) and pin == "A" and depth < 32:
                output = pin_net.get((owner, "Y"))
                if output:
                    found.extend(scan_loads(output, depth + 1))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    report.check(bool(scan_flops), f"{len(scan_flops)} scan flops")
    sync_pattern = settings.get("SCAN_SYNC_PATTERN")
    seen = set()
    lengths = []
    for chain in range(targets["chains"]):
        start = f"scan_in[{chain}]"
        if start not in pins:
            report.check(False, f"chain {chain}: no port {start}")
            continue
        net = pins[start]["net"]
        flops, blocks, latch, problem, previous = 0, [], None, None, None
        while problem is None:
            loads = [load for load in scan_loads(net) if load != ("PIN", start)]
            if len(loads) != 1:
                problem = f"net {net} has {len(loads)} chain loads {loads[:3]}"
                break
            owner, pin = loads[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"reaches port {pin}"
                break
            if latch is not None:
                problem = f"goes on past lockup latch {latch} to {owner}"
                break
            if owner in targets["blocks_in_chain"]:
                if flops:
                    problem = f"enters {owner} after {flops} of the level's own flops"
                    break
                blocks.append(owner)
                net = pin_net.get((owner, f"scan_out[{chain}]"))
                continue
            if master(owner).startswith("DLL"):
                latch = owner
                if sync_pattern and previous and re.search(sync_pattern, previous):
                    problem = f"ends on synchronizer flop {previous}"
                    break
                net = pin_net.get((owner, "Q"))
                continue
            if owner in seen:
                problem = f"loops at {owner}"
                break
            seen.add(owner)
            flops += 1
            previous = owner
            net = pin_net.get((owner, "QN"))
            if net is None:
                problem = f"{owner} drives nothing"
        if problem is None and blocks != targets["blocks_in_chain"]:
            problem = f"passes blocks {blocks}"
        if problem is None and latch is None:
            problem = "has no lockup latch"
        report.check(problem is None, f"chain {chain}: {flops} flops, lockup {latch}"
                     + (f", blocks {len(blocks)}" if blocks else "") + (f", {problem}" if problem else ""))
        lengths.append(flops)
    missing = scan_flops - seen
    report.check(not missing, f"every scan flop on a chain ({len(missing)} off)")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 2, f"chains balanced, {min(lengths)} to {max(lengths)} flops")

    # Scan enable tree
    if "scan_en" not in pins:
        report.check(False, "no port scan_en")
        return
    reached, fanouts, frontier = set(), [], [(pins["scan_en"]["net"], 0)]
    while frontier:
        net, inversions = frontier.pop()
        loads = [(owner, pin) for owner, pin in nets.get(net, []) if owner != "PIN"]
        fanouts.append((len(loads), net))
        for owner, pin in loads:
            if master(owner).startswith(("BUF", "INV", "HB")) and pin == "A":
                frontier.append((pin_net.get((owner, "Y")), inversions + master(owner).startswith("INV")))
            elif pin == "SE" and inversions % 2 == 0:
                reached.add(owner)
    root_fanout = len([load for load in nets.get(pins["scan_en"]["net"], []) if load[0] != "PIN"])
    worst = max(fanouts)
    report.check(root_fanout <= 4 and worst[0] <= 64 and scan_flops <= reached,
                 f"scan_en tree: port drives {root_fanout}, widest net {worst[0]} loads, "
                 f"{len(reached & scan_flops)} of {len(scan_flops)} scan enables reached")

if __name__ == "__main__":
    sys.exit(main())
