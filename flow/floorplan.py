# Floorplan of pointer_agc
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/2_2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


# Measure the netlist that enters placement
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
print(f"floorplan: {len(cells)} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")

# Size the core for the starting utilization, 1.6 to 1, long side east to west
utilization = float(os.environ.get("CORE_UTILIZATION", "0.54"))
site_width = 0.48
row_height = 3.78
core_area = (cell_area + macro_area) / utilization
core_width = snap_up(math.sqrt(core_area * 1.6), site_width)
core_height = snap_up(core_area / core_width, row_height)

# Hold the core of the frozen outline, where one is given: the netlist's area no longer
# sets the outline once the block has been handed over
if os.environ.get("CORE_SIZE"):
    core_width, core_height = (float(value) for value in os.environ["CORE_SIZE"].split())
    if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 \
            or abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
        sys.exit(f"floorplan: CORE_SIZE {core_width} x {core_height} um is off the site and row grid")

# Keep a margin for the pins, on the track grids of both directions
margin_x = 20 * site_width
margin_y = 3 * row_height
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
design.evalTclString(
    "initialize_floorplan -site CoreSite"
    f" -die_area {{{die[0]} {die[1]} {die[2]:.3f} {die[3]:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")

# Put the routing tracks on the cell grid
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")

# Find the six memories by instance name and check their masters
planned = {
    "frame0_even": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "frame0_odd": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "frame1_even": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "frame1_odd": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bins": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "hist": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
memory = {}
for inst in macros:
    found = re.search(r"u_mem_(frame[01]_(?:even|odd)|bins|hist)\b", inst.getName())
    if not found:
        sys.exit(f"floorplan: macro {inst.getName()} is not one of the planned memories")
    key = found.group(1)
    if key in memory:
        sys.exit(f"floorplan: two macros for u_mem_{key}")
    if inst.getMaster().getName() != planned[key]:
        sys.exit(f"floorplan: u_mem_{key} is a {inst.getMaster().getName()}, not a {planned[key]}")
    memory[key] = inst
missing = sorted(set(planned) - set(memory))
if missing:
    sys.exit(f"floorplan: no macro for {', '.join(missing)}")


def size(key):
    master = memory[key].getMaster()
    return microns(master.getWidth()), microns(master.getHeight())


# Share the height between the north and south bands by the synthesized area of their units
north_units = ("u_histogram", "u_averager", "u_reg_file", "u_report", "u_mem_hist", "u_mem_bins")
south_units = ("u_fft", "u_mem_frame0_even", "u_mem_frame0_odd", "u_mem_frame1_even", "u_mem_frame1_odd")
unit_area = {}
with open(f"{flow_dir}/1_synth_units.txt") as report:
    for line in report:
        found = re.match(r"\s+\d+\s+([0-9.E+]+)\s+\S+\$pointer_agc\.(\S+)$", line)
        if found:
            unit_area[found.group(2)] = float(found.group(1))
if not unit_area:
    sys.exit("floorplan: no unit areas in 1_synth_units.txt")
north_area = sum(unit_area.get(unit, 0.0) for unit in north_units)
south_area = sum(unit_area.get(unit, 0.0) for unit in south_units)
north_row = max(size("hist")[1], size("bins")[1])
middle_row = max(size("frame1_even")[1], size("frame1_odd")[1])
south_row = max(size("frame0_even")[1], size("frame0_odd")[1])
free_height = core_height - north_row - middle_row - south_row
share = north_area / (north_area + south_area) if north_area + south_area > 0 else 0.5
share = min(max(share, 0.3), 0.7)
north_band = snap_down(free_height * share, row_height)

# Hold the middle row of the frozen floorplan, where its north band is given
if os.environ.get("NORTH_BAND"):
    north_band = float(os.environ["NORTH_BAND"])
    if abs(north_band / row_height - round(north_band / row_height)) > 1e-6:
        sys.exit(f"floorplan: NORTH_BAND {north_band} um is not a whole number of rows")
print(f"floorplan: north band logic {north_area:.0f} um2, south band logic {south_area:.0f} um2, "
      f"north band {north_band:.1f} um and south band {free_height - north_band:.1f} um high")

# Place the rows flush with the east core edge, 40 um channels between the macros
channel = 40.0
placement = {}
for west, east, orient, top in (
        ("hist", "bins", "R0", core[3]),
        ("frame1_even", "frame1_odd", "R0", core[3] - north_row - north_band),
        ("frame0_even", "frame0_odd", "MX", core[1] + south_row)):
    east_x = snap_down(core[2] - size(east)[0], site_width)
    west_x = snap_down(east_x - channel - size(west)[0], site_width)
    for key, x in ((west, west_x), (east, east_x)):
        y = snap_down(top - size(key)[1], 0.005) if orient == "R0" else core[1]
        placement[key] = (x, y, orient)

for key, (x, y, orient) in placement.items():
    inst = memory[key]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: u_mem_{key:12s} {inst.getMaster().getName()} {orient} at "
          f"({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) to ({microns(box.xMax()):.2f}, {microns(box.yMax()):.2f})")

west_band = min(microns(inst.getBBox().xMin()) for inst in macros) - core[0]
print(f"floorplan: west band {west_band:.1f} um wide")

# Keep standard cell rows clear of each macro by its halo
halo = float(os.environ.get("MACRO_HALO", "10"))
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Block the channels between the two macros of each row for global placement only
for west, east in (("hist", "bins"), ("frame1_even", "frame1_odd"), ("frame0_even", "frame0_odd")):
    left = memory[west].getBBox()
    right = memory[east].getBBox()
    y_low = max(left.yMin(), right.yMin())
    y_high = min(left.yMax(), right.yMax())
    blockage = odb.dbBlockage_create(block, left.xMax(), y_low, right.xMin(), y_high)
    blockage.setSoft()
    print(f"floorplan: soft blockage over the channel {west} to {east}, "
          f"{microns(right.xMin() - left.xMax()):.1f} x {microns(y_high - y_low):.1f} um")

# Fix each read data flop on the first rows beyond the halo, centred on its DOUT pin,
# because the 512x32 read path leaves under 0.5 ns and must not wait for the placer.
# Each flop takes an antenna diode beside its D pin, and every other input pin of the
# macro one in the next two rows, because the pin's net charges the gates inside the
# macro with the macro's own wire, which the router's antenna check does not see.
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
site = to_dbu(site_width)
diode_master = tech.getDB().findMaster("sg13g2_antennanp")
if diode_master is None:
    sys.exit("floorplan: no sg13g2_antennanp in the library")
diode_width = diode_master.getWidth()


def pin_center_x(iterm):
    box = iterm.getInst().getBBox()
    shapes = [shape for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()]
    return box.xMin() + sum((shape.xMin() + shape.xMax()) // 2 for shape in shapes) // len(shapes)


def pack(row_box, items):
    positions = []
    right = row_box.xMin()
    for target, width in items:
        x = max(target, right)
        x = row_box.xMin() + -(-(x - row_box.xMin()) // site) * site
        positions.append(x)
        right = x + width
    left = row_box.xMax()
    for index in reversed(range(len(items))):
        x = min(positions[index], left - items[index][1])
        positions[index] = row_box.xMin() + ((x - row_box.xMin()) // site) * site
        left = positions[index]
    if positions and positions[0] < row_box.xMin():
        sys.exit("floorplan: a row beyond a macro is too short for its cells")
    return positions


def add_diode(name, iterm, row, x):
    diode = odb.dbInst_create(block, diode_master, name)
    diode.findITerm("A").connect(iterm.getNet())
    diode.setOrient(row.getOrient())
    diode.setLocation(x, row.getBBox().yMin())
    diode.setPlacementStatus("FIRM")


diode_count = 0
for key, inst in sorted(memory.items()):
    box = inst.getBBox()
    pins_south = inst.getOrient() == "R0"
    below_macro = [row for row in rows if row.getBBox().xMin() <= box.xMin() and row.getBBox().xMax() >= box.xMax()]
    if pins_south:
        beyond = [row for row in below_macro if row.getBBox().yMax() <= box.yMin() - to_dbu(halo)][::-1]
    else:
        beyond = [row for row in below_macro if row.getBBox().yMin() >= box.yMax() + to_dbu(halo)]
    flops = []
    inputs = []
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getMTerm().getIoType() == "INPUT":
            inputs.append((pin_center_x(iterm), pin, iterm))
            continue
        if not re.fullmatch(r"[AB]_DOUT\[\d+\]", pin):
            continue
        sinks = [sink for sink in net.getITerms() if sink.getInst() != inst]
        if not sinks and not net.getBTerms():
            continue
        if len(sinks) != 1 or not sinks[0].getInst().getMaster().getName().startswith("sg13g2_sdf"):
            sys.exit(f"floorplan: u_mem_{key}/{pin} does not drive exactly one flop")
        flops.append((pin[0], pin_center_x(iterm), pin, sinks[0]))

    # Read data flops with their diodes on the D side, a row for each port that is read
    ports = sorted({item[0] for item in flops})
    for port, row in zip(ports, beyond):
        chosen = sorted((item for item in flops if item[0] == port), key=lambda item: item[1])
        items = []
        for _, pin_x, _, sink in chosen:
            width = sink.getInst().getMaster().getWidth()
            items.append((pin_x - width // 2 - diode_width, width + diode_width))
        positions = pack(row.getBBox(), items)
        for (_, _, pin, sink), x in zip(chosen, positions):
            flop = sink.getInst()
            if row.getOrient() not in ("R0", "MX"):
                sys.exit(f"floorplan: row {row.getName()} is {row.getOrient()}, so the D side of {flop.getName()} is unknown")
            shapes = [shape for mpin in sink.getMTerm().getMPins() for shape in mpin.getGeometry()]
            d_x = sum((shape.xMin() + shape.xMax()) // 2 for shape in shapes) // len(shapes)
            d_left = d_x < flop.getMaster().getWidth() // 2
            flop_x, diode_x = (x + diode_width, x) if d_left else (x, x + flop.getMaster().getWidth())
            flop.setOrient(row.getOrient())
            flop.setLocation(flop_x, row.getBBox().yMin())
            flop.setPlacementStatus("FIRM")
            add_diode(f"antenna_{key}_{re.sub(r'[][]', '_', pin).strip('_')}", sink, row, diode_x)
            diode_count += 1

    # Input pin diodes, alternating between the next two rows
    inputs.sort(key=lambda item: item[0])
    for offset, row in ((0, beyond[len(ports)]), (1, beyond[len(ports) + 1])):
        chosen = inputs[offset::2]
        positions = pack(row.getBBox(), [(pin_x - diode_width // 2, diode_width) for pin_x, _, _ in chosen])
        for (_, pin, iterm), x in zip(chosen, positions):
            add_diode(f"antenna_{key}_{re.sub(r'[][]', '_', pin).strip('_')}", iterm, row, x)
            diode_count += 1
    print(f"floorplan: {len(flops)} read data flops of u_mem_{key} fixed at its pins, "
          f"{len(flops) + len(inputs)} antenna diodes beside its pins and flops")
print(f"floorplan: {diode_count} antenna diodes at the macros")

design.writeDb(f"{flow_dir}/2_3_floorplan.odb")
