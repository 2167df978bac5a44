#!/usr/bin/env python3
"""Cut the path of least slack out of an OpenSTA report (setup.rpt or
hold.rpt of a sign-off run) and write it with a one-line header.

usage: excerpt_path.py REPORT OUTPUT "HEADER TEXT"

The report is split at its 'Startpoint:' lines; each part's 'slack' line
gives its slack; the part with the least slack is written. A report with
no path or a part without a slack line is an error (exit 1).
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, output, header = sys.argv[1:]
    text = open(report).read()
    parts = re.split(r"(?m)^(?=Startpoint:)", text)[1:]
    if not parts:
        sys.exit(f"excerpt_path: no 'Startpoint:' line in {report}")
    best = None
    for part in parts:
        match = re.search(r"(?m)^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", part)
        if match is None:
            sys.exit(f"excerpt_path: a path in {report} has no slack line")
        slack = float(match.group(1))
        # Keep the part up to and including its slack line
        part = part[:match.end()] + "\n"
        if best is None or slack < best[0]:
            best = (slack, part)
    with open(output, "w") as out:
        out.write(f"# {header}\n\n{best[1]}")


if __name__ == "__main__":
    main()
