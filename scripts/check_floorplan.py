"""Tile floorplan and scan check"""
import re
import sys

import odb
from openroad import Design, Tech

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py TILE.odb SETTINGS.mk")
database, settings_file = sys.argv[1:]

# Read the flow settings, refusing any line that is not a plain assignment
settings = {}
with open(settings_file) as stream:
    for number, line in enumerate(stream, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*=\s*(\S.*)$", text)
        if not match:
            sys.exit(f"FAIL {settings_file}:{number}: unparsed line: {text}")
        settings[match.group(1)] = match.group(2).strip()
needed = ("TILE_UTILIZATION", "TILE_GROWTH", "TILE_XBUS_WINDOW",
          "TILE_MAX_LAYER", "TILE_SIGNAL_LAYERS", "TILE_CHAINS", "TILE_CHAIN_SPREAD")
missing = [name for name in needed if name not in settings]
if missing:
    sys.exit(f"FAIL {settings_file}: no setting {', '.join(missing)}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
layers = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) // 2
print(f"check_floorplan: {database}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

# Utilization between the scan netlist's share of the core and the routed target
utilization = float(settings["TILE_UTILIZATION"])
growth = float(settings["TILE_GROWTH"])
cell_area = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE", "CORE_WELLTAP"):
        cell_area += master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced += 1
placed = cell_area / (core.dx() * core.dy())
low = utilization / growth - 0.005
if unplaced:
    fail(f"placement: {unplaced} cells are not placed")
if low <= placed <= utilization:
    passed(f"utilization {100 * placed:.1f}% within {100 * low:.1f}% to {100 * utilization:.1f}%")
else:
    fail(f"utilization {100 * placed:.1f}% outside {100 * low:.1f}% to {100 * utilization:.1f}%")

# Index the ports
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    ports.setdefault(match.group(1), {})[int(match.group(2) or 0)] = bterm


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"pins: {bterm.getName()} has {len(boxes)} pin shapes")
        return None
    return boxes[0]


def side(box):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


# Spine-side pins: records low, results high, clock at mid-height, test pins anywhere on the side
window = die.xMin() + round(float(settings["TILE_XBUS_WINDOW"]) * die.dx())
rules = {
    "rec_valid": "low", "rec_cfg": "low", "rec_data": "low", "rec_hold": "low", "rst_n": "low",
    "res_valid": "high", "res_data": "high", "res_credit": "high",
    "clk": "middle", "scan_en": "spine", "scan_in": "spine", "scan_out": "spine",
    "xbus_in": "south", "xbus_out": "north",
}
pin_failures = len(failures)
for name, bits in ports.items():
    if name not in rules:
        fail(f"pins: no rule for port {name}")
        continue
    rule = rules[name]
    for index, bterm in bits.items():
        box = pin_box(bterm)
        if box is None:
            continue
        y = (box.yMin() + box.yMax()) // 2
        x = (box.xMin() + box.xMax()) // 2
        where = side(box)
        if rule in ("low", "high", "middle", "spine") and where != "east":
            fail(f"pins: {bterm.getName()} is on the {where} side, not the spine side")
        elif rule == "low" and not core.yMin() <= y < middle:
            fail(f"pins: {bterm.getName()} at y = {y / dbu:.3f} um is not in the lower half")
        elif rule == "high" and not middle < y <= core.yMax():
            fail(f"pins: {bterm.getName()} at y = {y / dbu:.3f} um is not in the upper half")
        elif rule == "middle" and abs(y - middle) > dbu:
            fail(f"pins: {bterm.getName()} at y = {y / dbu:.3f} um is not at mid-height")
        elif rule in ("south", "north") and (where != rule or x > window):
            fail(f"pins: {bterm.getName()} at x = {x / dbu:.3f} um is not on the outer part of the {rule} edge")
for index, source in ports.get("xbus_in", {}).items():
    sink = ports.get("xbus_out", {}).get(index)
    if sink is None:
        fail(f"pins: xbus_in[{index}] has no xbus_out bit")
        continue
    source_box, sink_box = pin_box(source), pin_box(sink)
    if source_box and sink_box and source_box.xMin() + source_box.xMax() != sink_box.xMin() + sink_box.xMax():
        fail(f"pins: xbus_out[{index}] is not directly above xbus_in[{index}]")
if len(failures) == pin_failures:
    passed(f"pins of {sum(len(bits) for bits in ports.values())} port bits on their sides")

# Layers: no signal pin or wire above the top layer
top_layer = layers.findLayer(settings["TILE_MAX_LAYER"])
if top_layer is None:
    sys.exit(f"FAIL no layer {settings['TILE_MAX_LAYER']}")
top_level = top_layer.getRoutingLevel()
layer_failures = len(failures)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                fail(f"layers: pin {bterm.getName()} on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top_level:
                    fail(f"layers: supply {net.getName()} on {layer.getName()}")
                    break
        continue
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if shape.getTechLayer().getRoutingLevel() > top_level:
                fail(f"layers: net {net.getName()} on {shape.getTechLayer().getName()}")
                break
signal_top = settings["TILE_SIGNAL_LAYERS"].split("-")[-1]
if layers.findLayer(signal_top) is None or layers.findLayer(signal_top).getRoutingLevel() > top_level:
    fail(f"layers: flow routes signals up to {signal_top}, above {settings['TILE_MAX_LAYER']}")
if len(failures) == layer_failures:
    passed(f"no signal above {settings['TILE_MAX_LAYER']}")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


# Find the bus registers from the bus inputs, through at most one repeater
def register_of(net, depth=2):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst) and iterm.getMTerm().getName() == "D":
            found.append(inst)
        elif depth > 1 and is_repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += register_of(out.getNet(), depth - 1)
    return found


# Region: the bus register bank at mid-height of the strip, fixed, and nothing else kept out
region = block.findRegion("xbus_region")
region_failures = len(failures)
registers = set()
if region is None:
    fail("region: no xbus_region")
else:
    boxes = list(region.getBoundaries())
    box = boxes[0]
    if len(boxes) != 1 or box.xMin() < core.xMin() or box.xMax() > window:
        fail("region: xbus_region is not one box inside the bus strip")
    if abs((box.yMin() + box.yMax()) // 2 - middle) > 2 * block.getRows()[0].getSite().getHeight():
        fail(f"region: xbus_region is centred at y = {(box.yMin() + box.yMax()) / 2 / dbu:.3f} um, not mid-height")
    for bterm in ports.get("xbus_in", {}).values():
        found = register_of(bterm.getNet())
        if len(found) != 1:
            fail(f"region: {bterm.getName()} reaches {len(found)} registers")
            continue
        inst = found[0]
        registers.add(inst.getName())
        x, y = inst.getLocation()
        if not (box.xMin() <= x and x + inst.getMaster().getWidth() <= box.xMax()
                and box.yMin() <= y and y + inst.getMaster().getHeight() <= box.yMax()):
            fail(f"region: bus register {inst.getName()} lies outside xbus_region")
        elif inst.getPlacementStatus() != "FIRM":
            fail(f"region: bus register {inst.getName()} is not fixed")
    if len(failures) == region_failures:
        passed(f"{len(registers)} bus registers fixed in xbus_region")
for blockage in block.getBlockages():
    fail(f"keep-outs: unplanned blockage at {blockage.getBBox().xMin() / dbu:.3f} um")

# Strip density: lowered against the rest of the tile by the planned share
strip_area = 0
rest_area = 0
for inst in block.getInsts():
    if inst.getMaster().getType() != "CORE" or inst.getName() in registers:
        continue
    box = inst.getBBox()
    inside_region = region is not None and boxes[0].yMin() <= box.yMin() < boxes[0].yMax()
    if inside_region:
        continue
    if (box.xMin() + box.xMax()) // 2 < window:
        strip_area += box.getDX() * box.getDY()
    else:
        rest_area += box.getDX() * box.getDY()
region_height = boxes[0].getDY() if region is not None else 0
strip_density = strip_area / ((window - core.xMin()) * (core.dy() - region_height))
rest_density = rest_area / ((core.xMax() - window) * (core.dy() - region_height))
planned = odb.dbDoubleProperty.find(block, "xbus_strip_density")
if planned is None:
    sys.exit("FAIL keep-outs: the database has no planned strip density")
limit = planned.getValue() + 0.05
if strip_density <= limit * rest_density:
    passed(f"strip density {strip_density:.3f} against {rest_density:.3f} elsewhere")
else:
    fail(f"keep-outs: strip density {strip_density:.3f} above {limit:.2f} of {rest_density:.3f} elsewhere")


# Trace each clock pin back to its port through repeaters and clock gates
def clock_root(iterm):
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return f"{bterm.getName()}{' inverted' if inverted else ''}"
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            inverted ^= inst.getMaster().getName().startswith("INV")
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return f"{inst.getName()}/{driver.getMTerm().getName()}"
    return None


# Trace the enable back to its port through repeaters
def enable_root(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None or not is_repeater(driver.getInst()):
            return None
        net = next(term for term in driver.getInst().getITerms() if term.isInputSignal()).getNet()
    return None


# Follow a net through repeaters to the scan inputs and ports that it reaches
def scan_loads(net):
    loads = []
    ends = set()
    pending = [net]
    for _ in range(256):
        if not pending:
            break
        current = pending.pop()
        ends.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_flop(inst) and term.getMTerm().getName() == "SI":
                loads.append(term)
            elif is_repeater(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return loads, ends


# Scan chains: count, balance, clock groups and enables
chains = int(settings["TILE_CHAINS"])
flops = {inst.getName() for inst in block.getInsts() if is_flop(inst)}
seen = set()
lengths = []
chain_failures = len(failures)
for chain in range(chains):
    source = ports.get("scan_in", {}).get(chain)
    sink = ports.get("scan_out", {}).get(chain)
    if source is None or sink is None:
        fail(f"scan: no ports for chain {chain}")
        continue
    net = source.getNet()
    length = 0
    groups = set()
    while True:
        loads, ends = scan_loads(net)
        if not loads and sink.getName() in ends:
            break
        if len(loads) != 1:
            fail(f"scan: chain {chain} stops after {length} flops at net {net.getName()}")
            break
        inst = loads[0].getInst()
        if inst.getName() in seen:
            fail(f"scan: chain {chain} meets {inst.getName()} a second time")
            break
        seen.add(inst.getName())
        length += 1
        groups.add(clock_root(inst.findITerm("CLK")))
        if enable_root(inst.findITerm("SE").getNet()) != "scan_en":
            fail(f"scan: {inst.getName()} has SE off scan_en")
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"scan: chain {chain} ends at {inst.getName()} with no output net")
            break
    if len(groups) != 1 or None in groups:
        fail(f"scan: chain {chain} spans clock groups {sorted(str(group) for group in groups)}")
    lengths.append(length)
if flops - seen:
    fail(f"scan: {len(flops - seen)} flops on no chain, for example {sorted(flops - seen)[0]}")
if len(lengths) == chains and lengths and min(lengths) > 0:
    mean = sum(lengths) / len(lengths)
    spread = float(settings["TILE_CHAIN_SPREAD"])
    for chain, length in enumerate(lengths):
        if abs(length - mean) > spread * mean:
            fail(f"scan: chain {chain} has {length} flops, more than {100 * spread:.0f}% from the mean {mean:.1f}")
if len(failures) == chain_failures:
    passed(f"{chains} chains of {min(lengths)} to {max(lengths)} flops, each in one clock group")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: all checks passed")
