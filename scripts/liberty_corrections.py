#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
WRITER = "# Written by scripts/liberty_decompose.tcl "


def fail(message):
    sys.exit(f"liberty_corrections: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table of scripts/liberty_decompose.tcl a corner")
    arguments = parser.parse_args()

    header = None
    rows = {}
    for path in map(Path, arguments.tables):
        if not path.is_file():
            fail(f"missing {path}")
        lines = path.read_text().splitlines()
        if len(lines) < 3 or not lines[0].startswith(WRITER):
            fail(f"{path}: not a table of scripts/liberty_decompose.tcl")
        if header is not None and lines[1] != header:
            fail(f"{path}: columns differ from the other corners")
        header = lines[1]
        corners = {line.split("\t")[0] for line in lines[2:]}
        if len(corners) != 1 or not corners <= set(CORNERS) or corners & set(rows):
            fail(f"{path}: corners {sorted(corners)}, expected one of {CORNERS} not given before")
        rows[corners.pop()] = lines[2:]
    if sorted(rows) != sorted(CORNERS):
        fail(f"corners {sorted(rows)}, expected {CORNERS}")

    print(f"# Written by scripts/liberty_corrections.py from {', '.join(arguments.tables)}")
    print(header)
    for corner in CORNERS:
        print("\n".join(rows[corner]))


if __name__ == "__main__":
    main()
