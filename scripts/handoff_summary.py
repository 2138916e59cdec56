#!/usr/bin/env python3
# Hand-off summaries

import argparse
import os
import re
import sys

HEADER = re.compile(r"^timing report: (\S+), mode (\S+), corner (\S+)$")
CHECK = re.compile(r"^(setup|hold): worst slack (-?[0-9.]+) ps, total negative slack (-?[0-9.]+) ps, "
                   r"(\d+) failing endpoints, (\d+) of the (\d+) worst paths end on an SRAM or lane model$")

TIMING_NOTES = [
    "Slack in ps, from the routed database with its extracted wires and the mode's own constraints, one corner "
    "a session. A setup slack of 0.0 ps with no failing endpoint is a scan lockup latch that borrows time.",
    "The SRAMs have typical-only models (fakeram), so every figure on a path through an SRAM is an estimate at "
    "SS and FF. At the top, each lane is timed by its own Liberty view, whose arcs hold the lane's SRAM paths, "
    "so the top's figures on lane pins are estimates too. The last column counts the ten worst setup and hold "
    "paths that start or end on an SRAM or a lane.",
]

VIEW_NOTES = [
    "The SRAMs have typical-only models (fakeram), so the SS and FF Liberty arcs through them are estimates, "
    "as is every top arc that passes a lane.",
    "Liberty is written from the routed database and its extracted wires, with the mode's constraints less "
    "their port drivers and derates. The func views are fresh, and the func_aged views carry the 5% late "
    "aging derate on every cell delay. Your own variation derates go on top of either. The scan enable and "
    "test mode are left free, so the func_aged views serve the shift mode too.",
    "The kit has one extraction rule set, so the SPEF is the only corner of parasitics: read it at every "
    "corner.",
    "LEVEL_MODE.sdc is the committed constraint file, which sources the sign-off SDC procedures for its port budgets. "
    "LEVEL_MODE_routed.sdc is the same mode as read on the routed level at SS, with the budgets' reference "
    "pin written out, and needs none of them.",
    "LEVEL.v leaves out fillers, taps and antenna cells, and LEVEL_pg.v holds every cell with its supply pins.",
]


def fail(message):
    print(f"handoff: {message}", flush=True)
    sys.exit(1)


def read_timing_report(path):
    # Header and the setup and hold lines of one report
    if not os.path.isfile(path):
        fail(f"missing timing report {path}")
    entry = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not HEADER.match(lines[0]):
        fail(f"cannot read the header of {path}")
    entry["level"], entry["mode"], entry["corner"] = HEADER.match(lines[0]).groups()
    for line in lines:
        match = CHECK.match(line)
        if match:
            check, worst, total, failing, estimated, paths = match.groups()
            entry[check] = (float(worst), float(total), int(failing), int(estimated), int(paths))
    for check in ("setup", "hold"):
        if check not in entry:
            fail(f"no {check} summary in {path}")
    if lines[-1] != "end of report":
        fail(f"{path} ends early")
    return entry


def timing(arguments):
    entries = [read_timing_report(path) for path in arguments.reports]
    for path in arguments.clock_wire:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing clock wire report {path}")

    # Tabulate setup and hold of every level, mode and corner
    heading = (f"{'level':9} {'mode':10} {'corner':6} {'setup WNS':>9} {'TNS':>9} {'failing':>7} "
               f"{'hold WNS':>9} {'TNS':>9} {'failing':>7}  {'on SRAM/lane':>12}")
    lines = ["Timing of the routed levels", "", heading, "-" * len(heading)]
    for entry in entries:
        setup, hold = entry["setup"], entry["hold"]
        # Print a slack that rounds to zero without its sign
        setup_slack, setup_total, hold_slack, hold_total = (round(value, 1) + 0.0 for value in
                                                              (setup[0], setup[1], hold[0], hold[1]))
        lines.append(f"{entry['level']:9} {entry['mode']:10} {entry['corner']:6} {setup_slack:9.1f} {setup_total:9.1f} "
                     f"{setup[2]:7d} {hold_slack:9.1f} {hold_total:9.1f} {hold[2]:7d}  "
                     f"{setup[3]:5d}, {hold[3]:d} of 10")
    lines.append("")
    lines.extend(TIMING_NOTES)
    lines.append("")
    lines.append("Clock wire by layer: " + ", ".join(arguments.clock_wire))
    lines.append("Reports: " + os.path.dirname(os.path.dirname(arguments.reports[0])) + "/LEVEL/MODE_CORNER.rpt")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"handoff: {len(entries)} timing reports and {len(arguments.clock_wire)} clock wire reports written, "
          f"summary in {arguments.out}", flush=True)


def size_text(size):
    for unit in ("B", "kB", "MB", "GB"):
        if size < 1000 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1000.0


def views(arguments):
    # List every view with its size and the time of the session that wrote it
    rows = []
    missing = []
    for path in arguments.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
            continue
        seconds_file = os.path.join(os.path.dirname(path), "logs", os.path.basename(path) + ".seconds")
        if os.path.isfile(seconds_file):
            with open(seconds_file) as handle:
                built = f"{handle.read().strip()} s"
        else:
            built = "copied"
        rows.append((path, size_text(os.path.getsize(path)), built))
    width = max(len(row[0]) for row in rows) if rows else 10
    lines = ["Hand-off views", "", f"{'view':{width}} {'size':>10} {'build':>8}"]
    lines += [f"{path:{width}} {size:>10} {built:>8}" for path, size, built in rows]
    lines.append("")
    lines.extend(VIEW_NOTES)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if missing:
        fail(f"{len(missing)} views missing or empty: {', '.join(missing)}")
    print(f"handoff: {len(rows)} views written, list in {arguments.out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Summarize the timing reports, or list the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)
    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("--out", required=True)
    timing_parser.add_argument("--clock-wire", nargs="+", required=True)
    timing_parser.add_argument("--reports", nargs="+", required=True)
    views_parser = commands.add_parser("views")
    views_parser.add_argument("--out", required=True)
    views_parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "timing":
        timing(arguments)
    else:
        views(arguments)


if __name__ == "__main__":
    main()
