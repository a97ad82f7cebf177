# Hand-off view check of pointer_agc
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder with pointer_agc.lef and pointer_agc_CORNER.lib")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
parser.add_argument("--netlist", required=True, help="final netlist, for the ports")
parser.add_argument("--sdc", default="constraints/pointer_agc_func.sdc")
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


def first_column(group, tables):
    found = []
    for name, _, attributes, _ in group[3]:
        if name in tables:
            found.append(float(attributes["values"][0].split(",")[0]))
    if not found:
        stop(f"a {tables[0]} arc has no table")
    return max(found)


def worst(group, tables):
    found = [value for name, _, attributes, _ in group[3] if name in tables
             for row in attributes.get("values", []) for value in map(float, row.split(","))]
    if not found:
        stop(f"a timing arc has no {' or '.join(tables)} table")
    return max(found)


# Read the budgets from the functional constraints
sdc = text_of(args.sdc)
periods = {}
clock_of = {}
budgets = {}
constant = set()
no_hold = set()


def ports_of(pattern_text, where):
    found = []
    for pattern in pattern_text.split():
        literal = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        matched = [port for port in ports if re.fullmatch(literal, port)]
        if not matched:
            stop(f"{where}: {pattern} matches no port")
        found += matched
    return found


for number, line in enumerate(sdc.splitlines(), 1):
    where = f"{args.sdc}:{number}"
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    command = line.split()[0]
    if command == "create_clock":
        match = re.fullmatch(r"create_clock -name (\w+) -period ([0-9.]+) \[get_ports (\w+)\]", line)
        if not match or match.group(1) != match.group(3):
            stop(f"{where}: can't read '{line}'")
        periods[match.group(1)] = float(match.group(2))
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
            entry = budgets.setdefault(port, {"side": side, "clock": clock_of[variable]})
            if entry["side"] != side or entry["clock"] != clock_of[variable] or bound in entry:
                stop(f"{where}: {port} has a second {side} delay")
            entry[bound] = float(value)
    elif command == "set_case_analysis":
        match = re.fullmatch(r"set_case_analysis [01] \[get_ports (\w+)\]", line)
        if not match:
            stop(f"{where}: can't read '{line}'")
        constant.add(match.group(1))
    elif command == "set_false_path" and "-from [get_ports" in line:
        match = re.fullmatch(r"set_false_path -hold -from \[get_ports \{([^}]*)\}\]", line)
        if not match:
            stop(f"{where}: can't read '{line}'")
        no_hold.update(ports_of(match.group(1), where))
    elif command not in SDC_OTHER:
        stop(f"{where}: can't read '{line}'")
for port, entry in budgets.items():
    if "max" not in entry or "min" not in entry:
        stop(f"{args.sdc}: {port} has no {'max' if 'max' not in entry else 'min'} delay")
print(f"check_views: {len(budgets)} port bits with budgets in {args.sdc}, clocks "
      f"{', '.join(f'{clock} {period} ns' for clock, period in periods.items())}")
check(not set(ports) - set(budgets) - set(periods), f"every port but the clocks has a budget "
      f"{sorted(set(ports) - set(budgets) - set(periods)) or ''}")

# Check each corner's timing model
for corner, (volts, celsius) in CORNERS.items():
    lib_path = os.path.join(args.views, f"pointer_agc_{corner}.lib")
    library = parse_liberty(lib_path)
    _, library_arguments, library_attributes, library_groups = library
    cells = [group for group in library_groups if group[0] == "cell"]
    check(library_arguments == [f"pointer_agc_{corner}"] and len(cells) == 1 and cells[0][1] == ["pointer_agc"],
          f"{corner}: library pointer_agc_{corner} with the one cell pointer_agc")
    if len(cells) != 1:
        continue
    check(float(library_attributes.get("nom_voltage", "nan")) == volts
          and float(library_attributes.get("nom_temperature", "nan")) == celsius,
          f"{corner}: {library_attributes.get('nom_voltage')} V {library_attributes.get('nom_temperature')} C "
          f"against {volts} V {celsius} C")

    # Collect the pins, bus bits included
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = group
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = member
    missing = sorted(port for port in ports if port not in pins)
    wrong = sorted(port for port in ports if port in pins and pins[port][2].get("direction") != ports[port])
    check(not missing and not wrong, f"{corner}: every port is a pin of its direction "
          f"{(missing + wrong)[:10] or ''}")

    # Read the clock insertion of each clock pin
    latency = {}
    for clock in periods:
        arcs = {arc[2].get("timing_type"): arc for arc in pins.get(clock, (None, None, {}, []))[3] if arc[0] == "timing"}
        if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
            check(False, f"{corner}: {clock} has no clock tree path arcs")
            continue
        latency[clock] = (min(min(row) for row in numbers(arcs["min_clock_tree_path"])),
                          max(max(row) for row in numbers(arcs["max_clock_tree_path"])))
        print(f"check_views: {corner}: {clock} insertion {latency[clock][0]:.3f} to {latency[clock][1]:.3f} ns")

    # Check the arcs of each budgeted port against its budget
    problems = []
    margins = {}
    for port, entry in sorted(budgets.items()):
        clock = entry["clock"]
        if port not in pins or clock not in latency:
            continue
        period = periods[clock]
        early, late = latency[clock]
        arcs = {}
        for arc in pins[port][3]:
            if arc[0] == "timing" and arc[2].get("related_pin") == clock:
                arcs.setdefault(arc[2].get("timing_type"), arc)
        if entry["side"] == "input":
            setup = arcs.get("setup_rising") or arcs.get("recovery_rising")
            hold = arcs.get("hold_rising") or arcs.get("removal_rising")
            if setup is None and hold is None and port in constant:
                print(f"check_views: {corner}: {port} is held constant by the constraints and has no arc")
                continue
            if setup is None or (hold is None and port not in no_hold):
                problems.append(f"{port}: no {'setup' if setup is None else 'hold'} arc to {clock}")
                continue
            # The budget counts from the mean register clock, which lies within the insertion range
            setup_time = worst(setup, ("rise_constraint", "fall_constraint"))
            margin = period - (entry["max"] + setup_time + early)
            if margin < 0:
                problems.append(f"{port}: setup {setup_time:.3f} + input delay {entry['max']} + insertion "
                                f"{early:.3f} exceeds the {period} ns period")
            margins.setdefault(("input setup", clock), []).append(margin)
            if hold is not None:
                hold_time = worst(hold, ("rise_constraint", "fall_constraint"))
                margin = entry["min"] + late - hold_time
                if margin < 0:
                    problems.append(f"{port}: hold {hold_time:.3f} exceeds the input delay {entry['min']} plus "
                                    f"insertion {late:.3f}")
                if setup_time + hold_time < 0:
                    problems.append(f"{port}: setup {setup_time:.3f} and hold {hold_time:.3f} leave no window")
                margins.setdefault(("input hold", clock), []).append(margin)
        else:
            output = arcs.get("rising_edge")
            if output is None and port in tied:
                continue
            if output is None:
                problems.append(f"{port}: no clock-to-output arc from {clock}")
                continue
            # The smallest load's delay, since the block's own load is the integrator's
            delay = first_column(output, ("cell_rise", "cell_fall"))
            margin = period + late - (delay + entry["max"])
            if delay <= 0 or margin < 0:
                problems.append(f"{port}: clock to output {delay:.3f} + output delay {entry['max']} exceeds the "
                                f"{period} ns period plus insertion {late:.3f}")
            margins.setdefault(("output", clock), []).append(margin)
    quiet = sorted(port for port in tied if port in budgets and "rising_edge" not in
                   {arc[2].get("timing_type") for arc in pins.get(port, (None, None, {}, []))[3] if arc[0] == "timing"})
    if quiet:
        print(f"check_views: {corner}: {len(quiet)} tied outputs have no arc: {' '.join(quiet)}")
    for line in problems[:20]:
        print(f"check_views:        {corner}: {line}")
    for (kind, clock), values in sorted(margins.items()):
        print(f"check_views: {corner}: {kind:<12} {clock}  {len(values):3d} bits, least margin {min(values):7.3f} ns")
    check(not problems, f"{corner}: arcs of {len(budgets)} budgeted port bits, {len(problems)} missing or implausible")

if failures:
    print(f"check_views: FAIL, {len(failures)} checks failed")
    sys.exit(1)
print("check_views: PASS")
