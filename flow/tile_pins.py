"""Tile pins and bus region"""
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
layers = tech.getDB().getTech()
die = block.getDieArea()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# Index the ports by name and bit
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    ports.setdefault(match.group(1), []).append((int(match.group(2) or 0), bterm))
for bus in ports.values():
    bus.sort(key=lambda item: item[0])
placed = set()


def bus(name):
    if name not in ports:
        sys.exit(f"pins: no port {name}")
    return [bterm for _, bterm in ports[name]]


def pin(bterm, layer_name, x, y, edge):
    layer = layers.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = um(0.144)
    if edge == "east":
        box = (die.xMax() - length, y - half, die.xMax(), y + half)
    elif edge == "south":
        box = (x - half, die.yMin(), x + half, die.yMin() + length)
    else:
        box = (x - half, die.yMax() - length, x + half, die.yMax())
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")
    placed.add(bterm.getName())


# Spine side: records low, results high, clock and shift enable at mid-height
spine_layer = "M4"
grid = block.findTrackGrid(layers.findLayer(spine_layer))
free = [y for y in grid.getGridY() if core.yMin() <= y <= core.yMax()]
middle = (core.yMin() + core.yMax()) // 2


def take_nearest(target):
    best = min(free, key=lambda y: abs(y - target))
    free.remove(best)
    return best


pin(bus("clk")[0], spine_layer, 0, take_nearest(middle), "east")
pin(bus("scan_en")[0], spine_layer, 0, take_nearest(middle), "east")

# Put each chain's ends at the spine end of the band that it is stitched in
chains = int(os.environ["TILE_CHAINS"])
band = (core.yMax() - core.yMin()) / chains
scan_in = bus("scan_in")
scan_out = bus("scan_out")
if len(scan_in) != chains or len(scan_out) != chains:
    sys.exit(f"pins: {len(scan_in)} scan inputs and {len(scan_out)} outputs for {chains} chains")
for chain in range(chains):
    low = core.yMin() + chain * band
    pin(scan_in[chain], spine_layer, 0, take_nearest(low + 0.1 * band), "east")
    pin(scan_out[chain], spine_layer, 0, take_nearest(low + 0.9 * band), "east")


def spread(bterms, low, high):
    window = [y for y in free if low <= y <= high]
    if len(window) < len(bterms):
        sys.exit(f"pins: {len(bterms)} pins for {len(window)} tracks")
    step = len(window) / len(bterms)
    for index, bterm in enumerate(bterms):
        y = window[int((index + 0.5) * step)]
        free.remove(y)
        pin(bterm, spine_layer, 0, y, "east")


gap = um(2.0)
records = bus("rec_valid") + bus("rec_cfg") + bus("rec_data") + bus("rec_hold") + bus("rst_n")
results = bus("res_valid") + bus("res_data") + bus("res_credit")
spread(records, core.yMin(), middle - gap)
spread(results, middle + gap, core.yMax())
print(f"pins: {len(records)} record pins below and {len(results)} result pins above y = {middle / dbu:.3f} um")

# Bus pins on the outer part of the south and north edges, clear of the M5 straps
bus_layer = layers.findLayer("M5")
edge = die.xMin() + um(float(os.environ["TILE_XBUS_WINDOW"]) * (die.xMax() - die.xMin()) / dbu)
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == bus_layer and not box.isVia():
                straps.append((box.xMin(), box.xMax()))
keep_out = bus_layer.getSpacing() + bus_layer.getWidth() // 2
columns = [x for x in block.findTrackGrid(bus_layer).getGridX()
           if core.xMin() <= x <= edge and all(x < low - keep_out or x > high + keep_out for low, high in straps)]
bus_in = bus("xbus_in")
bus_out = bus("xbus_out")
if len(bus_in) != len(bus_out) or len(columns) < len(bus_in):
    sys.exit(f"pins: {len(bus_in)} bus inputs, {len(bus_out)} outputs, {len(columns)} free M5 tracks")
step = len(columns) / len(bus_in)
for index, (source, sink) in enumerate(zip(bus_in, bus_out)):
    x = columns[int((index + 0.5) * step)]
    pin(source, "M5", x, 0, "south")
    pin(sink, "M5", x, 0, "north")
print(f"pins: {len(bus_in)} bus bits on {len(columns)} free M5 tracks, x up to {edge / dbu:.3f} um")

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
if missing:
    sys.exit(f"pins: {len(missing)} ports without a place, first {missing[0]}")


# Find the bus registers through at most one buffer or inverter
def flop_loads(net, depth=2):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.getName().startswith("SDF"):
            found.append(iterm.getInst())
        elif depth > 1 and re.match(r"^(BUF|INV|HB)", master.getName()):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += flop_loads(out.getNet(), depth - 1)
    return found


registers = {}
for bterm in bus_in:
    loads = flop_loads(bterm.getNet())
    if len(loads) != 1:
        sys.exit(f"pins: {bterm.getName()} reaches {len(loads)} registers")
    registers[loads[0].getName()] = loads[0]

# Bank the bus registers at mid-height of the strip, each under its own bus track
rows = list(block.getRows())
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()
flop_width = max(inst.getMaster().getWidth() for inst in registers.values())
pitch = (columns[-1] - columns[0]) / len(bus_in)
lanes = math.ceil(flop_width / pitch / float(os.environ["TILE_REGION_DENSITY"]))
first_row = round((middle - core.yMin()) / row_height) - lanes // 2
bank = sorted(rows, key=lambda row: row.getOrigin()[1])[first_row:first_row + lanes]


def blocked(row):
    spans = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.isFixed() and box.yMin() < row.getBBox().yMax() and box.yMax() > row.getBBox().yMin():
            spans.append((box.xMin(), box.xMax()))
    return spans


occupied = {row.getName(): blocked(row) for row in bank}
for index, bterm in enumerate(bus_in):
    inst = flop_loads(bterm.getNet())[0]
    row = bank[index % lanes]
    width = inst.getMaster().getWidth()
    target = columns[int((index + 0.5) * step)] - width // 2
    origin = row.getBBox().xMin()
    sites = [origin + site * site_width for site in range(row.getSiteCount())]
    sites = [x for x in sites if x + width <= edge]
    sites.sort(key=lambda x: abs(x - target))
    x = next((x for x in sites if all(x + width <= low or x >= high for low, high in occupied[row.getName()])), None)
    if x is None:
        sys.exit(f"pins: no site for {inst.getName()} in row {row.getName()}")
    occupied[row.getName()].append((x, x + width))
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")

# Record the bank as a region. Its registers are fixed, so the placers leave them alone and may fill the gaps
bottom = bank[0].getBBox().yMin()
top = bank[-1].getBBox().yMax()
region = odb.dbRegion_create(block, "xbus_region")
odb.dbBox_create(region, core.xMin(), bottom, edge, top)
region.setRegionType("INCLUSIVE")
print(f"pins: {len(registers)} bus registers fixed in {lanes} rows from y = {bottom / dbu:.3f} um")

# Lower the strip's placement density by the share of its vertical tracks that the bus takes
vertical = len(columns) + len([x for x in block.findTrackGrid(layers.findLayer("M3")).getGridX()
                               if core.xMin() <= x <= edge])
density = 1.0 - len(bus_in) / vertical
for low, high in ((core.yMin(), bottom), (top, core.yMax())):
    blockage = odb.dbBlockage_create(block, core.xMin(), low, edge, high)
    blockage.setMaxDensity(100.0 * density)
odb.dbDoubleProperty_create(block, "xbus_strip_density", density)
print(f"pins: strip density limited to {density:.3f}, the bus taking {len(bus_in)} of {vertical} M3 and M5 tracks")
design.writeDb(os.environ["STAGE_OUTPUT"])
