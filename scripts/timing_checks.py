#!/usr/bin/env python3
# Timing checks across the hierarchy

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

from listed_miss import verdict_line

# Warnings of a clean session, each with the reason why it is harmless
ALLOWED_WARNINGS = {
    "STA-1140": "the SRAM Liberty has one corner and is read again for every corner",
    "STA-1122": "the kit's fast SIMPLE RVT library has XOR arcs that the slow one lacks, and these are passed by",
}
ERROR_LINE = re.compile(r"^(\[ERROR|Error:|.*\bSegmentation fault\b)")
WARNING_LINE = re.compile(r"^\[WARNING (\S+)\]")
TIME_LINE = re.compile(r"^time: ([0-9.]+) s wall, peak memory ([0-9]+) kB$")
LEVEL_BLOCK_SIZE = {"dlf_lane": 0, "dlf_top": 6}

# Fields of each record of a session's results, after the record's name
RECORDS = {
    "design": ["name", "mode", "cells", "blocks"],
    "source": ["clock", "pin", "pins"],
    "slack": ["mode", "corner", "check", "worst", "total", "failing"],
    "paths": ["mode", "corner", "check", "file"],
    "arrival": ["corner", "group", "kind", "time", "pin"],
    "slew": ["corner", "group", "kind", "time", "pin"],
    "end": [],
}
NUMBERS = {"cells", "blocks", "pins", "worst", "total", "failing", "time"}


class Session:
    """One timing session: its results, log, exit status and run time."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.faults = []
        self.records = defaultdict(list)
        self.time = None
        self.read_status()
        self.read_log()
        self.read_results()

    def read_status(self):
        path = self.prefix + ".rc"
        if not os.path.exists(path):
            self.faults.append(f"tool error: {path} is missing, so the session never ended")
            return
        status = open(path).read().strip()
        if status != "0":
            self.faults.append(f"tool error: the session ended with exit status {status}")
        path = self.prefix + ".time"
        if os.path.exists(path):
            for line in open(path):
                match = TIME_LINE.match(line.strip())
                if match:
                    self.time = (float(match.group(1)), int(match.group(2)) / 1024.0 / 1024.0)

    def read_log(self):
        path = self.prefix + ".log"
        if not os.path.exists(path):
            self.faults.append(f"tool error: no log {path}")
            return
        for number, line in enumerate(open(path, errors="replace"), 1):
            line = line.rstrip("\n")
            if ERROR_LINE.match(line):
                self.faults.append(f"tool error: {path}:{number}: {line}")
                continue
            match = WARNING_LINE.match(line)
            if match and match.group(1) not in ALLOWED_WARNINGS:
                self.faults.append(f"unexpected warning: {path}:{number}: {line}")

    def read_results(self):
        path = self.prefix + ".tsv"
        if not os.path.exists(path):
            self.faults.append(f"missing results: {path}")
            return
        ended = False
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            names = RECORDS.get(fields[0])
            if names is None or len(fields) != len(names) + 1 or ended:
                self.faults.append(f"unparsed line: {path}:{number}: {line.strip()}")
                continue
            record = dict(zip(names, fields[1:]))
            try:
                for name in NUMBERS & record.keys():
                    record[name] = float(record[name])
            except ValueError:
                self.faults.append(f"unparsed line: {path}:{number}: {line.strip()}")
                continue
            self.records[fields[0]].append(record)
            ended = fields[0] == "end"
        if not ended:
            self.faults.append(f"unparsed results: {path} stops before its end record")
        if len(self.records["design"]) != 1:
            self.faults.append(f"unparsed results: {path} needs exactly one design record")

    @property
    def design(self):
        return self.records["design"][0] if self.records["design"] else {}


class Report:
    """Lines of a check's report, printed as they come, and its verdict."""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.misses = []
        self.faults = 0

    def say(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def table(self, header, rows):
        widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
        for row in [header] + rows:
            self.say("  " + "  ".join(str(value).rjust(width) for value, width in zip(row, widths)))

    def miss(self, text):
        self.misses.append(text)

    # A fault is a miss that leaves the check without a figure, such as a failed session or a missing corner
    def fault(self, text):
        self.misses.append(text)
        self.faults += 1

    # Give the figure as value, unit, limit, whether higher is better and the digits to print
    def finish(self, figure=None):
        self.say()
        for text in self.misses:
            self.say(f"{self.name}: FAIL: {text}")
        self.say(f"{self.name}: {'FAIL' if self.misses else 'PASS'}")
        if figure is not None and not self.faults:
            self.say(verdict_line(self.name, not self.misses, *figure))
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return 1 if self.misses else 0


def load_sessions(report, prefixes):
    sessions = []
    for prefix in prefixes:
        session = Session(prefix)
        for fault in session.faults[:20]:
            report.fault(fault)
        if len(session.faults) > 20:
            report.fault(f"{len(session.faults) - 20} more faults in {prefix}")
        if session.time:
            report.say(f"session {os.path.basename(prefix)}: {session.time[0]:.0f} s, peak memory {session.time[1]:.1f} GB")
        sessions.append(session)
    return sessions


def check_level(report, session, level):
    design = session.design
    if not design:
        return False
    if design["name"] != level:
        report.fault(f"{session.prefix} timed {design['name']}, not {level}")
    if design["blocks"] != LEVEL_BLOCK_SIZE[level]:
        report.fault(f"{session.prefix} linked {design['blocks']:.0f} lanes, not {LEVEL_BLOCK_SIZE[level]}")
    return True


def show(value):
    return "none" if abs(value) > 1e20 else f"{value:.1f}"


def flat(arguments):
    report = Report(arguments.name, arguments.report)
    report.say(f"{arguments.name}: flat setup and hold of {arguments.level}")
    sessions = load_sessions(report, arguments.sessions)
    rows = []
    seen = set()
    worst = None
    for session in sessions:
        if not check_level(report, session, arguments.level):
            continue
        report.say(f"{session.design['mode']}: {session.design['cells']:.0f} cells, {session.design['blocks']:.0f} lanes")
        for record in session.records["slack"]:
            seen.add((record["mode"], record["corner"], record["check"]))
            if abs(record["worst"]) <= 1e20 and (worst is None or record["worst"] < worst):
                worst = record["worst"]
            rows.append([record["mode"], record["corner"], record["check"], show(record["worst"]),
                         show(record["total"]), f"{record['failing']:.0f}"])
            if record["worst"] < 0:
                report.miss(f"{record['mode']} {record['corner']} {record['check']}: worst slack {record['worst']:.1f} ps, "
                            f"total {record['total']:.1f} ps over {record['failing']:.0f} ends")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                if (mode, corner, check) not in seen:
                    report.fault(f"no {check} figures for {mode} at {corner}")
    report.say()
    report.table(["mode", "corner", "check", "WNS ps", "TNS ps", "failing ends"], rows)
    paths = sorted({record["file"] for session in sessions for record in session.records["paths"]})
    if paths:
        report.say()
        report.say("worst paths: " + " ".join(paths))

    # Fold setup and hold into the worst slack of either
    return report.finish(None if worst is None else (worst, "ps", 0, True, 1))


def spread(values):
    return min(values), max(values), sum(values) / len(values)


def tree(arguments):
    report = Report(arguments.name, arguments.report)
    report.say(f"{arguments.name}: clock insertion and skew of {arguments.level} at {arguments.corner}")
    sessions = load_sessions(report, [arguments.session])
    session = sessions[0]
    if not check_level(report, session, arguments.level):
        return report.finish()
    arrivals = [record for record in session.records["arrival"] if record["corner"] == arguments.corner]
    ports = [record["time"] for record in arrivals if record["kind"] == "source"]
    sinks = defaultdict(list)
    entries = defaultdict(list)
    for record in arrivals:
        if record["kind"] in ("register", "latch", "sram"):
            sinks[record["group"]].append(record)
        elif record["kind"] == "entry":
            entries[record["group"]].append(record["time"])
    if len(ports) != 1 or not sinks:
        report.fault(f"no clock port or no sinks at {arguments.corner}")
        return report.finish()
    origin = ports[0]
    every = [record["time"] - origin for records in sinks.values() for record in records]
    low, high, mean = spread(every)
    counts = defaultdict(int)
    for records in sinks.values():
        for record in records:
            counts[record["kind"]] += 1
    source = session.records["source"][0]["pin"] if session.records["source"] else "none"
    report.say(f"source {source}, sinks: "
               + ", ".join(f"{counts[kind]} {kind}" for kind in ("register", "latch", "sram")))
    report.say(f"insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps, skew {high - low:.1f} ps")
    margins = [(arguments.insertion - high, f"insertion {high:.1f} ps against {arguments.insertion:g} ps"),
               (arguments.skew - (high - low), f"skew {high - low:.1f} ps against {arguments.skew:g} ps")]
    if high > arguments.insertion:
        report.miss(f"insertion {high:.1f} ps over {arguments.insertion:g} ps")
    if high - low > arguments.skew:
        report.miss(f"skew {high - low:.1f} ps over {arguments.skew:g} ps")
    blocks = sorted(group for group in sinks if group != "top")
    if len(blocks) != LEVEL_BLOCK_SIZE[arguments.level]:
        report.fault(f"sinks found in {len(blocks)} lanes, not {LEVEL_BLOCK_SIZE[arguments.level]}")
    rows = []
    if "top" in sinks:
        times = [record["time"] - origin for record in sinks["top"]]
        low, high, mean = spread(times)
        rows.append(["top", len(times), "", f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{high - low:.1f}"])
    for block in blocks:
        if not entries[block]:
            report.fault(f"no entry of the tree into {block}")
            continue
        trunk = max(entries[block]) - origin
        times = [record["time"] - origin - trunk for record in sinks[block]]
        low, high, mean = spread(times)
        rows.append([block, len(times), f"{trunk:.1f}", f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{high - low:.1f}"])
        margins += [(arguments.trunk - trunk, f"{block}: trunk {trunk:.1f} ps against {arguments.trunk:g} ps"),
                    (arguments.block_insertion - high,
                     f"{block}: lane insertion {high:.1f} ps against {arguments.block_insertion:g} ps"),
                    (arguments.block_skew - (high - low),
                     f"{block}: lane skew {high - low:.1f} ps against {arguments.block_skew:g} ps")]
        if trunk > arguments.trunk:
            report.miss(f"{block}: trunk {trunk:.1f} ps over {arguments.trunk:g} ps")
        if high > arguments.block_insertion:
            report.miss(f"{block}: lane insertion {high:.1f} ps over {arguments.block_insertion:g} ps")
        if high - low > arguments.block_skew:
            report.miss(f"{block}: lane skew {high - low:.1f} ps over {arguments.block_skew:g} ps")
    if blocks:
        report.say()
        report.say("arrival at each part's sinks, the lanes' from their own clock entry (ps)")
        report.table(["part", "sinks", "trunk", "min", "max", "mean", "skew"], rows)
    latest = sorted((record for records in sinks.values() for record in records), key=lambda record: -record["time"])[:5]
    report.say()
    report.say("latest sinks:")
    for record in latest:
        report.say(f"  {record['time'] - origin:.1f} ps  {record['kind']}  {record['pin']}")

    # Take the smallest margin against the limits and the lanes' shares
    margin, text = min(margins)
    report.say()
    report.say(f"worst margin {margin:.1f} ps: {text}")
    return report.finish((margin, "ps", 0, True, 1))


def slew(arguments):
    report = Report(arguments.name, arguments.report)
    limit = arguments.limit
    if limit is None:
        limits = tomllib.load(open(arguments.limits_file, "rb"))
        limit = float(limits["limits"]["clock_slew_ps"])
    report.say(f"{arguments.name}: clock slew of {arguments.level} against {limit:g} ps")
    sessions = load_sessions(report, arguments.sessions)
    rows = []
    seen = set()
    over_all = []
    slowest = None
    for session in sessions:
        if not check_level(report, session, arguments.level):
            continue
        mode = session.design["mode"]
        source = session.records["source"][0] if session.records["source"] else None
        by_corner = defaultdict(list)
        for record in session.records["slew"]:
            by_corner[record["corner"]].append(record)
        if not by_corner:
            report.fault(f"{session.prefix} holds no slews")
        for corner, records in by_corner.items():
            if not source or len(records) != source["pins"]:
                report.fault(f"{mode} {corner}: slews at {len(records)} pins of a tree of "
                             f"{source['pins'] if source else 0:.0f}")
                continue
            seen.add((mode, corner))
            worst = max(records, key=lambda record: record["time"])
            slowest = worst["time"] if slowest is None else max(slowest, worst["time"])
            over = [record for record in records if record["time"] > limit]
            over_all += [(mode, corner, record) for record in over]
            rows.append([mode, corner, len(records), f"{worst['time']:.1f}", worst["kind"], worst["pin"], len(over)])
            if over:
                report.miss(f"{mode} {corner}: {len(over)} pins over {limit:g} ps, worst {worst['time']:.1f} ps "
                            f"at {worst['pin']}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            if (mode, corner) not in seen:
                report.fault(f"no slews in {mode} at {corner}")
    report.say()
    report.table(["mode", "corner", "pins", "worst ps", "kind", "worst pin", "over"], rows)
    if over_all:
        report.say()
        report.say("pins over the limit, worst first:")
        for mode, corner, record in sorted(over_all, key=lambda item: -item[2]["time"])[:30]:
            report.say(f"  {record['time']:.1f} ps  {mode} {corner}  {record['kind']}  {record['pin']}")
    return report.finish(None if slowest is None else (slowest, "ps", limit, False, 1))


def require(arguments):
    missing = [path for path in arguments.files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if not missing:
        return 0
    report = Report(arguments.name, arguments.report)
    for path in missing:
        report.fault(f"missing input {path}")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="Judge the timing sessions of one level.")
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, function):
        sub = commands.add_parser(name)
        sub.add_argument("--name", required=True)
        sub.add_argument("--report", required=True)
        sub.set_defaults(function=function)
        return sub

    sub = command("require", require)
    sub.add_argument("files", nargs="*")

    sub = command("flat", flat)
    sub.add_argument("--level", required=True, choices=LEVEL_BLOCK_SIZE)
    sub.add_argument("--modes", nargs="+", required=True)
    sub.add_argument("--corners", nargs="+", required=True)
    sub.add_argument("sessions", nargs="+")

    sub = command("tree", tree)
    sub.add_argument("--level", required=True, choices=LEVEL_BLOCK_SIZE)
    sub.add_argument("--corner", required=True)
    sub.add_argument("--insertion", type=float, required=True)
    sub.add_argument("--skew", type=float, required=True)
    sub.add_argument("--trunk", type=float, default=0.0)
    sub.add_argument("--block-insertion", type=float, default=0.0)
    sub.add_argument("--block-skew", type=float, default=0.0)
    sub.add_argument("session")

    sub = command("slew", slew)
    sub.add_argument("--level", required=True, choices=LEVEL_BLOCK_SIZE)
    sub.add_argument("--modes", nargs="+", required=True)
    sub.add_argument("--corners", nargs="+", required=True)
    sub.add_argument("--limit", type=float)
    sub.add_argument("--limits-file")
    sub.add_argument("sessions", nargs="+")

    arguments = parser.parse_args()
    if arguments.command == "slew" and arguments.limit is None and not arguments.limits_file:
        parser.error("slew needs --limit or --limits-file")
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
