#!/usr/bin/env python3
# usage: kit_update.py OUT_DIR   (reads PDK_ROOT and FLOW_HOME)
import os
import re
import sys

CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
LIBRARY = "sky130_fd_sc_hd"
UPDATED_LAYERS = ["met1", "met2", "met3", "met4"]
CAP_SCALE = 1.10


def fail(message):
    print("kit_update: " + message, file=sys.stderr)
    sys.exit(1)


def kit_file(path):
    if not os.path.isfile(path):
        fail("missing kit file " + path)
    return path


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(name + " is not set")
    return value


def strip_line(line, in_comment):
    # drop comments and quoted text, so that only real braces are counted
    text = ""
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return text, True
            position = end + 2
            in_comment = False
        elif line.startswith("/*", position):
            in_comment = True
            position += 2
        elif line[position] == '"':
            end = line.find('"', position + 1)
            position = len(line) if end < 0 else end + 1
        else:
            text += line[position]
            position += 1
    return text, in_comment


def liberty_cells(lines):
    """Yield (name, first line, last line, body) for every cell group."""
    depth = 0
    in_comment = False
    cell = None
    for number, line in enumerate(lines):
        text, in_comment = strip_line(line, in_comment)
        if cell is None:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and depth == 1:
                cell = (match.group(1), number, depth)
        depth += text.count("{") - text.count("}")
        if cell is not None and depth == cell[2]:
            yield cell[0], cell[1], number, lines[cell[1]:number + 1]
            cell = None
    if depth != 0:
        fail("unbalanced braces in Liberty")


def signal_pins(body):
    pins = []
    pin = None
    for line in body:
        match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            pin = {"name": match.group(1), "direction": None, "function": None}
            pins.append(pin)
            continue
        if pin is None:
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
        if match and pin["direction"] is None:
            pin["direction"] = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
        if match and pin["function"] is None:
            pin["function"] = match.group(1).replace(" ", "")
    return pins


def unwrap(function):
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function


def cell_kind(body):
    pins = signal_pins(body)
    inputs = [pin for pin in pins if pin["direction"] == "input"]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0]["function"] is None:
        return None
    source = inputs[0]["name"]
    function = unwrap(outputs[0]["function"])
    if function == source:
        return "buffer"
    if function in ("!" + source, "!(" + source + ")"):
        return "inverter"
    return None


def banned_reason(name, kind):
    if kind is None:
        return None
    stem = name.split("__", 1)[-1]
    match = re.match(r"(.*)_(\d+)$", stem)
    family = match.group(1) if match else stem
    drive = match.group(2) if match else ""
    if kind == "buffer" and re.match(r"(clk)?dly", family):
        return "delay cell"
    if drive == "16":
        return "drive-16 " + kind
    return None


def floats(text):
    return [float(word) for word in re.split(r"[,\s\\]+", text.strip()) if word]


def interpolate(axis, value):
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(body, group, slew, load):
    text = "".join(body)
    match = re.search(group + r'\s*\(\s*"[^"]*"\s*\)\s*\{(.*?)\}', text, re.S)
    if not match:
        fail("no %s table" % group)
    inner = match.group(1)
    slews = floats(re.search(r'index_1\s*\(\s*"([^"]*)"', inner).group(1))
    loads = floats(re.search(r'index_2\s*\(\s*"([^"]*)"', inner).group(1))
    rows = [floats(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", inner, re.S).group(1))]
    row, row_fraction = interpolate(slews, slew)
    column, column_fraction = interpolate(loads, load)
    low = rows[row][column] + column_fraction * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + column_fraction * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + row_fraction * (high - low)


def input_capacitance(body):
    text = "".join(body)
    pin = [pin for pin in signal_pins(body) if pin["direction"] == "input"][0]["name"]
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{.*?\n\s*capacitance\s*:\s*([\d.eE+-]+)' % re.escape(pin), text, re.S)
    return float(match.group(1))


def cell_delay(body, slew, load):
    return (table_value(body, "cell_rise", slew, load) + table_value(body, "cell_fall", slew, load)) / 2


pdk_root = environment("PDK_ROOT")
flow_home = environment("FLOW_HOME")
if len(sys.argv) != 2:
    fail("usage: kit_update.py OUT_DIR")
out = sys.argv[1]
os.makedirs(out, exist_ok=True)

lib_dir = os.path.join(pdk_root, "sky130A/libs.ref", LIBRARY, "lib")
rules_dir = os.path.join(pdk_root, "sky130A/libs.tech/openlane")
platform = os.path.join(flow_home, "platforms/sky130hd")
libraries = {corner: kit_file(os.path.join(lib_dir, "%s__%s.lib" % (LIBRARY, corner))) for corner in CORNERS}
rules = {corner: kit_file(os.path.join(rules_dir, "rules.openrcx.sky130A.%s.calibre" % rc)) for corner, rc in CORNERS.items()}
set_rc = kit_file(os.path.join(platform, "setRC.tcl"))
tech_lef = kit_file(os.path.join(platform, "lef/sky130_fd_sc_hd.tlef"))

# banned cells by function and name, at every corner
library_lines = {}
banned = {}
for corner, path in libraries.items():
    with open(path) as handle:
        library_lines[corner] = handle.readlines()
    for name, first, last, body in liberty_cells(library_lines[corner]):
        reason = banned_reason(name, cell_kind(body))
        if reason:
            banned.setdefault(name, {})[corner] = reason
if not banned:
    fail("no banned cell found in the kit's Liberty")
for name in sorted(banned):
    missing = [corner for corner in CORNERS if corner not in banned[name]]
    if missing:
        print("kit_update: %s is not found at %s, banned at every corner" % (name, " ".join(missing)))
    print("kit_update: banned %-40s %s" % (name, next(iter(banned[name].values()))))
print("kit_update: %d banned cells" % len(banned))
with open(os.path.join(out, "banned.txt"), "w") as handle:
    handle.writelines(name + "\n" for name in sorted(banned))

# replacements
# a drive-16 cell takes the allowed cell of its function with the largest
# drive from its own, the plain or the clock family, and a delay cell the
# slowest allowed drive-1 buffer, driving one such buffer from a 0.2 ns edge.
# Both go in place of the banned cell, and hold repair on the extracted block
# makes up what a delay cell gave. A cell that drives nothing is a load of
# the clock tree and takes the allowed cell of its function with the nearest
# input capacitance instead.
bodies = {name: body for name, first, last, body in liberty_cells(library_lines["ss_100C_1v60"])}
kinds = {name: cell_kind(body) for name, body in bodies.items()}
allowed = {name for name, kind in kinds.items() if kind and name not in banned and "lpflow" not in name}


def drive_of(name):
    match = re.match(r"(.*)_(\d+)$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


delay_buffers = [name for name in allowed if kinds[name] == "buffer" and drive_of(name)[1] == 1
                 and drive_of(name)[0].split("__")[-1] in ("buf", "clkbuf")]
if not delay_buffers:
    fail("no allowed drive-1 buffer for delay cells")
reference_slew = 0.2
reference_load = {name: input_capacitance(bodies[name]) for name in delay_buffers}
delay_buffer = max(delay_buffers, key=lambda name: cell_delay(bodies[name], reference_slew, reference_load[name]))

replacements = []
for name in sorted(banned):
    family, drive = drive_of(name)
    if kinds.get(name) is None:
        fail("%s is not found at ss_100C_1v60" % name)
    if banned[name]["ss_100C_1v60"] == "delay cell":
        delay = cell_delay(bodies[name], reference_slew, reference_load[delay_buffer])
        own = cell_delay(bodies[delay_buffer], reference_slew, reference_load[delay_buffer])
        replacements.append((name, delay_buffer, delay_buffer))
        print("kit_update: %s %.3f ns becomes %s at %.3f ns" % (name, delay, delay_buffer, own))
        continue
    library = family.split("__")[0] + "__"
    stem = "buf" if kinds[name] == "buffer" else "inv"
    families = [family] if "lpflow" not in family else []
    families += [library + stem, library + "clk" + stem]
    sizes = [candidate for candidate in allowed if drive_of(candidate)[0] in families and kinds[candidate] == kinds[name]]
    if not sizes:
        fail("no allowed replacement for " + name)
    choice = max(sizes, key=lambda candidate: (drive_of(candidate)[1], drive_of(candidate)[0] == family))
    loads = [candidate for candidate in allowed if kinds[candidate] == kinds[name]
             and drive_of(candidate)[0] in families + [library + "bufinv"]]
    load = min(loads, key=lambda candidate: abs(input_capacitance(bodies[candidate]) - input_capacitance(bodies[name])))
    replacements.append((name, choice, load))
    print("kit_update: %s becomes %s, as a load %s" % (name, choice, load))
with open(os.path.join(out, "replacements.txt"), "w") as handle:
    handle.writelines("%s %s %s\n" % item for item in replacements)

# Liberty without the banned cells
for corner, lines in library_lines.items():
    removed = set()
    keep = [True] * len(lines)
    for name, first, last, body in liberty_cells(lines):
        if name in banned:
            keep[first:last + 1] = [False] * (last + 1 - first)
            removed.add(name)
    written = [line for line, kept in zip(lines, keep) if kept]
    left = [name for name, first, last, body in liberty_cells(written) if name in banned]
    if left:
        fail("%s still holds %s" % (corner, " ".join(left)))
    target = os.path.join(out, os.path.basename(libraries[corner]))
    with open(target, "w") as handle:
        handle.writelines(written)
    print("kit_update: %s, %d cells removed" % (target, len(removed)))

# placement RC
# wire capacitance per unit length on met1 to met4; resistance and vias stay
scaled = set()
lines = []
with open(set_rc) as handle:
    for line in handle:
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(.*)", line)
        if match and match.group(2) in UPDATED_LAYERS:
            value = float(match.group(3)) * CAP_SCALE
            line = "%s%.6e%s\n" % (match.group(1), value, match.group(4))
            scaled.add(match.group(2))
        lines.append(line)
if scaled != set(UPDATED_LAYERS):
    fail("setRC.tcl sets no capacitance for " + " ".join(sorted(set(UPDATED_LAYERS) - scaled)))
with open(os.path.join(out, "setRC.tcl"), "w") as handle:
    handle.writelines(lines)
print("kit_update: setRC.tcl, capacitance x%.2f on %s" % (CAP_SCALE, " ".join(UPDATED_LAYERS)))

# extraction rules
# the rules number the routing layers from li1 as Metal 1, in the order of
# the technology LEF, so met1 is Metal 2
routing = []
widths = {}
layer = None
with open(tech_lef) as handle:
    for line in handle:
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        if layer and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            routing.append(layer)
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer in routing and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
            layer = None
metal_index = {routing.index(name) + 1: name for name in UPDATED_LAYERS if name in routing}
if len(metal_index) != len(UPDATED_LAYERS):
    fail("technology LEF lacks a routing layer among " + " ".join(UPDATED_LAYERS))

for corner, path in rules.items():
    with open(path) as handle:
        lines = handle.readlines()
    counts = {name: 0 for name in UPDATED_LAYERS}
    metal = None
    table = None
    in_dist = False
    output = []
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            metal = int(words[1])
            table = words[2]
        elif words[:1] == ["DIST"]:
            in_dist = True
            if metal in metal_index and abs(float(words[-1]) - widths[metal_index[metal]]) > 1e-6:
                fail("%s: Metal %d width %s differs from %s in the technology LEF" % (path, metal, words[-1], metal_index[metal]))
        elif words[:2] == ["END", "DIST"]:
            in_dist = False
        elif in_dist and metal in metal_index and table != "RESOVER":
            # distance, coupling, fringe, resistance
            if len(words) != 4:
                fail("%s: unexpected table row: %s" % (path, line.strip()))
            values = [float(word) for word in words]
            line = "%s %g %g %s\n" % (words[0], values[1] * CAP_SCALE, values[2] * CAP_SCALE, words[3])
            counts[metal_index[metal]] += 1
        output.append(line)
    if any(count == 0 for count in counts.values()):
        fail("%s: no capacitance rows found for %s" % (path, " ".join(name for name, count in counts.items() if count == 0)))
    target = os.path.join(out, os.path.basename(path))
    with open(target, "w") as handle:
        handle.writelines(output)
    print("kit_update: %s, rows scaled: %s" % (target, ", ".join("%s %d" % item for item in counts.items())))
