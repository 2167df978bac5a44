# CHECK OF THE HAND-OFF VIEWS
# Every signal port of the final netlist's top module is a pin of the LEF
# macro and of each Liberty cell, with the same direction, and neither view
# has a signal pin that the netlist lacks; the LEF macro has the size of the
# database's die; each Liberty cell has a setup, hold, recovery or removal
# arc on every clocked input. Prints one line per finding and VIEWS CHECK
# PASS or VIEWS CHECK FAIL; exits 1 on a failure.
#
# Runs in OpenROAD's Python, which reads the database:
#   VIEWS_CHECK_ODB=... VIEWS_CHECK_NETLIST=... VIEWS_CHECK_LEF=... \
#   VIEWS_CHECK_LIBERTY="a.lib b.lib" openroad -python -no_splash -exit scripts/check_views.py
# VIEWS_CHECK_CELL names the block (okabena_flr). VIEWS_CHECK_UNCLOCKED
# lists the inputs that are not clocked: the clocks themselves, and inputs
# that the functional constraints time against no clock.

import os
import re
import sys

import odb

failed = False


def fail(message):
    global failed
    failed = True
    print(message + " FAIL")


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        print("check_views: " + name + " is not set")
        print("VIEWS CHECK FAIL")
        sys.exit(1)
    return value


def bit_range(first, last):
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def short_list(names, limit=6):
    """Bits grouped by bus, for a readable line: pcie_rx_data[511:0]."""
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        if index is not None:
            buses[base].append(index)
    words = []
    for base in order:
        indices = buses[base]
        if indices:
            words.append("%s[%d:%d] (%d)" % (base, max(indices), min(indices), len(indices)))
        else:
            words.append(base)
    if len(words) > limit:
        words = words[:limit] + ["and %d more" % (len(words) - limit)]
    return ", ".join(words)


# NETLIST
# Port declarations of the top module, bit by bit: {name: direction}.
def netlist_ports(path, top):
    ports = {}
    in_top = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not in_top:
                if re.match(r"\s*module\s+" + re.escape(top) + r"\b", line):
                    in_top = True
                    # The header's port list ends with ");"
                    statement = line
                    while ");" not in statement:
                        statement = next(netlist)
                    statement = ""
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.strip()
            statement = ""
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*);$", words, re.S)
            if not match:
                # Declarations come first; the first other statement ends them.
                break
            direction, msb, lsb, names = match.groups()
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                if msb is None:
                    ports[name] = direction
                else:
                    for index in bit_range(int(msb), int(lsb)):
                        ports["%s[%d]" % (name, index)] = direction
    return ports


# LEF
# The macro's size and its pins: {name: (direction, use)}.
def lef_macro(path, cell):
    pins = {}
    size = None
    in_macro = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if not in_macro:
                if words[:2] == ["MACRO", cell]:
                    in_macro = True
                continue
            if words[:2] == ["END", cell]:
                break
            if pin is None:
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = ["", "SIGNAL"]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "DIRECTION":
                pins[pin][0] = words[1].lower()
            elif words[0] == "USE":
                pins[pin][1] = words[1].upper()
    if not in_macro:
        return None, None
    return size, pins


# LIBERTY
# A small reader of Liberty groups: each group is (kind, args, attributes,
# subgroups), attributes a list of (name, value).
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_groups(tokens):
    root = ("root", [], [], [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        # name ( args ) { | name ( args ) ; | name : value ;
        name = token
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            j += 1
            if j < len(tokens) and tokens[j] == "{":
                group = (name, args, [], [])
                stack[-1][3].append(group)
                stack.append(group)
                i = j + 1
            else:
                # complex attribute, e.g. capacitive_load_unit (1,fF);
                i = j + 1 if j < len(tokens) and tokens[j] == ";" else j
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            j = i + 2
            value = []
            while j < len(tokens) and tokens[j] != ";":
                value.append(tokens[j].strip('"'))
                j += 1
            stack[-1][2].append((name, " ".join(value)))
            i = j + 1
            continue
        i += 1
    return root


def attribute(group, name):
    for key, value in group[2]:
        if key == name:
            return value
    return None


# Pins of the cell, bit by bit: {name: (direction, [timing groups])}. A
# bus's attributes and timing apply to each bit; a pin inside a bus adds
# its own.
def liberty_cell(path, cell_name):
    with open(path) as lib:
        root = liberty_groups(liberty_tokens(lib.read()))
    libraries = [g for g in root[3] if g[0] == "library"]
    if not libraries:
        return None
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            types[group[1][0]] = (int(attribute(group, "bit_from")), int(attribute(group, "bit_to")))
    cells = [g for g in library[3] if g[0] == "cell" and g[1] and g[1][0] == cell_name]
    if not cells:
        return None
    pins = {}
    for group in cells[0][3]:
        timing = [g for g in group[3] if g[0] == "timing"]
        if group[0] == "pin":
            for name in group[1]:
                pins[name] = (attribute(group, "direction"), timing)
        elif group[0] == "bus":
            bus = group[1][0]
            bus_type = attribute(group, "bus_type")
            if bus_type not in types:
                fail("%s: bus %s has no type %s" % (path, bus, bus_type))
                continue
            for index in bit_range(*types[bus_type]):
                pins["%s[%d]" % (bus, index)] = (attribute(group, "direction"), list(timing))
            for member in group[3]:
                if member[0] != "pin":
                    continue
                for name in member[1]:
                    member_timing = [g for g in member[3] if g[0] == "timing"]
                    direction = attribute(member, "direction") or attribute(group, "direction")
                    pins[name] = (direction, pins.get(name, (None, []))[1] + member_timing)
    return pins


CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal)_")
CLOCK_TO_OUTPUT_TYPES = ("rising_edge", "falling_edge")


def compare_directions(label, ports, pins):
    """Netlist ports against a view's signal pins, both ways."""
    missing = sorted(name for name in ports if name not in pins)
    extra = sorted(name for name in pins if name not in ports)
    wrong = sorted(name for name in ports if name in pins and pins[name] != ports[name])
    if missing:
        fail("%s: %d netlist ports without a pin: %s" % (label, len(missing), short_list(missing)))
    if extra:
        fail("%s: %d signal pins not in the netlist: %s" % (label, len(extra), short_list(extra)))
    if wrong:
        fail("%s: %d pins with another direction: %s" % (label, len(wrong), short_list(wrong)))
    return not (missing or extra or wrong)


cell = setting("VIEWS_CHECK_CELL", "okabena_flr")
odb_path = setting("VIEWS_CHECK_ODB")
netlist_path = setting("VIEWS_CHECK_NETLIST")
lef_path = setting("VIEWS_CHECK_LEF")
liberty_paths = setting("VIEWS_CHECK_LIBERTY").split()
unclocked = set(os.environ.get("VIEWS_CHECK_UNCLOCKED", "").split())

ports = netlist_ports(netlist_path, cell)
inputs = sorted(name for name, direction in ports.items() if direction == "input")
outputs = sorted(name for name, direction in ports.items() if direction == "output")
print("check_views: %s: %d signal ports, %d inputs, %d outputs" % (netlist_path, len(ports), len(inputs), len(outputs)))
if not ports:
    fail("netlist: no ports of module %s" % cell)
for name in sorted(unclocked):
    if ports.get(name) != "input":
        fail("VIEWS_CHECK_UNCLOCKED: %s is no input of the netlist" % name)
clocked = [name for name in inputs if name not in unclocked]
print("clocked inputs: %d (not clocked: %s)" % (len(clocked), " ".join(sorted(unclocked))))

# LEF PINS AND SIZE
size, lef_pins = lef_macro(lef_path, cell)
if lef_pins is None:
    fail("%s: no macro %s" % (lef_path, cell))
else:
    signal = {name: value[0] for name, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
    supply = sorted(name for name, value in lef_pins.items() if value[1] in ("POWER", "GROUND"))
    if compare_directions(lef_path, ports, signal):
        print("%s: %d signal pins, supply pins %s: ok" % (lef_path, len(signal), " ".join(supply)))

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    die = db.getChip().getBlock().getDieArea()
    dbu = db.getTech().getDbUnitsPerMicron()
    die_size = (die.dx() / dbu, die.dy() / dbu)
    # Compared in database units: LEF gives microns to the DBU.
    if size is None:
        fail("%s: macro %s has no SIZE" % (lef_path, cell))
    elif (round(size[0] * dbu), round(size[1] * dbu)) != (die.dx(), die.dy()):
        fail("%s: SIZE %g x %g um, die of %s %g x %g um" % (lef_path, size[0], size[1], odb_path, die_size[0], die_size[1]))
    else:
        print("%s: SIZE %g x %g um = die of %s: ok" % (lef_path, size[0], size[1], odb_path))

# LIBERTY PINS AND ARCS
for path in liberty_paths:
    pins = liberty_cell(path, cell)
    if pins is None:
        fail("%s: no cell %s" % (path, cell))
        continue
    if compare_directions(path, ports, {name: value[0] for name, value in pins.items()}):
        print("%s: %d pins, directions ok" % (path, len(pins)))
    no_arc = []
    for name in clocked:
        timing = pins.get(name, (None, []))[1]
        if not any(CHECK_TYPES.match(attribute(group, "timing_type") or "") for group in timing):
            no_arc.append(name)
    if no_arc:
        fail("%s: %d of %d clocked inputs have no setup or hold arc: %s" % (path, len(no_arc), len(clocked), short_list(no_arc)))
    else:
        print("%s: every clocked input has a setup or hold arc: ok" % path)
    # Outputs: counted, not judged
    timed = [name for name in outputs
             if any(attribute(g, "timing_type") in CLOCK_TO_OUTPUT_TYPES for g in pins.get(name, (None, []))[1])]
    print("%s: %d of %d outputs have a clock-to-output arc" % (path, len(timed), len(outputs)))

print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
sys.exit(1 if failed else 0)
