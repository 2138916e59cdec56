#!/usr/bin/env python3
"""Source lists of a design description."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Print the RTL files, or the macro names, of a design's JSON description.")
    parser.add_argument("design")
    parser.add_argument("--macros", action="store_true", help="print the macro names instead")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    print(" ".join(design["macros"] if arguments.macros else design["files"]))


if __name__ == "__main__":
    main()
