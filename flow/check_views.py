# Hand-off view check of pointer_agc
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder with pointer_agc.lef and the Liberty models")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
parser.add_argument("--sdc", default="constraints/pointer_agc_func.sdc")
parser.add_argument("--shift-sdc", default="constraints/pointer_agc_shift.sdc")
parser.add_argument("--floorplan", default="doc/floorplan.rst")
args = parser.parse_args()

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopMetal2", "TopVia2")
SDC_OTHER = ("set_clock_uncertainty", "set_timing_derate", "set_load", "set_driving_cell", "source", "set_max_delay",
             "set_false_path")
failures = []


def check(ok, message):
    print(f"check_views: {'pass' if ok else 'FAIL'}  {message}")
    if not ok:
        failures.append(message)


def stop(message):
    print(f"check_views: FAIL  {message}")
    print("check_views: FAIL")
    sys.exit(1)


def text_of(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Read the block ports from the netlist header
ports = {}
netlist = text_of(args.netlist)
module = re.search(r"^module pointer_agc\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
if not module:
    stop(f"{args.netlist} has no module pointer_agc")
header_names = [name.strip() for name in module.group(1).split(",")]
for line in module.group(2).splitlines():
    line = line.strip()
    if not line or line.startswith(("wire ", "wire[", "//")):
        continue
    declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
    if not declaration:
        break
    direction, high, low, name = declaration.groups()
    width = (int(high), int(low)) if high is not None else None
    for bit in expand(name, width):
        ports[bit] = direction
declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
if sorted(declared) != sorted(header_names):
    stop(f"{args.netlist}: the port list and the declarations differ")
print(f"check_views: {len(ports)} port bits in {args.netlist}")

# Find the outputs that tie cells drive
tie_nets = set(re.findall(r"^\s*sg13g2_tie(?:lo|hi) \S+ \(\.L_(?:LO|HI)\((\S+)\)\);", netlist, re.M))
tied = {port for port, net in re.findall(r"^\s*assign (\S+) = (\S+);", netlist, re.M)
        if port in ports and (net in tie_nets or re.fullmatch(r"1'b[01]", net))}
print(f"check_views: {len(tied)} outputs driven by tie cells")


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


# Read the pin rules from the floorplan's Pins table
floorplan = text_of(args.floorplan)
section = re.search(r"^Pins\n-+\n(.*?)(?:^\S[^\n]*\n-+\n|\Z)", floorplan, re.S | re.M)
if not section:
    stop(f"{args.floorplan} has no Pins section")
rules = []
table_lines = section.group(1).splitlines()
borders = [index for index, line in enumerate(table_lines) if re.fullmatch(r"=+( +=+)+", line)]
if len(borders) != 3:
    stop(f"{args.floorplan}: the Pins table has {len(borders)} border lines, not 3")
columns = [match.span() for match in re.finditer(r"=+", table_lines[borders[0]])]
header_cells = [table_lines[borders[0] + 1][start:end].strip() for start, end in columns]
if header_cells[:3] != ["Edge", "Ports", "Layer"]:
    stop(f"{args.floorplan}: the Pins table header reads {header_cells}")
for line in table_lines[borders[1] + 1:borders[2]]:
    cells = [line[start:end if index < len(columns) - 1 else None].strip()
             for index, (start, end) in enumerate(columns)]
    if cells[0]:
        if cells[0] not in ("West", "East", "South", "North") or not re.fullmatch(r"Metal\d|TopMetal\d", cells[2]):
            stop(f"{args.floorplan}: can't read the Pins row '{line.strip()}'")
        rules.append({"edge": cells[0].lower(), "layer": cells[2], "patterns": []})
    elif not rules:
        stop(f"{args.floorplan}: the Pins table starts with a continuation line")
    rules[-1]["patterns"] += re.findall(r"``([^`]+)``", cells[1])
for rule in rules:
    if not rule["patterns"]:
        stop(f"{args.floorplan}: the {rule['edge']} row of the Pins table names no port")
    print(f"check_views: floorplan {rule['edge']} {rule['layer']} {' '.join(rule['patterns'])}")


def rule_of(port):
    found = [rule for rule in rules if any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in rule["patterns"])]
    return found[0] if len(found) == 1 else None


# Read the die from the final DEF
definition = text_of(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", definition, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", definition, re.M)
if not units or not die:
    stop(f"{args.def_file} has no UNITS or no two-point DIEAREA")
die = [int(value) / int(units.group(1)) for value in die.groups()]
print(f"check_views: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um in {args.def_file}")


# Parse the LEF abstract, failing on any statement that this check does not know
def parse_lef(path):
    lines = text_of(path).splitlines()
    macro = {"pins": {}, "obs": [], "size": None, "origin": None}
    pin = None
    layer = None
    place = "top"
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if place == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS"):
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                continue
            if words[:2] == ["MACRO", "pointer_agc"]:
                place = "macro"
                continue
            if line == "END LIBRARY":
                place = "end"
                continue
        elif place == "macro":
            if words[0] == "FOREIGN" and len(words) == 5:
                macro["origin"] = (float(words[2]), float(words[3]))
                continue
            if line == "CLASS BLOCK ;":
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                place = "pin"
                continue
            if line == "OBS":
                place = "obs"
                continue
            if line == "END pointer_agc":
                place = "top"
                continue
        elif place == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
                continue
            if words[0] == "USE":
                pin["use"] = words[1].upper()
                continue
            if line == "PORT":
                place = "port"
                continue
            if words[0] == "END" and len(words) == 2:
                place = "macro"
                continue
        elif place in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] == "RECT" and len(words) == 6:
                shape = (layer, *[float(value) for value in words[1:5]])
                (pin["shapes"] if place == "port" else macro["obs"]).append(shape)
                continue
            if line == "END":
                place = "pin" if place == "port" else "macro"
                continue
        stop(f"{where}: can't read '{line}'")
    if place != "end":
        stop(f"{path} ends inside {place}")
    return macro


def sides(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touched = set()
    if x0 == 0:
        touched.add("west")
    if x1 == width:
        touched.add("east")
    if y0 == 0:
        touched.add("south")
    if y1 == height:
        touched.add("north")
    return touched


lef_path = os.path.join(args.views, "pointer_agc.lef")
lef = parse_lef(lef_path)
print(f"check_views: {lef_path}: {len(lef['pins'])} pins, {len(lef['obs'])} obstructions")

# Check the outline against the die
die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
check(lef["size"] == die_size, f"LEF size {lef['size']} against the die {die_size}")
check(lef["origin"] == (0.0, 0.0), f"LEF origin {lef['origin']}")
width, height = lef["size"] or (0, 0)

# Check every signal pin for its layer and edge
misplaced = []
for port, direction in sorted(ports.items()):
    pin = lef["pins"].get(port)
    rule = rule_of(port)
    if pin is None:
        misplaced.append(f"{port}: no LEF pin")
        continue
    if rule is None:
        misplaced.append(f"{port}: no single row of the floorplan's Pins table")
        continue
    if pin["direction"] != direction or pin["use"] != "SIGNAL":
        misplaced.append(f"{port}: {pin['direction']} {pin['use']} against {direction} SIGNAL")
    if not pin["shapes"]:
        misplaced.append(f"{port}: no shape")
    for shape in pin["shapes"]:
        if shape[0] != rule["layer"] or rule["edge"] not in sides(shape, width, height):
            misplaced.append(f"{port}: {shape[0]} on {sorted(sides(shape, width, height)) or 'no edge'} "
                             f"against {rule['layer']} {rule['edge']}")
for line in misplaced[:20]:
    print(f"check_views:        {line}")
check(not misplaced, f"{len(ports)} signal pins on their floorplan edge and layer, {len(misplaced)} misplaced")

# Check the supply pins and that nothing else is a pin
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef["pins"].get(supply)
    layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
    check(pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
          f"{supply} {use} on {SUPPLY_LAYER}: {len(pin['shapes']) if pin else 0} stripes on {layers}")
extra = sorted(set(lef["pins"]) - set(ports) - {"VDD", "VSS"})
check(not extra, f"no LEF pin outside the block ports and supplies {extra or ''}")

# Check that the chip's layer is left free
chip_shapes = [(name, shape) for name, pin in lef["pins"].items() for shape in pin["shapes"] if shape[0] in CHIP_LAYERS]
chip_shapes += [("OBS", shape) for shape in lef["obs"] if shape[0] in CHIP_LAYERS]
check(not chip_shapes, f"no shape on {' or '.join(CHIP_LAYERS)}: {len(chip_shapes)} found "
      f"{' '.join(name for name, _ in chip_shapes[:10])}")


# Parse a Liberty file into nested groups: (name, arguments, attributes, groups)
def parse_liberty(path):
    text = text_of(path)
    text = re.sub(r"\\\n", " ", text)
    token_pattern = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            stop(f"{path}: can't read at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*"):
            tokens.append(token)
        position = match.end()
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            found = tokens[index] if index < len(tokens) else "the end"
            stop(f"{path}: expected '{value}' at token {index}, found '{found}'")
        index += 1

    def group_body():
        nonlocal index
        attributes = {}
        groups = []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index] != ";":
                    if tokens[index] in ("{", "}", ":"):
                        stop(f"{path}: attribute {name} has no semicolon")
                    value.append(tokens[index])
                    index += 1
                expect(";")
                attributes[name] = " ".join(value).strip('"')
                continue
            expect("(")
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                groups.append((name, arguments, *group_body()))
                expect("}")
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
                attributes.setdefault(name, arguments)
            else:
                stop(f"{path}: {name}(...) is neither a group nor a complex attribute")
        return attributes, groups

    top_attributes, top_groups = group_body()
    if index != len(tokens) or top_attributes or len(top_groups) != 1 or top_groups[0][0] != "library":
        stop(f"{path}: not one library group")
    return top_groups[0]


def numbers(group):
    found = []
    for name, _, attributes, _ in group[3]:
        if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            values = attributes.get("values")
            if not values:
                stop(f"a {name} table has no values")
            for row in values:
                try:
                    found.append([float(value) for value in row.split(",")])
                except ValueError:
                    stop(f"a {name} table has a value that is not a number: {row}")
    return found


def worst(group, tables):
    found = [value for name, _, attributes, _ in group[3] if name in tables
             for row in attributes.get("values", []) for value in map(float, row.split(","))]
    if not found:
        stop(f"a timing arc has no {' or '.join(tables)} table")
    return max(found)


# The delay of a one-dimensional load table at LOAD, linear between its points as a timer reads it
def delay_at(group, tables, templates, load):
    found = []
    for name, arguments, attributes, _ in group[3]:
        if name not in tables:
            continue
        index = attributes.get("index_1") or templates.get(arguments[0] if arguments else "")
        values = attributes.get("values")
        if not index or not values or len(values) != 1:
            stop(f"a {name} table is not one row on a load index")
        points = [float(value) for value in index[0].split(",")]
        delays = [float(value) for value in values[0].split(",")]
        if len(points) != len(delays) or len(points) < 2 or not points[0] <= load <= points[-1]:
            stop(f"a {name} table does not span {load} pF")
        for low in range(len(points) - 1):
            if points[low] <= load <= points[low + 1]:
                share = (load - points[low]) / (points[low + 1] - points[low])
                found.append(delays[low] + share * (delays[low + 1] - delays[low]))
                break
    if not found:
        stop(f"a timing arc has no {' or '.join(tables)} table")
    return max(found)


def ports_of(pattern_text, where):
    found = []
    for pattern in pattern_text.split():
        literal = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        matched = [port for port in ports if re.fullmatch(literal, port)]
        if not matched:
            stop(f"{where}: {pattern} matches no port")
        found += matched
    return found


# Read the clocks, uncertainties, edge load and port budgets of one mode's constraints
def read_constraints(path):
    mode = {"periods": {}, "uncertainty": {}, "load": None, "budgets": {}, "constant": set(), "no_hold": set(),
            "bounded": set()}
    clock_of = {}
    for number, line in enumerate(text_of(path).splitlines(), 1):
        where = f"{path}:{number}"
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period ([0-9.]+) \[get_ports (\w+)\]", line)
            if not match or match.group(1) != match.group(3):
                stop(f"{where}: can't read '{line}'")
            mode["periods"][match.group(1)] = float(match.group(2))
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\w+)\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            mode["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif command == "set_load":
            match = re.fullmatch(r"set_load ([0-9.]+) \[all_outputs\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            mode["load"] = float(match.group(1))
        elif command == "set" and re.search(r"at_mean_arrival|-reference_pin", line):
            match = re.fullmatch(r"set (\w+) \[(?:at_mean_arrival (\w+)|list -clock (\w+) -reference_pin .*)\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            clock_of[match.group(1)] = match.group(2) or match.group(3)
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) "
                                 r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", line)
            if not match or match.group(2) not in clock_of:
                stop(f"{where}: can't read '{line}'")
            side, variable, bound, value, listed, single = match.groups()
            for port in ports_of(listed or single, where):
                entry = mode["budgets"].setdefault(port, {"side": side, "clock": clock_of[variable]})
                if entry["side"] != side or entry["clock"] != clock_of[variable] or bound in entry:
                    stop(f"{where}: {port} has a second {side} delay")
                entry[bound] = float(value)
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis [01] \[get_ports (\w+)\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            mode["constant"].add(match.group(1))
        elif command == "set_false_path" and "-from [get_ports" in line:
            match = re.fullmatch(r"set_false_path -hold -from \[get_ports \{([^}]*)\}\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            mode["no_hold"].update(ports_of(match.group(1), where))
        elif command == "set_max_delay" and "-from [get_ports" in line:
            match = re.fullmatch(r"set_max_delay [0-9.]+ -ignore_clock_latency "
                                 r"-from \[get_ports (?:\{([^}]*)\}|(\S+))\]", line)
            if not match:
                stop(f"{where}: can't read '{line}'")
            mode["bounded"].update(ports_of(match.group(1) or match.group(2), where))
        elif command not in SDC_OTHER:
            stop(f"{where}: can't read '{line}'")
    for port, entry in mode["budgets"].items():
        if "max" not in entry or "min" not in entry:
            stop(f"{path}: {port} has no {'max' if 'max' not in entry else 'min'} delay")
    for clock in mode["periods"]:
        for side in ("setup", "hold"):
            if (clock, side) not in mode["uncertainty"]:
                stop(f"{path}: {clock} has no {side} uncertainty")
    if mode["load"] is None:
        stop(f"{path} sets no load on the outputs")
    print(f"check_views: {len(mode['budgets'])} port bits with budgets in {path}, clocks "
          f"{', '.join(f'{clock} {period} ns' for clock, period in mode['periods'].items())}, "
          f"load {mode['load'] * 1000:g} fF")
    unbudgeted = sorted(set(ports) - set(mode["budgets"]) - set(mode["periods"]))
    check(not unbudgeted, f"{path}: every port but the clocks has a budget {unbudgeted or ''}")
    return mode


# Read a model's pins, bus bits included, its load templates and the timing arcs of each pin by clock
def read_model(path, name):
    _, arguments, attributes, groups = parse_liberty(path)
    cells = [group for group in groups if group[0] == "cell"]
    check(arguments == [name] and len(cells) == 1 and cells[0][1] == ["pointer_agc"],
          f"{name}: library {name} with the one cell pointer_agc")
    if len(cells) != 1:
        return None
    templates = {group[1][0]: group[2].get("index_1") for group in groups
                 if group[0] == "lu_table_template" and group[1]}
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = group
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = member
    arcs = {}
    for pin, group in pins.items():
        for arc in group[3]:
            if arc[0] == "timing":
                key = (pin, arc[2].get("related_pin"), arc[2].get("timing_type"))
                arcs.setdefault(key, arc)
    return {"attributes": attributes, "pins": pins, "arcs": arcs, "templates": templates}


# How far below zero each budget relation of a signed-off block may lie in its model. Against
# timing with the sign-off drive, load and derates on the release database, the input relations
# lay at least 0.05 ns above that slack, and the output relations down to 0.022 ns below it,
# because the model's lumped load table overstates the delay into a resistive port net.
TOLERANCE = {"input setup": 0.0, "input hold": 0.0, "output": 0.03}

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
RESETS = ("rst_smp_n", "rst_cfg_n")
RELEASE_ARCS = ("setup_rising", "recovery_rising")


# Check the budget relations of one model against its mode's constraints
def check_budgets(label, model, mode):
    budgets = mode["budgets"]
    arcs = model["arcs"]

    # Read the mean register arrivals and set them against the clock tree paths
    comment = model["attributes"].get("comment", "")
    means = {clock: float(value) for clock, value in re.findall(r"(\w+) (-?[0-9.]+) ns", comment)}
    if not comment.startswith("mean register arrival") or sorted(means) != sorted(mode["periods"]):
        check(False, f"{label}: no mean register arrival of every clock in the library comment '{comment}'")
        return None
    for clock, mean in means.items():
        early = arcs.get((clock, None, "min_clock_tree_path"))
        late = arcs.get((clock, None, "max_clock_tree_path"))
        if early is None or late is None:
            check(False, f"{label}: {clock} has no clock tree path arcs")
            return None
        shortest = min(min(row) for row in numbers(early))
        longest = max(max(row) for row in numbers(late))
        check(shortest <= mean <= longest, f"{label}: {clock} mean arrival {mean:.3f} ns within its clock tree path "
              f"{shortest:.3f} to {longest:.3f} ns")

    # Find each budgeted port's relation, the slack that the model leaves against its budget
    problems = []
    slacks = {}
    for port, entry in sorted(budgets.items()):
        clock = entry["clock"]
        period = mode["periods"][clock]
        setup_uncertainty = mode["uncertainty"][(clock, "setup")]
        hold_uncertainty = mode["uncertainty"][(clock, "hold")]
        mean = means[clock]
        if entry["side"] == "input":
            setup = next((arcs[(port, clock, kind)] for kind in RELEASE_ARCS if (port, clock, kind) in arcs), None)
            hold = arcs.get((port, clock, "hold_rising"))
            if setup is None and hold is None and port in mode["constant"]:
                print(f"check_views: {label}: {port} is held constant by the constraints and has no arc")
                continue
            if setup is None or (hold is None and port not in mode["no_hold"]):
                problems.append(f"{port}: no {'setup' if setup is None else 'hold'} arc to {clock}")
                continue
            # A port held constant was never timed against its budget, and a reset is bounded by a
            # maximum delay from the pin instead of its budget
            if port in mode["constant"] or port in mode["bounded"]:
                continue
            setup_time = worst(setup, ("rise_constraint", "fall_constraint"))
            slacks.setdefault(("input setup", clock), []).append(
                (period - setup_uncertainty - mean - entry["max"] - setup_time, port))
            if hold is not None:
                hold_time = worst(hold, ("rise_constraint", "fall_constraint"))
                slacks.setdefault(("input hold", clock), []).append(
                    (mean + entry["min"] - hold_uncertainty - hold_time, port))
        else:
            output = arcs.get((port, clock, "rising_edge"))
            if output is None and port in tied:
                continue
            if output is None:
                problems.append(f"{port}: no clock-to-output arc from {clock}")
                continue
            delay = delay_at(output, ("cell_rise", "cell_fall"), model["templates"], mode["load"])
            slacks.setdefault(("output", clock), []).append(
                (period - setup_uncertainty + mean - entry["max"] - delay, port))
    quiet = sorted(port for port in tied
                   if port in budgets and (port, budgets[port]["clock"], "rising_edge") not in arcs)
    if quiet:
        print(f"check_views: {label}: {len(quiet)} tied outputs have no arc: {' '.join(quiet)}")
    for line in problems[:20]:
        print(f"check_views:        {label}: {line}")
    check(not problems, f"{label}: arcs of {len(budgets)} budgeted port bits, {len(problems)} missing")

    # Hold every relation to its tolerance
    for (kind, clock), values in sorted(slacks.items()):
        least, port = min(values)
        broken = sorted((slack, port) for slack, port in values if slack < -TOLERANCE[kind])
        for slack, name in broken[:10]:
            print(f"check_views:        {label}: {kind} {name} {slack:.3f} ns against its budget")
        check(not broken, f"{label}: {kind:<12} {clock}  {len(values):3d} bits, least slack {least:7.3f} ns ({port}), "
              f"tolerance {TOLERANCE[kind]} ns")
    return slacks


# How far each relation's slack in the model may lie from the port's slack in the session that
# wrote the model. On the release database the inputs lay 0.009 to 0.024 ns above that timing and
# the outputs 0.021 ns below to 0.033 ns above it, every mode and corner. Each bound stays far
# enough under 0.2 ns that one arc moved by 0.2 ns either way fails.
AGREEMENT = {"input setup": 0.05, "input hold": 0.05, "output": 0.08}
TIMED_CHECKS = {"setup": "input setup", "hold": "input hold", "output": "output"}
ARC_TYPES = {"input setup": RELEASE_ARCS, "input hold": ("hold_rising",), "output": ("rising_edge",)}


# Set each relation's slack against the port timing that make views wrote beside the model
def check_port_timing(label, model, mode, slacks):
    path = os.path.join(args.views, f"{label}.ports")
    if not os.path.isfile(path):
        check(False, f"{label}: {path} does not exist")
        return

    # Read one line for each port, check and clock
    timed = {}
    loads = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                loads += [float(value) for value in re.findall(r"([0-9.]+) pF on each output", line)]
                continue
            match = re.fullmatch(r"(\S+) +(setup|hold|output) +(\w+) +(-?[0-9]+\.[0-9]+)", line)
            if not match:
                problems.append(f"{path}:{number}: can't read '{line}'")
                continue
            port, timed_check, clock, slack = match.groups()
            key = (port, TIMED_CHECKS[timed_check], clock)
            if key in timed:
                problems.append(f"{path}:{number}: second line for {port} {timed_check} {clock}")
            timed[key] = float(slack)
    if loads != [mode["load"]]:
        problems.append(f"{path}: timed with {loads or 'no'} pF on the outputs, not the constraints' {mode['load']} pF")

    # Match every line with an arc of the model, and every relation with a line
    for port, kind, clock in sorted(timed):
        direction = "output" if kind == "output" else "input"
        if ports.get(port) != direction or not any((port, clock, arc) in model["arcs"] for arc in ARC_TYPES[kind]):
            problems.append(f"{port}: {kind} against {clock} timed, but the model has no such arc")
    related = {}
    for (kind, clock), values in slacks.items():
        for slack, port in values:
            if (port, kind, clock) in timed:
                related[(port, kind, clock)] = slack
            else:
                problems.append(f"{port}: {kind} arc to {clock} has no line in {os.path.basename(path)}")
    for line in problems[:20]:
        print(f"check_views:        {label}: {line}")
    check(not problems, f"{label}: {len(timed)} timed port checks in {os.path.basename(path)}, "
          f"{len(related)} of them set against a relation, {len(problems)} unread or unmatched")

    # Hold each relation's slack to the timing of its port
    differences = {}
    for (port, kind, clock), slack in related.items():
        differences.setdefault((kind, clock), []).append((slack - timed[(port, kind, clock)], port))
    for (kind, clock), values in sorted(differences.items()):
        low = min(values)
        high = max(values)
        broken = sorted((difference, port) for difference, port in values if abs(difference) > AGREEMENT[kind])
        for difference, port in broken[:10]:
            print(f"check_views:        {label}: {kind} {port} model {related[(port, kind, clock)]:.3f} ns, "
                  f"timing {timed[(port, kind, clock)]:.3f} ns, difference {difference:+.3f} ns")
        check(not broken, f"{label}: {kind:<12} {clock}  {len(values):3d} bits, model less timing "
              f"{low[0]:+.3f} ({low[1]}) to {high[0]:+.3f} ({high[1]}) ns, tolerance {AGREEMENT[kind]} ns")


# Check that a shift model times every scan port and reset against its chain's clock
def check_shift_arcs(label, model, mode):
    arcs = model["arcs"]
    budgets = mode["budgets"]
    found = []
    missing = []

    def need(port, clock, kinds, table=None):
        match = next(((port, clock, kind) for kind in kinds if (port, clock, kind) in arcs), None)
        if match is None or (table and not any(group[0] == table for group in arcs[match][3])):
            missing.append(f"{port}: no {' or '.join(kinds)}{f' {table}' if table else ''} arc to {clock}")
        else:
            found.append(match)

    # Scan data, each on its chain's clock and on no other
    chain_clocks = set()
    for port in sorted(port for port in ports if base_name(port) in (SCAN_IN, SCAN_OUT)):
        if port not in budgets:
            missing.append(f"{port}: no budget in the shift constraints")
            continue
        clock = budgets[port]["clock"]
        chain_clocks.add(clock)
        if ports[port] == "input":
            need(port, clock, ("setup_rising",))
            need(port, clock, ("hold_rising",))
        else:
            need(port, clock, ("rising_edge",))
        strays = [f"{kind} to {related}" for pin, related, kind in arcs if pin == port and related != clock]
        if strays:
            missing.append(f"{port}: {', '.join(strays)}, not to its chain's clock {clock}")

    # Scan enable, to every chain's clock
    for clock in sorted(chain_clocks):
        need(SCAN_ENABLE, clock, ("setup_rising",))
        need(SCAN_ENABLE, clock, ("hold_rising",))

    # Resets, released straight at the flops of their own clock, with a removal arc where the
    # constraints keep the hold check
    for port in RESETS:
        need(port, budgets[port]["clock"], RELEASE_ARCS, "rise_constraint")
        if port not in mode["no_hold"]:
            need(port, budgets[port]["clock"], ("hold_rising", "removal_rising"), "rise_constraint")

    for line in missing[:20]:
        print(f"check_views:        {label}: {line}")
    counts = {}
    for _, _, kind in found:
        counts[kind] = counts.get(kind, 0) + 1
    check(not missing and chain_clocks, f"{label}: scan and reset arcs on their chain's clock, "
          f"{', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}, {len(missing)} missing or stray")


# Check each model of each mode
modes = {"func": read_constraints(args.sdc), "shift": read_constraints(args.shift_sdc)}
for mode_name, mode in modes.items():
    for corner, (volts, celsius) in CORNERS.items():
        name = f"pointer_agc_{corner}" if mode_name == "func" else f"pointer_agc_{mode_name}_{corner}"
        model = read_model(os.path.join(args.views, f"{name}.lib"), name)
        if model is None:
            continue
        attributes = model["attributes"]
        voltage = attributes.get("nom_voltage", "nan")
        temperature = attributes.get("nom_temperature", "nan")
        check(float(voltage) == volts and float(temperature) == celsius,
              f"{name}: {voltage} V {temperature} C against {volts} V {celsius} C")
        missing = sorted(port for port in ports if port not in model["pins"])
        wrong = sorted(port for port in ports
                       if port in model["pins"] and model["pins"][port][2].get("direction") != ports[port])
        check(not missing and not wrong, f"{name}: every port is a pin of its direction {(missing + wrong)[:10] or ''}")
        kinds = {}
        for _, _, kind in model["arcs"]:
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"check_views: {name}: {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
        slacks = check_budgets(name, model, mode)
        if slacks is not None:
            check_port_timing(name, model, mode, slacks)
        if mode_name == "shift":
            check_shift_arcs(name, model, mode)

if failures:
    print(f"check_views: FAIL, {len(failures)} checks failed")
    sys.exit(1)
print("check_views: PASS")
