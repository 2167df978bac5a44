"""Signal tracks that the supply boxes take over the tag table and over the
host-request RAMs, by layer (M5, M6, M7), in % of the tracks there.

Same rule as runs/ir_grid/rebuild.tcl: a track is taken where a
minimum-width wire on it would come closer to a supply box than 0.072 um;
lengths are merged per track. Regions are the SRAMs plus their 2 um halo:
tag table x 18.160-38.934 um, y 176.656 um to the core's top (290.790 um);
host-request RAMs x 64.000-82.630 um, y 54.448-70.544 um.

Usage: python3 runs/ir_grid/local_tracks.py TRIAL... (folders under
/var/cache/okabena/ir_grid, each with the shapes.txt that rebuild.tcl writes).
"""
import sys

ROOT = "/var/cache/okabena/ir_grid"
# region: x0, y0, x1, y1 in nm
REGIONS = {
    "tagtab": (18160, 176656, 38934, 290790),
    "hrt": (64000, 54448, 82630, 70544),
}
# layer: direction, first track, track pitch, reach (all nm); the reach is
# the wide-wire spacing 72 nm plus half the minimum width
LAYERS = {
    "M5": ("V", 12, 48, 84),
    "M6": ("H", 16, 64, 88),
    "M7": ("V", 16, 64, 88),
}


def load(path):
    """Non-via boxes of VDD and VSS on M5, M6 and M7, by layer."""
    boxes = {}
    with open(path) as shapes:
        for line in shapes:
            _net, layer, x0, y0, x1, y1 = line.split()
            if layer in LAYERS:
                boxes.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
    return boxes


def merged(intervals):
    """Total length of a list of (start, end), overlaps counted once."""
    total = 0
    start = end = None
    for a, b in sorted(intervals):
        if start is None:
            start, end = a, b
        elif a > end:
            total += end - start
            start, end = a, b
        else:
            end = max(end, b)
    if start is not None:
        total += end - start
    return total


def taken_pct(boxes, layer, region):
    direction, first, step, reach = LAYERS[layer]
    rx0, ry0, rx1, ry1 = region
    # "across" is the coordinate of the tracks, "along" their length
    if direction == "V":
        across_lo, across_hi, along_lo, along_hi = rx0, rx1, ry0, ry1
    else:
        across_lo, across_hi, along_lo, along_hi = ry0, ry1, rx0, rx1
    taken = {}
    for x0, y0, x1, y1 in boxes.get(layer, []):
        if direction == "V":
            lo, hi, a, b = x0, x1, y0, y1
        else:
            lo, hi, a, b = y0, y1, x0, x1
        a = max(a, along_lo)
        b = min(b, along_hi)
        if b <= a:
            continue
        first_index = -(-(lo - reach - first) // step)
        last_index = (hi + reach - first) // step
        for index in range(first_index, last_index + 1):
            coord = first + index * step
            if coord <= lo - reach or coord >= hi + reach:
                continue
            if coord < across_lo or coord > across_hi:
                continue
            taken.setdefault(index, []).append((a, b))
    tracks = [i for i in range((across_lo - first) // step - 1, (across_hi - first) // step + 2)
              if across_lo <= first + i * step <= across_hi]
    taken_length = sum(merged(intervals) for intervals in taken.values())
    return 100.0 * taken_length / (len(tracks) * (along_hi - along_lo))


def main():
    for trial in sys.argv[1:]:
        boxes = load("%s/%s/shapes.txt" % (ROOT, trial))
        cells = [trial]
        for name, region in REGIONS.items():
            for layer in LAYERS:
                cells.append("%s %s %.1f%%" % (name, layer, taken_pct(boxes, layer, region)))
        print(" | ".join(cells))


if __name__ == "__main__":
    main()
