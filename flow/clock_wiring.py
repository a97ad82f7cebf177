# Clock wiring held after clock routing
import argparse
import hashlib
import math
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--flow-dir", default=os.environ.get("FLOW_DIR", "build/flow"))
parser.add_argument("--reference", default="5_2_route", help="stage that routes the clock nets")
parser.add_argument("--stages", nargs="+", default=["5_3_route_repair", "5_4_route_eco", "6_final"])
parser.add_argument("--spacing", nargs="*", default=["6_final"], help="stages whose rule spacing is measured")
parser.add_argument("--spef", default="6_final_slow.spef", help="parasitics of the last stage, for the table of net classes")
args = parser.parse_args()

RULE_LAYERS = ("Metal4", "Metal5")
failures = []


def fail(message):
    print(f"clock_wiring: FAIL {message}")
    failures.append(message)


def load(stage):
    path = os.path.join(args.flow_dir, f"{stage}.odb")
    if not os.path.exists(path):
        fail(f"no database {path}")
        return None, None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print(f"clock_wiring: read {path}")
    return db, block


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def wire_shapes(wire):
    # Decode a routed wire into (layer, x0, y0, x1, y1, kind) tuples. A via gives one tuple
    # for each of its boxes, with its name and place as the kind, so that its boxes join.
    # The path iterator leaves out the router's patches, which are read from the encoding:
    # each patch is four offsets from the last point of its path.
    shapes = []
    if wire is None:
        return shapes
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via_boxes(via, x, y):
                    shapes.append(box + (f"{via.getName()}@{x},{y}",))
            else:
                layer = shape.getTechLayer().getName()
                shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "segment"))
    patch_index = [index for index in range(wire.length()) if wire.getOpcode(index) & 31 == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = 0
    x = y = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if patches >= len(patch_index):
                fail(f"{wire.getNet().getName()}: more patches than its encoding holds")
                break
            index = patch_index[patches]
            offsets = [wire.getData(index + step) for step in range(4)]
            shapes.append((decoder.getLayer().getName(), x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3], "patch"))
            patches += 1
    if patches != len(patch_index):
        fail(f"{wire.getNet().getName()}: {len(patch_index)} patches encoded, {patches} decoded")
    return sorted(shapes)


def pin_shapes(net):
    # Pin shapes of every instance and port on the net, each with its pin's name
    pins = []
    for iterm in net.getITerms():
        boxes = []
        for layer, rect in iterm.getGeometries():
            boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append((f"PIN/{bterm.getName()}", boxes))
    return pins


def placed_box(inst, box):
    # A master's box in the block, for the orientations that rows and macros use
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"clock_wiring: FAIL orientation {orient} of {inst.getName()} is not handled")
    x, y = inst.getLocation()
    return x0 + x, y0 + y, x1 + x, y1 + y


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def is_connected(shapes, pins):
    # Join shapes that touch on one layer, the boxes of one via, and each pin's own boxes,
    # and ask whether every pin lands in one group
    nodes = [shape[:5] for shape in shapes]
    owner = list(range(len(nodes)))

    def find(item):
        while owner[item] != item:
            owner[item] = owner[owner[item]]
            item = owner[item]
        return item

    def join(first, second):
        owner[find(first)] = find(second)

    via_first = {}
    for index, shape in enumerate(shapes):
        if shape[5] not in ("segment", "patch"):
            join(index, via_first.setdefault(shape[5], index))
    pin_nodes = []
    for name, boxes in pins:
        first = len(nodes)
        for box in boxes:
            nodes.append(box)
            owner.append(len(owner))
        for index in range(first + 1, len(nodes)):
            join(index, first)
        pin_nodes.append((name, first if boxes else None))
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if touches(nodes[first], nodes[second]):
                join(first, second)
    if any(node is None for _, node in pin_nodes):
        return False
    roots = {find(node) for _, node in pin_nodes}
    return len(roots) <= 1


def clock_records(block):
    # Wiring, pins and rule of every clock net, keyed by name
    records = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        shapes = wire_shapes(net.getWire())
        pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            x, y = inst.getLocation()
            pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {inst.getMaster().getName()} {x},{y},{inst.getOrient()}")
        pins += [f"PIN/{bterm.getName()}" for bterm in net.getBTerms()]
        rule = net.getNonDefaultRule()
        records[net.getName()] = {
            "net": net,
            "shapes": shapes,
            "digest": hashlib.sha256(repr(shapes).encode()).hexdigest(),
            "pins": sorted(pins),
            "rule": rule.getName() if rule else "",
            "special": net.isSpecial(),
        }
    return records


def rule_widths(block):
    # Wire width of each rule on the rule layers
    widths = {}
    for rule in block.getNonDefaultRules():
        for layer in RULE_LAYERS:
            layer_rule = rule.getLayerRule(block.getDataBase().getTech().findLayer(layer))
            if layer_rule is not None:
                widths[(rule.getName(), layer)] = (layer_rule.getWidth(), layer_rule.getSpacing())
    return widths


def width_misses(records, widths):
    # Segments of rule nets on the rule layers narrower than the rule's width
    misses = []
    for name, record in records.items():
        if not record["rule"]:
            continue
        for layer, x0, y0, x1, y1, kind in record["shapes"]:
            if kind != "segment" or layer not in RULE_LAYERS:
                continue
            key = (record["rule"], layer)
            if key not in widths:
                misses.append(f"{name}: rule {record['rule']} has no width on {layer}")
                break
            if min(x1 - x0, y1 - y0) < widths[key][0]:
                misses.append(f"{name}: {layer} segment {x0} {y0} {x1} {y1} narrower than {widths[key][0]}")
                break
    return misses


def layer_shapes_of_block(block, layers):
    # Every routed, special, pin and obstruction shape on the layers, with its owner's name
    shapes = []
    for net in block.getNets():
        for shape in wire_shapes(net.getWire()):
            if shape[0] in layers:
                shapes.append(shape[:5] + (net.getName(),))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    boxes = via_boxes(via, x, y)
                else:
                    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                shapes += [item + (net.getName(),) for item in boxes if item[0] in layers]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in layers:
                shapes.append((layer.getName(),) + placed_box(inst, box) + (f"{inst.getName()} obstruction",))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in iterm.getGeometries():
                if layer.getName() in layers:
                    shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), owner))
    return shapes


def spacing_misses(block, records, widths):
    # Shapes of other nets nearer to a rule net's shapes on the rule layers than its spacing
    others = layer_shapes_of_block(block, RULE_LAYERS)
    bucket = 5000
    grid = {}
    for index, (layer, x0, y0, x1, y1, owner) in enumerate(others):
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                grid.setdefault((layer, bx, by), []).append(index)
    misses = []
    checked = 0
    for name, record in records.items():
        if not record["rule"]:
            continue
        worst = None
        for layer, x0, y0, x1, y1, kind in record["shapes"]:
            if layer not in RULE_LAYERS:
                continue
            spacing = widths[(record["rule"], layer)][1]
            checked += 1
            near = set()
            for bx in range((x0 - spacing) // bucket, (x1 + spacing) // bucket + 1):
                for by in range((y0 - spacing) // bucket, (y1 + spacing) // bucket + 1):
                    near.update(grid.get((layer, bx, by), ()))
            for index in near:
                other = others[index]
                if other[5] == name:
                    continue
                gap_x = max(0, other[1] - x1, x0 - other[3])
                gap_y = max(0, other[2] - y1, y0 - other[4])
                distance = math.hypot(gap_x, gap_y)
                if distance < spacing and (worst is None or distance < worst[0]):
                    worst = (distance, layer, other[5], spacing)
        if worst:
            misses.append(f"{name}: {worst[2]} at {worst[0]:.0f} on {worst[1]}, rule spacing {worst[3]}")
    print(f"clock_wiring: spacing measured on {checked} rule-layer shapes of the rule nets against {len(others)} shapes")
    if checked == 0:
        misses.append("no shape of a rule net on the rule layers to measure")
    return misses


def net_class(net):
    # Class of a clock net in the tree, from its driver and its loads
    driver = net.getFirstOutput()
    if driver is None:
        return "trunk"
    name = driver.getInst().getName()
    master = driver.getInst().getMaster().getName()
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if master == "sg13g2_slgcp_1":
        return "gate output"
    if name.startswith(("clk_smp_root_buffer", "clk_smp_trunk_", "clk_smp_center", "clk_cfg_root_buffer")):
        return "trunk"
    if name.startswith("clk_smp_L"):
        return "upper tree"
    if any(not iterm.getInst().getMaster().getName().startswith("sg13g2_buf_") for iterm in loads):
        return "leaf"
    return "subtree"


def class_table(block, records, spef_path):
    # Length, layers, capacitance and coupling share of each class of clock net
    coupling = {}
    total = {}
    names = {}
    if not os.path.exists(spef_path):
        fail(f"no parasitics {spef_path} for the table of net classes")
        return
    unit = None
    with open(spef_path) as spef:
        section = None
        current = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1000.0, "FF": 1.0}[line.split()[2].upper()]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key, key).replace("\\", "")
                total[current] = float(cap) * unit
                coupling[current] = 0.0
                section = "net"
            elif current and line.startswith("*END"):
                current = None
            elif current and line.startswith("*"):
                section = line.split()[0]
            elif current and section == "*CAP":
                fields = line.split()
                if len(fields) == 4 and fields[0].isdigit():
                    coupling[current] += float(fields[3]) * unit
    if unit is None or not total:
        fail(f"{spef_path} has no capacitance unit or no net")
        return
    rows = {}
    for name, record in records.items():
        label = net_class(record["net"])
        row = rows.setdefault(label, {"nets": 0, "ruled": 0, "length": 0, "upper": 0, "longest": 0, "cap": 0.0, "coupling": 0.0})
        length = sum(max(x1 - x0, y1 - y0) for layer, x0, y0, x1, y1, kind in record["shapes"] if kind == "segment")
        upper = sum(max(x1 - x0, y1 - y0) for layer, x0, y0, x1, y1, kind in record["shapes"]
                    if kind == "segment" and layer in RULE_LAYERS)
        row["nets"] += 1
        row["ruled"] += 1 if record["rule"] else 0
        row["length"] += length
        row["upper"] += upper
        row["longest"] = max(row["longest"], length)
        key = name.replace("\\", "")
        if key not in total:
            fail(f"clock net {name} is not in {spef_path}")
            continue
        row["cap"] += total[key]
        row["coupling"] += coupling[key]
    print("clock_wiring: class          nets  on rule   length_um  longest_um  on_Metal4_5  cap_fF_each  coupling")
    for label in ("trunk", "upper tree", "gate output", "subtree", "leaf"):
        if label not in rows:
            continue
        row = rows[label]
        print(f"clock_wiring: {label:<12} {row['nets']:6d} {row['ruled']:8d} {row['length'] / dbu:11.0f} "
              f"{row['longest'] / dbu:11.0f} {100.0 * row['upper'] / max(row['length'], 1):11.0f}% "
              f"{row['cap'] / row['nets']:12.1f} {100.0 * row['coupling'] / max(row['cap'], 1e-12):8.0f}%")


# Reference: the clock nets as routed, each connected, on its rule's widths
rows = []
db, block = load(args.reference)
if block is None:
    sys.exit(1)
reference = clock_records(block)
widths = rule_widths(block)
dbu = block.getDbUnitsPerMicron()
ruled = sum(1 for record in reference.values() if record["rule"])
unrouted = [name for name, record in reference.items() if not record["shapes"] and len(record["pins"]) > 1]
opened = [name for name, record in reference.items()
          if record["shapes"] and not is_connected(record["shapes"], pin_shapes(record["net"]))]
narrow = width_misses(reference, widths)
for key, (width, spacing) in sorted(widths.items()):
    print(f"clock_wiring: rule {key[0]} on {key[1]}: width {width / dbu:.2f} um, spacing {spacing / dbu:.2f} um")
print(f"clock_wiring: {len(reference)} clock nets at {args.reference}, {ruled} on a non-default rule")
if ruled == 0 or not widths:
    fail(f"{args.reference}: no clock net carries a non-default rule, so widths and spacing cannot be judged")
for name, record in reference.items():
    if record["special"]:
        fail(f"{args.reference}: clock net {name} left special")
rows.append((args.reference, len(reference), "-", "-", len(unrouted) + len(opened), "-", len(narrow), "-"))
for name in (unrouted + opened)[:10]:
    fail(f"{args.reference}: clock net {name} is not routed to all its pins")
for line in narrow[:10]:
    fail(f"{args.reference}: {line}")
odb.dbDatabase.destroy(db)

# Every later stage against the reference
for stage in args.stages:
    db, block = load(stage)
    if block is None:
        rows.append((stage, "-", "-", "-", "-", "-", "-", "-"))
        continue
    records = clock_records(block)
    missing = sorted(set(reference) - set(records))
    added = sorted(set(records) - set(reference))
    rewired = [name for name in reference if name in records and records[name]["digest"] != reference[name]["digest"]]
    rebuffered = missing + added + [name for name in reference
                                    if name in records and records[name]["pins"] != reference[name]["pins"]]
    rule_changed = [name for name in reference if name in records and records[name]["rule"] != reference[name]["rule"]]
    special = [name for name, record in records.items() if record["special"]]
    opened = [name for name, record in records.items()
              if len(record["pins"]) > 1 and not (record["shapes"] and is_connected(record["shapes"], pin_shapes(record["net"])))]
    narrow = width_misses(records, widths)
    spaced = spacing_misses(block, records, widths) if stage in args.spacing else None
    if stage == args.stages[-1]:
        class_table(block, records, os.path.join(args.flow_dir, args.spef))
    rows.append((stage, len(records), len(rewired), len(rebuffered), len(opened), len(rule_changed) + len(special),
                 len(narrow), "-" if spaced is None else len(spaced)))
    for label, names in (("rewired", rewired), ("rebuffered or moved", rebuffered), ("open", opened),
                         ("rule changed", rule_changed), ("left special", special)):
        for name in names[:10]:
            fail(f"{stage}: clock net {name} {label}")
        if len(names) > 10:
            fail(f"{stage}: {len(names) - 10} more clock nets {label}")
    for line in narrow[:10] + (spaced or [])[:20]:
        fail(f"{stage}: {line}")
    if spaced and len(spaced) > 20:
        fail(f"{stage}: {len(spaced) - 20} more rule nets with a spacing miss")
    odb.dbDatabase.destroy(db)

# Table by stage
header = ("stage", "nets", "rewired", "rebuffered", "open", "rule", "narrow", "spacing")
print("clock_wiring: " + " ".join(f"{item:>18}" if index == 0 else f"{item:>10}" for index, item in enumerate(header)))
for row in rows:
    print("clock_wiring: " + " ".join(f"{str(item):>18}" if index == 0 else f"{str(item):>10}" for index, item in enumerate(row)))
if failures:
    print(f"clock_wiring: FAIL, {len(failures)} findings")
    sys.exit(1)
print("clock_wiring: PASS")
