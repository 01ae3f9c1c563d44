#!/usr/bin/env python3
"""Timing models against the block, as a reStructuredText list table.

Reads one comparison file that the views stage writes (compare_slow.txt or
compare_fast.txt under build/flow/read_views) and prints the table that the
integration notes carry, followed by a comment line with the range of the
model's clock to output over the block's figure without derate.

    model_table.py COMPARE_FILE CORNER RUN

Every data line must parse; a line that does not stops the script with an
error, and so does a file with no data lines.
"""

import re
import sys

LINE = re.compile(
    r"^(?P<interface>.+?)\s{2,}(?P<figure>setup|hold|clock_to_output)\s+"
    r"(?P<model>-?\d+\.\d)\s+(?P<block>-?\d+\.\d)\s+(?P<difference>-?\d+\.\d)\s+"
    r"(?P<plain>-?\d+\.\d)$"
)
HEADER = "interface        figure              model    block difference without derate"


def rows(path):
    with open(path, encoding="utf-8") as source:
        lines = [line.rstrip("\n") for line in source]
    if not lines or lines[0].rstrip() != HEADER:
        sys.exit(f"{path}: first line is not the comparison header")
    found = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"{path}:{number}: line not parsed: {line!r}")
        found.append(match.groupdict())
    if not found:
        sys.exit(f"{path}: no data lines")
    return found


def interface_name(name):
    return f"``{name}``" if name == "div_sync" else name


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, corner, run = sys.argv[1:]
    found = rows(path)
    print(f".. list-table:: Timing models against the block at {corner}, run {run}")
    print("   :header-rows: 1")
    print("   :widths: 22 18 12 12 14 22")
    print()
    for cell in ["Interface", "Figure", "Model (ps)", "Block (ps)",
                 "Difference (ps)", "Block without derate (ps)"]:
        prefix = "   * - " if cell == "Interface" else "     - "
        print(prefix + cell)
    for row in found:
        print("   * - " + interface_name(row["interface"]))
        print("     - " + row["figure"].replace("_", " "))
        for key in ("model", "block", "difference", "plain"):
            print("     - " + row[key])
    excess = [float(row["model"]) - float(row["plain"])
              for row in found if row["figure"] == "clock_to_output"]
    equal = all(row["model"] == row["plain"]
                for row in found if row["figure"] != "clock_to_output")
    print()
    print(f".. setup and hold equal the block without derate: {equal}; "
          f"clock to output above it by {min(excess):.1f} to {max(excess):.1f} ps")


if __name__ == "__main__":
    main()
