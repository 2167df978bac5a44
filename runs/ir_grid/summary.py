"""Table of the grid trials: worst drop on VDD and VSS, worst SRAM of the
host-request table (hrt) and of the tag table (tagtab), worst standard cell,
and the signal tracks the supply straps take on M5, M6 and M7.

Usage: python3 runs/ir_grid/summary.py TRIAL... (folders under
/var/cache/okabena/ir_grid, each with VDD.ir.rpt, VSS.ir.rpt and, for a
rebuilt grid, tracks.rpt).
"""
import os
import re
import sys

ROOT = "/var/cache/okabena/ir_grid"


def read_report(path):
    """Worst, worst standard cell, and worst hrt and tagtab SRAM (mV)."""
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as report:
        for line in report:
            match = re.match(r"\w+: worst drop ([0-9.]+) mV", line)
            if match:
                figures["worst"] = float(match.group(1))
            match = re.match(r"\w+: worst standard cell ([0-9.]+) mV", line)
            if match:
                figures["cell"] = float(match.group(1))
            match = re.match(r"\w+: SRAM (\S+) ([0-9.]+) mV", line)
            if match:
                for group in ("hrt", "tagtab"):
                    if "u_" + group + "." in match.group(1):
                        value = float(match.group(2))
                        figures[group] = max(figures.get(group, 0.0), value)
    return figures


def read_tracks(path):
    """Per layer, the % of the core's tracks that supply boxes take."""
    tracks = {}
    if not os.path.exists(path):
        return tracks
    with open(path) as report:
        for line in report:
            match = re.match(r"(M\d): ([0-9.]+)% of", line)
            if match:
                tracks[match.group(1)] = float(match.group(2))
    return tracks


def main():
    header = ["trial", "VDD", "VSS", "hrt VDD", "tagtab VDD", "tagtab VSS",
              "cell VDD", "cell VSS", "M5 %", "M6 %", "M7 %"]
    print(" | ".join(header))
    for trial in sys.argv[1:]:
        vdd = read_report(os.path.join(ROOT, trial, "VDD.ir.rpt"))
        vss = read_report(os.path.join(ROOT, trial, "VSS.ir.rpt"))
        tracks = read_tracks(os.path.join(ROOT, trial, "tracks.rpt"))
        row = [trial]
        for figures, key in ((vdd, "worst"), (vss, "worst"), (vdd, "hrt"),
                             (vdd, "tagtab"), (vss, "tagtab"), (vdd, "cell"),
                             (vss, "cell")):
            row.append("%.2f" % figures[key] if key in figures else "-")
        for layer in ("M5", "M6", "M7"):
            row.append("%.2f" % tracks[layer] if layer in tracks else "-")
        print(" | ".join(row))


if __name__ == "__main__":
    main()
