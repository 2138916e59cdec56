#!/usr/bin/env python3
# Machine memory for sign-off: judge memory and swap together, and add the missing swap from a file when asked

import argparse
import os
import subprocess
import sys

KILOBYTES_PER_GB = 1024 * 1024
BYTES_PER_GB = 1024 ** 3
ZERO_BLOCK = 64 * 1024 * 1024


def read_meminfo(path):
    sizes = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(":")
            words = value.split()
            if len(words) == 2 and words[1] == "kB" and words[0].isdigit():
                sizes[key.strip()] = int(words[0])
    return sizes


def read_totals(path):
    """Memory and swap in GB, or a message that says why they can't be read."""
    try:
        sizes = read_meminfo(path)
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    missing = [key for key in ("MemTotal", "SwapTotal") if key not in sizes]
    if missing:
        return None, f"{path} gives no {' or '.join(missing)}"
    return (sizes["MemTotal"] / KILOBYTES_PER_GB, sizes["SwapTotal"] / KILOBYTES_PER_GB), None


def active_swaps(path="/proc/swaps"):
    """Real paths of the swap files and devices in use."""
    with open(path) as handle:
        rows = handle.read().splitlines()[1:]
    return {os.path.realpath(row.split()[0]) for row in rows if row.split()}


def short_by(need_gb, total_gb):
    return int(need_gb - total_gb) + 1


def manual_advice(job, short_gb):
    print(f"check-machine: add at least {short_gb} GB of swap before you start {job}, for example as root:")
    print(f"  fallocate -l {short_gb}G /var/swapfile && chmod 600 /var/swapfile"
          f" && mkswap /var/swapfile && swapon /var/swapfile")


def run(command):
    """Run a command; give its error output, or None when it passed."""
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        return f"{command[0]}: {error.strerror}"
    if result.returncode != 0:
        return (result.stderr.strip() or result.stdout.strip() or f"exit {result.returncode}").splitlines()[-1]
    return None


def write_zeros(path, size):
    block = bytes(ZERO_BLOCK)
    with open(path, "r+b") as handle:
        left = size
        while left > 0:
            handle.write(block[:min(left, ZERO_BLOCK)])
            left -= ZERO_BLOCK
        handle.flush()
        os.fsync(handle.fileno())


def add_swap(path, size_gb, keep_free_gb):
    """Make a swap file of size_gb and turn it on; give an error message, or None."""
    folder = os.path.dirname(os.path.abspath(path))
    if os.geteuid() != 0:
        return "only root can add swap, and this is not root"
    try:
        os.makedirs(folder, exist_ok=True)
        stat = os.statvfs(folder)
    except OSError as error:
        return f"cannot use {folder}: {error.strerror}"
    free_gb = stat.f_bavail * stat.f_frsize / BYTES_PER_GB
    if free_gb < size_gb + keep_free_gb:
        return (f"{folder} has {free_gb:.1f} GB free, and a swap file of {size_gb} GB"
                f" would leave less than the {keep_free_gb:.0f} GB that the build needs")
    size = size_gb * BYTES_PER_GB

    # Allocate the file, then write it with zeros if the file system can't swap to an allocated one
    try:
        if os.path.realpath(path) in active_swaps():
            error = run(["swapoff", path])
            if error:
                return f"swapoff {path}: {error}"
        if os.path.exists(path):
            os.remove(path)
        handle = os.open(path, os.O_CREAT | os.O_EXCL | os.O_WRONLY, 0o600)
        try:
            os.posix_fallocate(handle, 0, size)
        finally:
            os.close(handle)
    except OSError as error:
        return f"cannot make {path}: {error.strerror}"
    error = run(["mkswap", path]) or run(["swapon", path])
    if error:
        print(f"check-machine: swapon refused the allocated file ({error}); writing it with zeros")
        try:
            write_zeros(path, size)
        except OSError as write_error:
            os.remove(path)
            return f"cannot write {path}: {write_error.strerror}"
        error = run(["mkswap", path]) or run(["swapon", path])
        if error:
            os.remove(path)
            return f"cannot turn on {path}: {error}"
    return None


def remove_swap(path):
    """Turn off and delete the swap file; give an error message, or None."""
    if not os.path.exists(path):
        print(f"check-machine: no swap file at {path}")
        return None
    if os.path.realpath(path) in active_swaps():
        error = run(["swapoff", path])
        if error:
            return f"swapoff {path}: {error}"
    os.remove(path)
    print(f"check-machine: swap file {path} turned off and deleted")
    return None


def main():
    parser = argparse.ArgumentParser(description="Stop when the machine has less memory and swap than a job needs.")
    parser.add_argument("--need-gb", type=float, help="memory and swap that the job needs together")
    parser.add_argument("--job", default="make signoff", help="name of the job, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--add-swap", metavar="FILE", help="as root, add the missing swap from this file first")
    parser.add_argument("--keep-free-gb", type=float, default=30.0,
                        help="disk space that the swap file must leave free beside it")
    parser.add_argument("--remove-swap", metavar="FILE", help="turn off and delete a swap file that --add-swap made")
    args = parser.parse_args()

    if args.remove_swap:
        error = remove_swap(args.remove_swap)
        if error:
            print(f"check-machine: FAIL  {error}")
            return 1
        return 0
    if args.need_gb is None:
        parser.error("--need-gb is needed unless --remove-swap is given")

    # Read the totals
    totals, error = read_totals(args.meminfo)
    if error:
        print(f"check-machine: FAIL  {error}")
        return 1
    memory_gb, swap_gb = totals
    total_gb = memory_gb + swap_gb
    print(f"check-machine: {memory_gb:.1f} GB of memory and {swap_gb:.1f} GB of swap, {total_gb:.1f} GB together;"
          f" {args.job} needs {args.need_gb:.0f} GB")

    # Add the swap that is missing, then read the totals again
    if total_gb < args.need_gb and args.add_swap:
        size_gb = short_by(args.need_gb, total_gb)
        print(f"check-machine: adding {size_gb} GB of swap from {args.add_swap}")
        error = add_swap(args.add_swap, size_gb, args.keep_free_gb)
        if error:
            print(f"check-machine: FAIL  cannot add the swap: {error}")
            manual_advice(args.job, size_gb)
            return 1
        totals, error = read_totals(args.meminfo)
        if error:
            print(f"check-machine: FAIL  {error}")
            return 1
        memory_gb, swap_gb = totals
        total_gb = memory_gb + swap_gb
        print(f"check-machine: {memory_gb:.1f} GB of memory and {swap_gb:.1f} GB of swap, {total_gb:.1f} GB together,"
              f" after the swap file was added; {args.add_swap} is deleted when {args.job} ends")

    # Compare with the need
    if total_gb >= args.need_gb:
        print(f"check-machine: PASS  {total_gb - args.need_gb:.1f} GB to spare")
        return 0
    print(f"check-machine: FAIL  {args.job} needs {args.need_gb:.0f} GB of memory and swap together, and this machine"
          f" has {total_gb:.1f} GB ({memory_gb:.1f} GB of memory, {swap_gb:.1f} GB of swap).")
    manual_advice(args.job, short_by(args.need_gb, total_gb))
    return 1


sys.exit(main())
