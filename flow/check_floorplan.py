# Floorplan and scan check of pointer_agc
import itertools
import os
import re
import sys

import odb

placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_3_floorplan.odb")
flow_src = os.environ.get("FLOW_SRC", "flow")
failures = []


def check(ok, message):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'}  {message}")
    if not ok:
        failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: FAIL  {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu ** 2


# Starting utilization, from the floorplan with the scan netlist
block = load(floorplan_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
used = sum(area(inst, dbu) for inst in block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy() / dbu ** 2)
check(53.0 <= utilization <= 55.0, f"starting utilization {utilization:.2f}% is within 53 to 55%")

# Everything else, from the placed design
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# Macros: inside the core, apart, in their rows and facing their bands
planned = {
    "hist": ("R0", "north"), "bins": ("R0", "north"),
    "frame1_even": ("R0", "middle"), "frame1_odd": ("R0", "middle"),
    "frame0_even": ("MX", "south"), "frame0_odd": ("MX", "south"),
}
memory = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        found = re.search(r"u_mem_(frame[01]_(?:even|odd)|bins|hist)\b", inst.getName())
        check(found is not None, f"macro {inst.getName()} is a planned memory")
        if found:
            memory[found.group(1)] = inst
check(set(memory) == set(planned), f"all six memories are present ({', '.join(sorted(memory))})")

for key, inst in sorted(memory.items()):
    box = inst.getBBox()
    orient, row = planned[key]
    inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    check(inside, f"u_mem_{key} lies inside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"u_mem_{key} is fixed")
    check(inst.getOrient() == orient, f"u_mem_{key} is {inst.getOrient()}, planned {orient}")
    master = inst.getMaster()
    pin_y = [(box.yMin() + box.yMax()) / 2 for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    facing = "south" if sum(pin_y) / len(pin_y) < master.getHeight() / 2 else "north"
    if inst.getOrient() in ("MX", "R180"):
        facing = "north" if facing == "south" else "south"
    check(facing == ("south" if orient == "R0" else "north"), f"u_mem_{key} has its pins facing {facing}")
    if row == "north":
        check(box.yMax() == core.yMax(), f"u_mem_{key} is flush with the north core edge")
    if row == "south":
        check(box.yMin() == core.yMin(), f"u_mem_{key} is flush with the south core edge")

# Read data flops at their DOUT pins, with nothing between. The antenna diode beside each
# flop passes nothing on.
for key, inst in sorted(memory.items()):
    box = inst.getBBox()
    distances = []
    for iterm in inst.getITerms():
        if not re.fullmatch(r"[AB]_DOUT\[\d+\]", iterm.getMTerm().getName()) or iterm.getNet() is None:
            continue
        shapes = [shape for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()]
        pin_x = box.xMin() + sum((shape.xMin() + shape.xMax()) // 2 for shape in shapes) // len(shapes)
        pin_y = box.yMin() if inst.getOrient() == "R0" else box.yMax()
        for sink in iterm.getNet().getITerms():
            if sink.getInst() == inst or sink.getInst().getMaster().getName() == "sg13g2_antennanp":
                continue
            flop = sink.getInst().getBBox()
            is_flop = sink.getInst().getMaster().getName().startswith("sg13g2_sdf")
            distance = um(abs((flop.xMin() + flop.xMax()) // 2 - pin_x) + abs((flop.yMin() + flop.yMax()) // 2 - pin_y))
            distances.append(distance if is_flop else float("inf"))
    worst = max(distances, default=float("inf"))
    check(worst <= 50.0, f"u_mem_{key} read data flops within 50 um of their pins ({len(distances)}, farthest {worst:.1f} um)")

# Channels of at least 40 um between every pair of macros
for (first, a), (second, b) in itertools.combinations(sorted(memory.items()), 2):
    box_a, box_b = a.getBBox(), b.getBBox()
    gap_x = max(box_b.xMin() - box_a.xMax(), box_a.xMin() - box_b.xMax())
    gap_y = max(box_b.yMin() - box_a.yMax(), box_a.yMin() - box_b.yMax())
    gap = um(max(gap_x, gap_y))
    check(gap >= 40.0 - 1e-6, f"channel u_mem_{first} to u_mem_{second} is {gap:.1f} um")

# Keep-outs: no row under a macro, a soft blockage in each row's channel
for key, inst in sorted(memory.items()):
    macro = inst.getBBox()
    under = [row.getName() for row in block.getRows()
             if row.getBBox().xMin() < macro.xMax() and macro.xMin() < row.getBBox().xMax()
             and row.getBBox().yMin() < macro.yMax() and macro.yMin() < row.getBBox().yMax()]
    check(not under, f"no row runs under u_mem_{key} ({len(under)})")
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for west, east in (("hist", "bins"), ("frame1_even", "frame1_odd"), ("frame0_even", "frame0_odd")):
    left, right = memory[west].getBBox(), memory[east].getBBox()
    covered = any(box.xMin() <= left.xMax() and box.xMax() >= right.xMin() for box in soft)
    check(covered, f"soft blockage over the channel u_mem_{west} to u_mem_{east}")

# Pins on their planned sides
north_band = (max(memory["frame1_even"].getBBox().yMax(), memory["frame1_odd"].getBBox().yMax()),
              min(memory["hist"].getBBox().yMin(), memory["bins"].getBBox().yMin()))
south_row_west = min(memory["frame0_even"].getBBox().xMin(), memory["frame0_odd"].getBBox().xMin())
sides = {"west": [], "east": [], "south": [], "north": []}
pin_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        check(False, f"pin {bterm.getName()} is placed")
        continue
    box = boxes[0]
    pin_layers.add(box.getTechLayer().getName())
    if box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    elif box.yMin() == die.yMin():
        side = "south"
    else:
        side = "north"
    sides[side].append((bterm.getName(), box))

west_names = {name for name, _ in sides["west"]}
east_names = {name for name, _ in sides["east"]}
south_names = {name for name, _ in sides["south"]}
check(all(re.match(r"(clk_smp|rst_smp_n|smp_|gain_|notch)", name) for name in west_names) and len(west_names) == 86,
      f"west edge holds the 86 sample, gain, notch, clock and reset pins ({len(west_names)})")
check(all(re.match(r"(clk_cfg|rst_cfg_n|rpt_|reg_)", name) for name in east_names) and len(east_names) == 143,
      f"east edge holds the 143 report and register pins ({len(east_names)})")
check(all(re.match(r"(scan_|bist_)", name) for name in south_names) and len(south_names) == 26,
      f"south edge holds the 26 scan and BIST pins ({len(south_names)})")
check(not sides["north"], f"north edge holds no pin ({len(sides['north'])})")
check(all(north_band[0] <= box.yMin() and box.yMax() <= north_band[1] for _, box in sides["east"]),
      "east pins lie within the north band")
check(all(box.xMax() < south_row_west for _, box in sides["south"]), "south pins lie west of the south row")
clock = [box for name, box in sides["west"] if name == "clk_smp"]
lowest = min((box.yMin() for _, box in sides["west"]), default=None)
check(bool(clock) and clock[0].yMin() == lowest and um(clock[0].yMin() - core.yMin()) < 50.0,
      "clk_smp is the southmost west pin, at the southwest corner")

# Routing layers: signal pins and the flow's setting on Metal2 to Metal5, nothing on TopMetal2
check(pin_layers <= {"Metal2", "Metal3", "Metal4", "Metal5"}, f"signal pins on {', '.join(sorted(pin_layers))}")
settings = open(os.path.join(flow_src, "timing.tcl")).read()
check(re.search(r"^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5$", settings, re.M) is not None,
      "the flow routes signals and clocks on Metal2 to Metal5")
top_metal2 = 0
for net in block.getNets():
    for swire in net.getSWires():
        top_metal2 += sum(1 for box in swire.getWires() if box.getTechLayer() and box.getTechLayer().getName() == "TopMetal2")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        top_metal2 += sum(1 for box in bpin.getBoxes() if box.getTechLayer().getName() == "TopMetal2")
check(top_metal2 == 0, f"no shape on TopMetal2 ({top_metal2})")
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check(supply_pins == {"TopMetal1"}, f"VDD and VSS pins on {', '.join(sorted(supply_pins)) or 'nothing'}")

# Scan: every flop a scan flop, every scan enable on scan_en
flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
check(flops and not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))
scan_enable = {block.findBTerm("scan_en").getNet().getName()}
pending = list(scan_enable)
while pending:
    for sink in block.findNet(pending.pop()).getITerms():
        master = sink.getInst().getMaster().getName()
        if sink.isInputSignal() and master.startswith("sg13g2_buf_"):
            output = sink.getInst().findITerm("X").getNet()
            if output is not None and output.getName() not in scan_enable:
                scan_enable.add(output.getName())
                pending.append(output.getName())
loose = [inst.getName() for inst in flops
         if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in scan_enable]
check(not loose, f"every scan enable is on scan_en or its buffers ({len(loose)} elsewhere)")

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} of the checks")
    sys.exit(1)
print("check_floorplan: PASS")
