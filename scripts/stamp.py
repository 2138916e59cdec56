#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    summary = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        summary.update(name.encode() + b"\0")
        summary.update(hashlib.sha256(path.read_bytes()).digest())
    for word in settings:
        summary.update(b"setting\0" + word.encode() + b"\0")
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs or settings changes.")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="a word that the stage depends on, such as an option")
    arguments = parser.parse_args()

    stamp = Path(arguments.stamp)
    text = digest(arguments.files, arguments.setting) + "\n"

    # Leave the stamp and its date alone when nothing changed
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} renewed")


if __name__ == "__main__":
    main()
