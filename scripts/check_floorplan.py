#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import shlex
import sys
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
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = {"rects": rects, "use": use.group(1) if use else "SIGNAL"}
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1).strip(), "pins": pins}
    return macros


# DEF reading
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) ([-\d]+) ([-\d]+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)) / scale, int(match.group(7)) / scale
        rows.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 0.27)))
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(3)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\S+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        pin = {"net": unescape(match.group(2)), "direction": direction.group(1) if direction else None,
               "layer": None, "x": None, "y": None}
        if layer and place:
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(2)) / scale
            pin["y"] = int(place.group(3)) / scale
        pins[unescape(match.group(1))] = pin
    layout["pins"] = pins

    nets = defaultdict(list)
    routed_layers = set()
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            nets[name].append((unescape(owner), unescape(pin)))
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", match.group(2)))
    layout["nets"] = nets
    layout["routed_layers"] = routed_layers

    special = re.search(r"^SPECIALNETS \d+ ;\s*\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    layout["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", special.group(1))) if special else set()
    layout["blockages"] = bool(re.search(r"^BLOCKAGES", text, re.M))
    return layout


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

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            self.failures += 1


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
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the layout make include")
    parser.add_argument("--flow", required=True, help="the folder of the layout scripts")
    arguments = parser.parse_args()
    targets = LEVELS[arguments.level]
    short = arguments.level.replace("dlf_", "")
    report = Report()

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    macros = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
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
                     f"aspect ratio {die_width / die_height:.2f}, target {ratio}:1")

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
        print(f"INFO  utilization {utilization:.1f}% of the core", flush=True)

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
    report.check(layout["routed_layers"] <= set(allowed),
                 f"signal wiring on {sorted(layout['routed_layers']) or 'no layer yet'}")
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

    print(f"check_floorplan: {arguments.level} {'failed, ' + str(report.failures) + ' misses' if report.failures else 'passed'}")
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
            if owner in targets["blocks_in_chain"]:
                if latch is None:
                    problem = f"enters {owner} without a lockup latch"
                    break
                blocks.append(owner)
                net = pin_net.get((owner, f"scan_out[{chain}]"))
                continue
            if master(owner).startswith("DLL"):
                if latch is not None:
                    problem = "has two lockup latches"
                    break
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
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("check_floorplan: failed, input unreadable")
        sys.exit(2)
