#!/usr/bin/env python3
# Scan shift check of a stitched netlist

import argparse
import contextlib
import fcntl
import hashlib
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_library  # noqa: E402
import netlist  # noqa: E402

CHAINS = 8
LANES = 6
HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
STITCH = re.compile(r"scan stitch: chain (\d+) has (\d+) flops and (\d+) blocks")
VERILATOR_OPTIONS = [
    "--binary", "--timing", "-j", "4", "--threads", "1", "-fno-dfg",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
    "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
]


class CheckFailed(Exception):
    pass


def stitch_report(path, blocks):
    """Flops of each chain's own segment, as the stitch reported them."""
    if not pathlib.Path(path).is_file():
        raise CheckFailed(f"stitch log {path} not found")
    lengths = {}
    for chain, flops, block_count in STITCH.findall(pathlib.Path(path).read_text()):
        if int(block_count) != blocks:
            raise CheckFailed(f"{path}: chain {chain} passes {block_count} blocks, not {blocks}")
        lengths[int(chain)] = int(flops)
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckFailed(f"{path}: stitch report names chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def trace_level(module, modules, segment, blocks, problems):
    """Trace every chain of one level against the stitch report, and return the inverters on each."""
    connectivity = netlist.Connectivity(module, modules)
    scan_flops = {name for name, (cell, _) in module.instances.items() if netlist.SCAN_FLOP.match(cell)}
    covered = set()
    inverters = []
    for chain in range(CHAINS):
        inverters.append(0)
        try:
            elements, inversions = netlist.trace_chain(connectivity, chain)
        except ValueError as error:
            problems.append(f"{module.name}: {error}")
            continue
        flops = [name for kind, name in elements if kind == "flop"]
        covered.update(flops)
        inverters[chain] = inversions - len(flops)

        # Group the chain's own flops between the lanes and the latch that it passes
        steps = []
        for kind, name in elements:
            label = "flops" if kind == "flop" else "latch" if kind == "latch" else name
            if label == "flops" and steps and steps[-1][0] == "flops":
                steps[-1][1] += 1
            else:
                steps.append([label, 1 if label == "flops" else name])
        found = [label for label, _ in steps]
        print(f"scan: {module.name} chain {chain}: "
              + ", ".join(f"{detail} flops" if label == "flops" else f"latch {detail}" if label == "latch" else label
                          for label, detail in steps)
              + f", {inverters[chain]} inverters")

        # Hold the chain to its plan: the lanes in order, then the level's own flops and one lockup latch
        expected = [f"u_lane{lane}" for lane in range(blocks)] + ["flops", "latch"]
        if found != expected:
            problems.append(f"{module.name}: chain {chain} runs through {', '.join(found) or 'nothing'},"
                            f" not {', '.join(expected)}")
        if len(flops) != segment[chain]:
            problems.append(f"{module.name}: chain {chain} links {len(flops)} flops, the stitch reported {segment[chain]}")
    if covered != scan_flops:
        problems.append(f"{module.name}: {len(scan_flops - covered)} of {len(scan_flops)} scan flops are on no chain")
    return inverters


@contextlib.contextmanager
def big_job(lock_path):
    """Hold the machine's lock for jobs of several gigabytes, where one is given."""
    if not lock_path:
        yield
        return
    with open(lock_path, "a") as lock:
        print(f"scan: waiting for {lock_path}")
        fcntl.flock(lock, fcntl.LOCK_EX)
        yield


def build(level, sources, build_dir, lock_path):
    """Compile the bench, unless the same sources were compiled before."""
    digest = hashlib.sha256(" ".join(VERILATOR_OPTIONS).encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = build_dir / "build.sha256"
    binary = build_dir / "obj" / f"scan_{level}_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"scan: bench for the {level} is up to date")
        return binary
    stamp.unlink(missing_ok=True)
    command = ["verilator", *VERILATOR_OPTIONS, "--top-module", f"scan_{level}_tb",
               "-Mdir", str(build_dir / "obj"), "-o", f"scan_{level}_tb", *map(str, sources[:-1]), "-v", str(sources[-1])]
    with big_job(lock_path), open(build_dir / "build.log", "w") as log:
        print(f"scan: compiling the {level} bench")
        start = time.time()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not binary.is_file():
        print((build_dir / "build.log").read_text()[-3000:])
        raise CheckFailed(f"bench compile failed, see {build_dir / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"scan: compiled in {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-log", required=True, help="placement log with the lane's stitch report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-log", help="placement log with the top's stitch report")
    parser.add_argument("--build", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--lock", help="lock file that queues large jobs, held while the bench compiles")
    parser.add_argument("--simulate-with", help="four-state simulator command that builds and runs the bench in one"
                        " step, with the sources and plusargs appended; replaces Verilator")
    args = parser.parse_args()
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    try:
        # Read the stitch reports and the netlists
        lane_segment = stitch_report(args.lane_log, 0)
        paths = [args.lane_netlist]
        if args.level == "top":
            if not args.top_netlist or not args.top_log:
                raise CheckFailed("the top needs --top-netlist and --top-log")
            top_segment = stitch_report(args.top_log, LANES)
            paths.insert(0, args.top_netlist)
        for path in paths:
            if not pathlib.Path(path).is_file():
                raise CheckFailed(f"netlist {path} not found")
        print(f"scan: reading {', '.join(paths)}")
        modules = netlist.read(paths)
        for name in ["dlf_lane"] + (["dlf_top"] if args.level == "top" else []):
            if name not in modules:
                raise CheckFailed(f"no module {name} in {', '.join(paths)}")

        # Trace the chains of each level, and shift even where a chain is broken
        problems = []
        lane_inverters = trace_level(modules["dlf_lane"], modules, lane_segment, 0, problems)
        lengths = lane_segment
        inverters = lane_inverters
        if args.level == "top":
            top_inverters = trace_level(modules["dlf_top"], modules, top_segment, LANES, problems)
            lengths = [top_segment[chain] + LANES * lane_segment[chain] for chain in range(CHAINS)]
            inverters = [top_inverters[chain] + LANES * lane_inverters[chain] for chain in range(CHAINS)]

        # Write the netlists without fill and tap cells, and the cell library
        sources = [HERE / "scan_shift_check.sv", HERE / f"scan_{args.level}_tb.sv"]
        for index, path in enumerate(paths):
            stripped = build_dir / f"netlist{index}_{pathlib.Path(path).name}"
            stripped.write_text(netlist.strip_empty_cells(pathlib.Path(path).read_text()))
            sources.append(stripped)
        sources += [ROOT / "rtl/macros/fakeram_256x128.sv", ROOT / "rtl/macros/fakeram7_64x256.sv"]
        four_state = args.simulate_with is not None
        cells = build_dir / ("asap7_cells_four_state.v" if four_state else "asap7_cells.v")
        cell_library.write(args.kit, HERE / "asap7_sequential.v", cells, four_state)
        sources.append(cells)

        # Compile and shift
        # Two-state runs start from random flop values, drawn anew for each seed; four-state runs start unknown.
        if not four_state:
            binary = build(args.level, sources, build_dir, args.lock)
        plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
        plusargs += [f"+invert{chain}={(lengths[chain] + inverters[chain]) % 2}" for chain in range(CHAINS)]
        failures = 0
        for seed in args.seeds:
            print(f"scan: shift run with seed {seed}")
            log_path = build_dir / f"shift.{seed}.log"
            if four_state:
                command = [*shlex.split(args.simulate_with), *map(str, sources[:-1]), "-v", str(sources[-1])]
            else:
                command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
            with open(log_path, "w") as log:
                result = subprocess.run([*command, f"+pattern={seed}", *plusargs], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=900)
            output = log_path.read_text()
            for line in output.splitlines():
                if line.startswith("scan: chain") or "FAILED" in line:
                    print("  " + line)
            if result.returncode != 0 or f"scan: {CHAINS} passed, 0 failed" not in output:
                print(f"scan: shift run with seed {seed} failed, see {log_path}")
                failures += 1
        for problem in problems:
            print(f"scan: {problem}")
        if failures or problems:
            raise CheckFailed(f"{failures} of {len(args.seeds)} shift runs failed, {len(problems)} faults in the chains' structure")
    except (CheckFailed, subprocess.TimeoutExpired) as error:
        print(f"scan: {args.level} FAILED: {error}")
        return 1

    # Report the chains
    print(f"scan: {args.level} chains, {len(args.seeds)} runs each")
    if args.level == "top":
        print("  chain  top flops  lane flops  length  polarity")
    else:
        print("  chain  length  polarity")
    for chain in range(CHAINS):
        polarity = "inverted" if (lengths[chain] + inverters[chain]) % 2 else "true"
        if args.level == "top":
            print(f"  {chain:5d}  {top_segment[chain]:9d}  {LANES} x {lane_segment[chain]:4d}  {lengths[chain]:6d}  {polarity}")
        else:
            print(f"  {chain:5d}  {lengths[chain]:6d}  {polarity}")
    print(f"scan: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
