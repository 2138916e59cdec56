#!/usr/bin/env python3
# Clock wire layers

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import (Unreadable, def_statements, place_rect, read_component, read_def_header, read_def_via,
                             read_lef, read_net, read_pin, read_technology, run_check, wire_length)
from listed_miss import verdict_line

# Clock layers of the specification
LEVELS = {
    "dlf_lane": {"trunk_layers": ("M5", "M6"), "top_signal_layer": "M6", "clocks": ["core_clk"], "partitions": []},
    "dlf_top": {"trunk_layers": ("M6", "M7"), "top_signal_layer": "M7", "clocks": ["core_clk"],
                "partitions": ["dlf_lane"]},
}

# Pin access is the part of a trunk wire below the trunk layers that lies within this distance of a pin
# shape of its own net, and every via or patch there that lies wholly within it. It covers the via stack
# from a cell's M1 pin up to the trunk and the short jogs that the router adds on the way, but no run
# between two cells.
PIN_ACCESS_UM = 0.5

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")


def read_layout(path, layers, vias, report):
    # First pass: outline, vias, cells, ports and the connections of every net
    layout = {"rows_dbu": [], "components": {}, "pins": {}, "nets": {}, "uses": {}, "special_signals": []}
    via_layers = dict(vias)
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
                layout["components"][name] = (master, placed)
            elif section == "PINS":
                name, pin = read_pin(words, where)
                layout["pins"][name] = pin
            elif section == "SPECIALNETS":
                use = words[words.index("USE") + 1] if "USE" in words else None
                if use not in ("POWER", "GROUND"):
                    layout["special_signals"].append(words[1])
            elif section == "NETS":
                name, terms, use, _ = read_net(words, where, layers, via_layers, routes=False)
                layout["nets"][name] = terms
                layout["uses"][name] = use
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: cannot read {section or words[0]} statement")
    if "scale" not in layout:
        raise Unreadable(f"{path}: no UNITS")
    layout["via_layers"] = via_layers
    report.line(f"check_clock_layers: {len(layout['components'])} components, {len(layout['pins'])} ports, "
                f"{len(layout['nets'])} nets")
    return layout


# Clock tree from the clock ports through buffers, inverters and clock gates
# A sink is the clock pin of a register, latch, SRAM or clock gate. A net that reaches a sink is a leaf
# net. Every other net of the tree is a trunk net, including one that ends at a lane's clock pin or at
# an output port.
def trace_tree(layout, macros, clocks, partitions):
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    term_net = {}
    for net, terms in nets.items():
        for term in terms:
            term_net[term] = net

    def cell_pin(owner, pin):
        master = components[owner][0]
        if master not in macros:
            raise Unreadable(f"no LEF for {master} of {owner}")
        if pin not in macros[master]["pins"]:
            raise Unreadable(f"{master} of {owner} has no pin {pin}")
        return master, macros[master]["pins"][pin]

    tree = {}
    sinks, ends, others = Counter(), Counter(), Counter()
    frontier = []
    for clock in clocks:
        if clock not in pins or pins[clock]["direction"] != "INPUT":
            raise Unreadable(f"no clock input port {clock}")
        frontier.append(pins[clock]["net"])
    while frontier:
        net = frontier.pop()
        if net in tree:
            continue
        if net not in nets:
            raise Unreadable(f"clock net {net} has no NETS statement")
        kind, drivers, outputs = "trunk", [], []
        for owner, pin in nets[net]:
            if owner == "PIN":
                if pins[pin]["direction"] == "INPUT":
                    drivers.append(pin)
                else:
                    ends["output port"] += 1
                continue
            master, entry = cell_pin(owner, pin)
            if entry["direction"] == "OUTPUT":
                drivers.append(owner)
            elif master in partitions:
                ends[f"{master} clock pin"] += 1
            elif macros[master]["class"].startswith("BLOCK"):
                kind = "leaf"
                sinks["SRAM"] += 1
            elif CLOCK_GATE.match(master) and entry["use"] == "CLOCK":
                kind = "leaf"
                sinks["clock gate"] += 1
                outputs.append(owner)
            elif BUFFER.match(master):
                outputs.append(owner)
            elif entry["use"] == "CLOCK":
                kind = "leaf"
                sinks["register or latch"] += 1
            else:
                kind = "leaf"
                sinks["other"] += 1
                others[f"{master}/{pin}"] += 1
        if len(drivers) != 1:
            raise Unreadable(f"clock net {net} has {len(drivers)} drivers")
        tree[net] = {"kind": kind, "driver": drivers[0]}
        for owner in outputs:
            master = components[owner][0]
            for pin, entry in macros[master]["pins"].items():
                if entry["direction"] == "OUTPUT" and (owner, pin) in term_net:
                    frontier.append(term_net[(owner, pin)])
    return tree, sinks, ends, others


def pin_shapes(layout, macros, terms):
    # Pin rectangles of a net's terminals in DEF units
    scale = layout["scale"]
    shapes = []
    for owner, pin in terms:
        if owner == "PIN":
            shapes.extend(box for _, box in layout["pins"][pin]["shapes"])
            continue
        master, placed = layout["components"][owner]
        if placed is None:
            raise Unreadable(f"{owner} on a clock net is not placed")
        macro = macros[master]
        x, y, orient = placed
        for rect in macro["pins"][pin]["rects"]:
            box = place_rect(orient, macro["width"], macro["height"], rect)
            shapes.append((x + round(box[0] * scale), y + round(box[1] * scale),
                           x + round(box[2] * scale), y + round(box[3] * scale)))
    return shapes


def piece_box(piece):
    _, _, _, x1, y1, x2, y2 = piece
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def near_pin(box, shapes, reach):
    return any(box[0] >= shape[0] - reach and box[1] >= shape[1] - reach and
               box[2] <= shape[2] + reach and box[3] <= shape[3] + reach for shape in shapes)


def length_near_pins(piece, shapes, reach):
    # Clip the wire to each grown pin shape and measure the union of the spans
    _, _, _, x1, y1, x2, y2 = piece
    spans = []
    for shape in shapes:
        low, high = 0.0, 1.0
        for start, delta, minimum, maximum in ((x1, x2 - x1, shape[0] - reach, shape[2] + reach),
                                               (y1, y2 - y1, shape[1] - reach, shape[3] + reach)):
            if delta == 0:
                if not minimum <= start <= maximum:
                    low, high = 1.0, 0.0
            else:
                first, second = sorted(((minimum - start) / delta, (maximum - start) / delta))
                low, high = max(low, first), min(high, second)
        if low <= high:
            spans.append((low, high))
    covered, reached = 0.0, 0.0
    for low, high in sorted(spans):
        if high > reached:
            covered += high - max(low, reached)
            reached = high
    return round(covered * wire_length(piece))


def write_layer_report(path, level, def_file, layers, lengths, scale, tree_line, stray_vias):
    # Clock wire by layer, in three parts: the trunk above the leaf buffers without its pin access, the pin
    # access, and the leaf nets
    targets = LEVELS[level]
    lowest = targets["trunk_layers"][0]
    rows = []
    for layer in layers:
        trunk = lengths["trunk"][layer] - lengths["access"][layer]
        if trunk or lengths["access"][layer] or lengths["leaf"][layer]:
            rows.append((layer, trunk, lengths["access"][layer], lengths["leaf"][layer]))
    totals = tuple(sum(row[index] for row in rows) for index in (1, 2, 3))
    stray = sum(lengths["stray"].values())
    lines = [f"Clock wire by layer: {level}",
             f"routed DEF: {def_file}",
             tree_line.removeprefix("check_clock_layers: "),
             f"trunk: nets above the leaf buffers, without pin access; pin access: trunk wire below {lowest} "
             f"within {PIN_ACCESS_UM} um of a pin shape of its net; leaf: nets that reach a clock pin",
             "",
             f"{'layer':6} {'trunk um':>12} {'access um':>12} {'leaf um':>12}"]
    for layer, trunk, access, leaf in rows + [("total",) + totals]:
        lines.append(f"{layer:6} {trunk / scale:12.1f} {access / scale:12.1f} {leaf / scale:12.1f}")
    lines += ["",
              f"trunk layers: {'-'.join(targets['trunk_layers'])}; trunk wire below {lowest} outside pin access: "
              f"{stray / scale:.2f} um and {stray_vias} vias and patches"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_clock_layers: layer report written to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Report clock wiring by layer and hold the trunk to its layers.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="file to hold a copy of the report")
    parser.add_argument("--layer-report", help="file to hold the wire length by layer of the trunk, pin access and leaves")
    parser.add_argument("--name", help="name of the check in its verdict line (clock-layers-lane or clock-layers-top "
                                       "from the level)")
    return run_check("check_clock_layers", check_level, parser.parse_args())


def check_level(arguments, report):
    targets = LEVELS[arguments.level]
    report.line(f"check_clock_layers: reading {arguments.def_file}")
    macros = read_lef(arguments.lef)
    layers, vias = read_technology(arguments.lef)
    order = {layer: index for index, layer in enumerate(layers)}
    layout = read_layout(arguments.def_file, layers, vias, report)
    scale = layout["scale"]

    # Trace the tree
    tree, sinks, ends, others = trace_tree(layout, macros, targets["clocks"], targets["partitions"])
    trunk = {net for net, entry in tree.items() if entry["kind"] == "trunk"}
    leaf = set(tree) - trunk
    leaf_buffers = {tree[net]["driver"] for net in leaf
                    if tree[net]["driver"] in layout["components"]
                    and BUFFER.match(layout["components"][tree[net]["driver"]][0])}
    report.line(f"check_clock_layers: tree from {', '.join(targets['clocks'])}: {len(trunk)} trunk nets, "
                f"{len(leaf)} leaf nets, {len(leaf_buffers)} leaf buffers, "
                + ", ".join(f"{count} {kind} sinks" for kind, count in sorted(sinks.items()))
                + (", trunk ends at " + ", ".join(f"{count} {kind}{'s' if count > 1 else ''}"
                                                  for kind, count in sorted(ends.items())) if ends else ""))
    if others:
        report.note("other sinks: " + ", ".join(f"{name} x{count}" for name, count in others.most_common(5)))

    # Measure the wiring
    lowest = order[targets["trunk_layers"][0]]
    highest = order[targets["top_signal_layer"]]
    reach = round(PIN_ACCESS_UM * scale)
    lengths = {"trunk": defaultdict(int), "leaf": defaultdict(int), "access": defaultdict(int),
               "stray": defaultdict(int), "above": defaultdict(int)}
    access_vias, stray_shapes, above_vias = 0, 0, 0
    stray_nets, above_nets = Counter(), Counter()
    routed = set()
    for section, words, line in def_statements(arguments.def_file):
        if section != "NETS":
            continue
        where = f"{arguments.def_file}:{line}"
        try:
            name, terms, use, pieces = read_net(words, where, layers, layout["via_layers"])
        except (ValueError, IndexError):
            raise Unreadable(f"{where}: cannot read NETS statement")
        for piece in pieces:
            if order[piece[2]] > highest:
                above_nets[name] += 1
                if piece[0] == "via":
                    above_vias += 1
                else:
                    lengths["above"][piece[2]] += wire_length(piece)
        if name not in tree:
            continue
        if pieces:
            routed.add(name)
        kind = tree[name]["kind"]
        shapes = pin_shapes(layout, macros, terms) if kind == "trunk" else []
        for piece in pieces:
            lengths[kind][piece[1]] += wire_length(piece)
            if kind == "leaf" or order[piece[1]] >= lowest:
                continue
            if piece[0] == "wire":
                inside = length_near_pins(piece, shapes, reach)
                lengths["access"][piece[1]] += inside
                if inside < wire_length(piece):
                    lengths["stray"][piece[1]] += wire_length(piece) - inside
                    stray_nets[name] += 1
            elif near_pin(piece_box(piece), shapes, reach):
                access_vias += piece[0] == "via"
            else:
                stray_shapes += 1
                stray_nets[name] += 1

    # Report by layer
    def um(value):
        return f"{value / scale:10.1f}"

    report.line(f"{'layer':6} {'trunk um':>10} {'access um':>10} {'leaf um':>10}")
    for layer in layers:
        if any(lengths[kind][layer] for kind in ("trunk", "leaf")) or layer in targets["trunk_layers"]:
            report.line(f"{layer:6} {um(lengths['trunk'][layer])} {um(lengths['access'][layer])} "
                        f"{um(lengths['leaf'][layer])}")
    report.line(f"{'total':6} {um(sum(lengths['trunk'].values()))} {um(sum(lengths['access'].values()))} "
                f"{um(sum(lengths['leaf'].values()))}")
    report.note(f"pin access: the part of a trunk wire below {targets['trunk_layers'][0]} within {PIN_ACCESS_UM} um "
                f"of a pin shape of its net, and the vias and patches wholly within it ({access_vias} vias)")

    # Judge the trunk layers and the routing limit
    unrouted = sorted(set(tree) - routed)
    report.check(not unrouted, f"{len(tree) - len(unrouted)} of {len(tree)} clock nets routed"
                 + (": " + ", ".join(unrouted[:5]) if unrouted else ""))
    off_tree = sorted(net for net, use in layout["uses"].items() if use == "CLOCK" and net not in tree)
    report.check(not off_tree, f"every clock net of the DEF on the tree ({len(off_tree)} off)"
                 + (": " + ", ".join(off_tree[:5]) if off_tree else ""))
    stray = sum(lengths["stray"].values())
    trunk_passed = not stray and not stray_shapes
    report.check(trunk_passed,
                 f"trunk wiring below {targets['trunk_layers'][0]} outside pin access: {stray / scale:.2f} um, "
                 f"{stray_shapes} vias and patches"
                 + "".join(f", {value / scale:.2f} um on {layer}" for layer, value in sorted(lengths["stray"].items())
                           if value)
                 + (" in " + ", ".join(f"{net} ({count})" for net, count in stray_nets.most_common(5))
                    if stray_nets else ""))
    above = sum(lengths["above"].values())
    report.check(not above_nets and not layout["special_signals"],
                 f"signal wiring above {targets['top_signal_layer']}: {above / scale:.1f} um, {above_vias} vias"
                 + "".join(f", {value / scale:.1f} um on {layer}" for layer, value in sorted(lengths["above"].items()))
                 + (" in " + ", ".join(f"{net}" for net, _ in above_nets.most_common(5)) if above_nets else "")
                 + (f"; special nets that carry signals: {', '.join(layout['special_signals'][:5])}"
                    if layout["special_signals"] else ""))
    if arguments.layer_report:
        tree_line = next(line for line in report.lines if line.startswith("check_clock_layers: tree"))
        write_layer_report(arguments.layer_report, arguments.level, arguments.def_file, layers, lengths, scale,
                           tree_line, stray_shapes)
    report.line(f"check_clock_layers: {arguments.level} "
                + (f"failed, {report.failures} misses" if report.failures else "passed"))

    # Give the trunk wire below its layers as the figure, unless another judgment missed too
    # The figure says nothing of an unrouted net or of wiring above the top layer, so such a miss leaves the
    # check without a verdict line, and CI cannot take it for the listed one.
    if unrouted or off_tree or above_nets or layout["special_signals"]:
        report.line(f"check_clock_layers: no verdict line, since the misses go beyond the trunk wiring "
                    f"below {targets['trunk_layers'][0]}")
    else:
        name = arguments.name or "clock-layers-" + arguments.level.removeprefix("dlf_")
        report.line(verdict_line(name, trunk_passed, stray / scale, "um", 0, False, 2))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
