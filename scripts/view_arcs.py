#!/usr/bin/env python3
"""Worst arcs of the hand-off Liberty models, one row per interface.

usage: view_arcs.py SS.lib TT.lib FF.lib

Reads the models that scripts/handoff_views.tcl writes (okabena_flr_*.lib)
and prints, per interface (pcie_, qe_, iso_, ring_, scan_en), the largest
setup and hold constraint (rise or fall, ps) and the largest clock-to-output
delay (cell_rise or cell_fall, ps) read at the output load that
constraints/func.sdc sets on that interface (interpolated in the model's
load table). Exits 1 when a model has no pin of an interface, an arc kind
that the interface must have is missing, or a table can't be read.
"""
import re
import sys

# Output loads of constraints/func.sdc (set_load, fF)
LOADS = {"pcie_": 4.0, "qe_": 10.0, "iso_": 6.0, "ring_": 8.0}
GROUPS = ["pcie_", "qe_", "iso_", "ring_", "scan_en"]
# Arc kinds each interface must have in every model
NEEDED = {"pcie_": ("setup", "hold", "out"), "qe_": ("setup", "hold", "out"),
          "iso_": ("setup", "hold", "out"), "ring_": ("setup", "out"),
          "scan_en": ("setup",)}


def fail(message):
    print("view_arcs: " + message)
    print("VIEW ARCS FAIL")
    sys.exit(1)


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(index, values, x):
    if len(index) != len(values) or not index:
        fail("table with %d indices and %d values" % (len(index), len(values)))
    if len(index) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if x <= index[k + 1] or k == len(index) - 2:
            x0, x1 = index[k], index[k + 1]
            y0, y1 = values[k], values[k + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


def pins(text):
    """Yield (name, body) for each pin group of the cell."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        k = start
        while depth and k < len(text):
            if text[k] == "{":
                depth += 1
            elif text[k] == "}":
                depth -= 1
            k += 1
        yield match.group(1), text[start:k - 1]


def timings(body):
    for match in re.finditer(r"timing\(\)\s*\{", body):
        start = match.end()
        depth = 1
        k = start
        while depth and k < len(body):
            if body[k] == "{":
                depth += 1
            elif body[k] == "}":
                depth -= 1
            k += 1
        yield body[start:k - 1]


def group_of(name):
    for group in GROUPS:
        if name.startswith(group):
            return group
    return None


def read_model(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    worst = {}
    for name, body in pins(text):
        group = group_of(name)
        if group is None:
            continue
        for arc in timings(body):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                fail("%s: pin %s has a timing group without timing_type" % (path, name))
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                key = "setup" if kind == "setup_rising" else "hold"
                values = []
                for table in re.findall(r"(?:rise|fall)_constraint\([^)]*\)\s*\{([^}]*)\}", arc):
                    values += numbers(re.search(r'values\(([^)]*)\)', table).group(1))
                if not values:
                    fail("%s: pin %s %s has no values" % (path, name, kind))
                value = max(values)
            elif kind == "rising_edge":
                key = "out"
                load = LOADS.get(group)
                if load is None:
                    continue
                value = None
                for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{([^}]*)\}", arc):
                    index = numbers(re.search(r'index_1\(([^)]*)\)', table).group(1))
                    values = numbers(re.search(r'values\(([^)]*)\)', table).group(1))
                    delay = interpolate(index, values, load)
                    value = delay if value is None else max(value, delay)
                if value is None:
                    fail("%s: pin %s rising_edge arc has no cell_rise or cell_fall" % (path, name))
            else:
                continue
            old = worst.get((group, key))
            if old is None or value > old[0]:
                worst[(group, key)] = (value, name)
    for group, kinds in NEEDED.items():
        for key in kinds:
            if (group, key) not in worst:
                fail("%s: no %s arc on any %s pin" % (path, key, group))
    return worst


def main():
    if len(sys.argv) != 4:
        fail("usage: view_arcs.py SS.lib TT.lib FF.lib")
    models = [read_model(path) for path in sys.argv[1:]]
    print("worst arc, ps (setup / hold: largest constraint; out: clock to output at the SDC load)")
    print("%-22s %-26s %-26s %-26s" % ("interface arc", "SS", "TT", "FF"))
    for group in GROUPS:
        for key in NEEDED[group]:
            cells = []
            for worst in models:
                value, name = worst[(group, key)]
                cells.append("%.1f (%s)" % (value, name))
            print("%-22s %-26s %-26s %-26s" % (group + " " + key, cells[0], cells[1], cells[2]))
    print("VIEW ARCS PASS")


main()
