# CHECK OF THE HAND-OFF VIEWS
# Every signal port of the final netlist's top module is a pin of the LEF
# macro and of each Liberty cell, with the same direction, and neither view
# has a signal pin that the netlist lacks; the LEF macro has the size of the
# database's die. In each Liberty cell: every clocked input has a setup (or
# recovery) and a hold (or removal) arc; every output other than the
# exports has a clock-to-output arc; every export has a combinational arc
# from the model clock; a pin named in VIEWS_CHECK_RELATED has those arcs
# related to the pin given there; no arc is related to an output or to its
# own pin (a Liberty reader drops such arcs: OpenSTA warning 1212). Prints
# one line per finding and VIEWS CHECK PASS or VIEWS CHECK FAIL; exits 1 on
# a failure.
#
# Runs in OpenROAD's Python, which reads the database:
#   VIEWS_CHECK_ODB=... VIEWS_CHECK_NETLIST=... VIEWS_CHECK_LEF=... \
#   VIEWS_CHECK_LIBERTY="a.lib b.lib" openroad -python -no_splash -exit scripts/check_views.py
# VIEWS_CHECK_CELL names the block (okabena_flr). VIEWS_CHECK_UNCLOCKED
# lists the inputs that are not clocked: the clocks themselves, and inputs
# that the functional constraints time against no clock. VIEWS_CHECK_EXPORTS
# lists the outputs that carry a clock, VIEWS_CHECK_MODEL_CLOCK the input
# whose clock they follow. VIEWS_CHECK_RELATED gives PATTERN=PIN words: a
# port whose name (less its bit index) matches PATTERN has its arcs related
# to PIN; the first match counts.

import fnmatch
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


SETUP_TYPES = re.compile(r"(setup|recovery)_(rising|falling)$")
HOLD_TYPES = re.compile(r"(hold|removal)_(rising|falling)$")
CLOCK_TO_OUTPUT_TYPES = ("rising_edge", "falling_edge")
# A timing group without timing_type is combinational.
COMBINATIONAL_TYPES = (None, "combinational")


def required_reference(name, related_rules):
    """The pin that the port's arcs must be related to, or None for any."""
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, reference in related_rules:
        if fnmatch.fnmatchcase(base, pattern):
            return reference
    return None


def has_arc(timing, accept, reference):
    """A timing group whose type passes accept, related to reference (any if None)."""
    for group in timing:
        if not accept(attribute(group, "timing_type")):
            continue
        if reference is None or attribute(group, "related_pin") == reference:
            return True
    return False


def is_setup(timing_type):
    return bool(SETUP_TYPES.match(timing_type or ""))


def is_hold(timing_type):
    return bool(HOLD_TYPES.match(timing_type or ""))


def is_clock_to_output(timing_type):
    return timing_type in CLOCK_TO_OUTPUT_TYPES


def is_combinational(timing_type):
    return timing_type in COMBINATIONAL_TYPES


def report_missing(path, ports_kind, arc_kind, names, total):
    """One line: the ports of a kind that lack an arc, or that all have one."""
    if names:
        fail("%s: %d of %d %s have no %s: %s" % (path, len(names), total, ports_kind, arc_kind, short_list(names)))
    else:
        print("%s: each of %d %s has a %s: ok" % (path, total, ports_kind, arc_kind))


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
exports = set(os.environ.get("VIEWS_CHECK_EXPORTS", "").split())
model_clock = os.environ.get("VIEWS_CHECK_MODEL_CLOCK", "")
related_rules = []
for word in os.environ.get("VIEWS_CHECK_RELATED", "").split():
    if word.count("=") != 1:
        fail("VIEWS_CHECK_RELATED: %s is not PATTERN=PIN" % word)
        continue
    related_rules.append(tuple(word.split("=")))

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
for name in sorted(exports):
    if ports.get(name) != "output":
        fail("VIEWS_CHECK_EXPORTS: %s is no output of the netlist" % name)
if exports and ports.get(model_clock) != "input":
    fail("VIEWS_CHECK_MODEL_CLOCK: %r is no input of the netlist" % model_clock)
for pattern, reference in related_rules:
    if ports.get(reference) != "input":
        fail("VIEWS_CHECK_RELATED: %s is no input of the netlist" % reference)
    if not any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for name in ports):
        fail("VIEWS_CHECK_RELATED: %s matches no port" % pattern)
clocked_outputs = [name for name in outputs if name not in exports]
print("outputs other than the exports: %d (exports: %s)" % (len(clocked_outputs), " ".join(sorted(exports))))

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()


# Outputs that a tie cell drives, through buffers or inverters only: they
# carry a constant and have no clock-to-output arc to give.
def signal_inputs(master):
    return [m for m in master.getMTerms()
            if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]


def is_constant_output(name, depth=4):
    bterm = block.findBTerm(name)
    net = bterm.getNet() if bterm else None
    while net is not None and depth > 0:
        drivers = [i for i in net.getITerms() if i.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        inputs = signal_inputs(inst.getMaster())
        if not inputs:
            return True
        if len(inputs) > 1:
            return False
        net = inst.findITerm(inputs[0].getName()).getNet()
        depth -= 1
    return False


constant_outputs = [name for name in outputs if name not in exports and is_constant_output(name)]
clocked_outputs = [name for name in clocked_outputs if name not in constant_outputs]
print("constant outputs (a tie cell through buffers): %d: %s" % (len(constant_outputs), short_list(constant_outputs)))
print("clocked outputs judged: %d" % len(clocked_outputs))

# LEF PINS AND SIZE
size, lef_pins = lef_macro(lef_path, cell)
if lef_pins is None:
    fail("%s: no macro %s" % (lef_path, cell))
else:
    signal = {name: value[0] for name, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
    supply = sorted(name for name, value in lef_pins.items() if value[1] in ("POWER", "GROUND"))
    if compare_directions(lef_path, ports, signal):
        print("%s: %d signal pins, supply pins %s: ok" % (lef_path, len(signal), " ".join(supply)))

    die = block.getDieArea()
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
    # Related pins: an input of the cell, never the pin itself
    bad_related = []
    for name, (direction, timing) in sorted(pins.items()):
        for group in timing:
            related = attribute(group, "related_pin")
            if related is None:
                continue
            for word in related.split():
                if word == name or pins.get(word, (None, []))[0] not in ("input", "inout"):
                    bad_related.append("%s from %s" % (name, word))
    if bad_related:
        fail("%s: %d arcs related to no input of the cell or to their own pin: %s"
             % (path, len(bad_related), ", ".join(bad_related[:6])))
    else:
        print("%s: every arc is related to an input of the cell: ok" % path)

    def lacking(names, accept, reference_of):
        """The names without an arc that accept passes, related to reference_of(name)."""
        return [name for name in names
                if not has_arc(pins.get(name, (None, []))[1], accept, reference_of(name))]

    def interface_reference(name):
        return required_reference(name, related_rules)

    def model_reference(name):
        return model_clock

    report_missing(path, "clocked inputs", "setup or recovery arc to the clock",
                   lacking(clocked, is_setup, interface_reference), len(clocked))
    report_missing(path, "clocked inputs", "hold or removal arc to the clock",
                   lacking(clocked, is_hold, interface_reference), len(clocked))
    report_missing(path, "clocked outputs", "clock-to-output arc from the clock",
                   lacking(clocked_outputs, is_clock_to_output, interface_reference), len(clocked_outputs))
    report_missing(path, "exports", "combinational arc from %s" % model_clock,
                   lacking(sorted(exports), is_combinational, model_reference), len(exports))

print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
sys.exit(1 if failed else 0)
