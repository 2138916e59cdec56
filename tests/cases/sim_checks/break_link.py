#!/usr/bin/env python3
# Netlist copy with one scan link broken

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scan"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="dlf_lane")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=600, help="flop of the chain that is bypassed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the bypassed flop and the one after it
    text = pathlib.Path(args.netlist).read_text()
    modules = netlist.read([args.netlist])
    connectivity = netlist.Connectivity(modules[args.module], modules)
    elements, _ = netlist.trace_chain(connectivity, args.chain)
    flops = [name for kind, name in elements if kind == "flop"]
    bypassed = flops[args.position]
    following = flops[args.position + 1]
    source_net = connectivity.pin_net(bypassed, "SI")

    # Feed the next flop's scan input from the bypassed flop's own source
    escaped = re.escape(following if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", following) else "\\" + following + " ")
    statement = re.compile(r"(\s" + escaped + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
    written = "\\" + source_net + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", source_net) else source_net
    text, count = statement.subn(lambda match: match.group(1) + written + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"break link: no SI pin of {following} found")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"break link: chain {args.chain} bypasses {bypassed}; {following} now shifts from {source_net}")


if __name__ == "__main__":
    main()
