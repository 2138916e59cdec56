#!/usr/bin/env python3
# Machine memory for sign-off

import argparse
import sys

KILOBYTES_PER_GB = 1024 * 1024


def read_meminfo(path):
    sizes = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(":")
            words = value.split()
            if len(words) == 2 and words[1] == "kB" and words[0].isdigit():
                sizes[key.strip()] = int(words[0])
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Stop when the machine has less memory and swap than a job needs.")
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap that the job needs together")
    parser.add_argument("--job", default="make signoff", help="name of the job, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    # Read the totals
    try:
        sizes = read_meminfo(args.meminfo)
    except OSError as error:
        print(f"check-machine: FAIL  cannot read {args.meminfo}: {error.strerror}")
        return 1
    missing = [key for key in ("MemTotal", "SwapTotal") if key not in sizes]
    if missing:
        print(f"check-machine: FAIL  {args.meminfo} gives no {' or '.join(missing)}")
        return 1
    memory_gb = sizes["MemTotal"] / KILOBYTES_PER_GB
    swap_gb = sizes["SwapTotal"] / KILOBYTES_PER_GB
    total_gb = memory_gb + swap_gb
    print(f"check-machine: {memory_gb:.1f} GB of memory and {swap_gb:.1f} GB of swap, {total_gb:.1f} GB together;"
          f" {args.job} needs {args.need_gb:.0f} GB")

    # Compare with the need
    if total_gb >= args.need_gb:
        print(f"check-machine: PASS  {total_gb - args.need_gb:.1f} GB to spare")
        return 0
    short_gb = int(args.need_gb - total_gb) + 1
    print(f"check-machine: FAIL  {args.job} needs {args.need_gb:.0f} GB of memory and swap together, and this machine"
          f" has {total_gb:.1f} GB ({memory_gb:.1f} GB of memory, {swap_gb:.1f} GB of swap).")
    print(f"check-machine: add at least {short_gb} GB of swap before you start it, for example as root:")
    print(f"  fallocate -l {short_gb}G /var/swapfile && chmod 600 /var/swapfile"
          f" && mkswap /var/swapfile && swapon /var/swapfile")
    return 1


sys.exit(main())
