"""Tile floorplan and scan check"""
import re
import sys

import odb

from check_common import (Report, check_chains, check_slvt, inside, is_flop, is_repeater, note_routing,
                          pins_above, read_database, read_settings, stop)

# Limits of the specification
UTILIZATION = 0.57
ROUTED_FLOOR = 0.56
TOP_LAYER = "M6"
BUS_WINDOW = 0.40
CHAINS = 8

routed = "--routed" in sys.argv[1:]
arguments = [argument for argument in sys.argv[1:] if argument != "--routed"]
if len(arguments) != 2:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py TILE.odb SETTINGS.mk [--routed]")
database_path, settings_path = arguments
settings = read_settings(settings_path, ("TILE_SIGNAL_LAYERS", "TILE_CLOCK_LAYERS", "TILE_CHAINS", "TILE_GROWTH"))
database = read_database(database_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) // 2
report = Report("check_floorplan")
print(f"check_floorplan: {database_path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")

# Utilization: cells and taps over the core, no fill or decap
# Placed, the floor is the scan netlist's share before the growth that the outline
# allows for repair, clock tree and taps. Routed, the tile must sit within a point of the limit,
# so an outline left too large fails too.
cell_area = 0
tap_area = 0
unplaced = 0
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if not kind.startswith("CORE") or kind == "CORE_SPACER":
        continue
    area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
    if kind == "CORE_WELLTAP":
        tap_area += area
    else:
        cell_area += area
    if not inst.isPlaced():
        unplaced += 1
core_area = core.dx() * core.dy()
utilization = (cell_area + tap_area) / core_area
floor = ROUTED_FLOOR if routed else UTILIZATION / float(settings["TILE_GROWTH"]) - 0.005
failures = []
if unplaced:
    failures.append(f"{unplaced} cells are not placed")
if not floor <= utilization <= UTILIZATION:
    failures.append(f"{100 * utilization:.1f}% of the core is outside {100 * floor:.1f}% to {100 * UTILIZATION:.0f}%")
report.check("utilization", failures,
             f"{100 * utilization:.1f}% of the core ({100 * cell_area / core_area:.1f}% cells, "
             f"{100 * tap_area / core_area:.1f}% taps), within {100 * floor:.1f}% to {100 * UTILIZATION:.0f}%")

# Index the ports
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    ports.setdefault(match.group(1), {})[int(match.group(2) or 0)] = bterm


def edge_of(box):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Pin sides and windows, the spine side being the east edge of the abstract
rules = {
    "rec_valid": ("east", "lower"), "rec_cfg": ("east", "lower"), "rec_data": ("east", "lower"),
    "rst_n": ("east", "lower"), "rec_hold": ("east", "lower"),
    "res_valid": ("east", "upper"), "res_data": ("east", "upper"), "res_credit": ("east", "upper"),
    "clk": ("east", "middle"), "scan_en": ("east", "middle"),
    "scan_in": ("east", "chain band"), "scan_out": ("east", "chain band"),
    "xbus_in": ("south", "outer"), "xbus_out": ("north", "outer"),
}
window = die.xMin() + round(BUS_WINDOW * die.dx())
side_failures = []
boxes = {}
for name, bits in ports.items():
    if name not in rules:
        side_failures.append(f"no rule for port {name}")
    for bterm in bits.values():
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(shapes) != 1:
            side_failures.append(f"{bterm.getName()} has {len(shapes)} pin shapes")
        else:
            boxes[bterm.getName()] = shapes[0]

failures = []
for name, bits in ports.items():
    side, rule = rules.get(name, (None, None))
    for bterm in bits.values():
        box = boxes.get(bterm.getName())
        if rule is None or box is None:
            continue
        x, y = center(box)
        if edge_of(box) != side:
            side_failures.append(f"{bterm.getName()} is on the {edge_of(box)} side, not the "
                                 f"{'spine' if side == 'east' else side} side")
        elif rule == "outer" and x > window:
            failures.append(f"{bterm.getName()} at x = {x / dbu:.3f} um is not on the outer {100 * BUS_WINDOW:.0f}% "
                            f"of the {side} edge")
        elif rule == "lower" and not core.yMin() <= y < middle:
            failures.append(f"{bterm.getName()} at y = {y / dbu:.3f} um is not in the lower half")
        elif rule == "upper" and not middle <= y <= core.yMax():
            failures.append(f"{bterm.getName()} at y = {y / dbu:.3f} um is not in the upper half")
        elif rule == "middle" and abs(y - middle) > dbu:
            failures.append(f"{bterm.getName()} at y = {y / dbu:.3f} um is more than 1 um from mid-height")
        elif rule == "chain band":
            chain = int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))
            band = core.dy() / int(settings["TILE_CHAINS"])
            low = core.yMin() + chain * band
            if not low <= y <= low + band:
                failures.append(f"{bterm.getName()} at y = {y / dbu:.3f} um is outside the band of chain {chain}, "
                                f"{low / dbu:.3f} to {(low + band) / dbu:.3f} um")
report.check("pin sides", side_failures, f"{len(boxes)} port bits, records and results on the spine side, "
                                         f"bus inputs south and outputs north")

# Each bus output directly above its input
for index, source in ports.get("xbus_in", {}).items():
    sink = ports.get("xbus_out", {}).get(index)
    if sink is None:
        failures.append(f"xbus_in[{index}] has no xbus_out bit")
    elif source.getName() in boxes and sink.getName() in boxes:
        if center(boxes[source.getName()])[0] != center(boxes[sink.getName()])[0]:
            failures.append(f"xbus_out[{index}] is not directly above xbus_in[{index}]")
report.check("pin windows", failures, "every port bit in the window of its edge")

# Layers: settings, signal pins and supply straps up to M6
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
failures = []
for key in ("TILE_SIGNAL_LAYERS", "TILE_CLOCK_LAYERS"):
    highest = tech.findLayer(settings[key].split("-")[-1])
    if highest is None or highest.getRoutingLevel() > top_level:
        failures.append(f"{key} = {settings[key]} goes above {TOP_LAYER}")
failures += pins_above(block, top_level)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer().getRoutingLevel() > top_level}
    failures += [f"supply {net.getName()} on {layer}" for layer in sorted(layers)]
report.check("layers", failures, f"routing settings, signal pins and supply straps at most {TOP_LAYER}")
note_routing(report, block, TOP_LAYER)

check_slvt(report, block)


# Find the bus registers from the bus inputs, through repair and hold buffers
def register_of(net, depth=12):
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


# Region: the bus register bank at mid-height of the strip, fixed
region = block.findRegion("xbus_region")
registers = set()
failures = []
bank = None
if region is None or len(list(region.getBoundaries())) != 1:
    failures.append("no xbus_region of one box")
else:
    bank = list(region.getBoundaries())[0]
    if bank.xMin() < core.xMin() or bank.xMax() > window:
        failures.append("xbus_region is not inside the bus strip")
    row_height = block.getRows()[0].getSite().getHeight()
    if abs((bank.yMin() + bank.yMax()) // 2 - middle) > 2 * row_height:
        failures.append(f"xbus_region is centred at y = {(bank.yMin() + bank.yMax()) / 2 / dbu:.3f} um, not mid-height")
    for bterm in ports.get("xbus_in", {}).values():
        found = register_of(bterm.getNet())
        if len(found) != 1:
            failures.append(f"{bterm.getName()} reaches {len(found)} registers")
            continue
        inst = found[0]
        registers.add(inst.getName())
        if not inside(inst.getBBox(), bank):
            failures.append(f"bus register {inst.getName()} at ({inst.getLocation()[0] / dbu:.3f}, "
                            f"{inst.getLocation()[1] / dbu:.3f}) um lies outside xbus_region")
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"bus register {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
report.check("region", failures, f"{len(registers)} bus registers fixed inside xbus_region")

# Keep-outs: no blockage, and the strip lowered against the rest of the tile by the planned share
failures = [f"blockage at ({blockage.getBBox().xMin() / dbu:.3f}, {blockage.getBBox().yMin() / dbu:.3f}) um"
            for blockage in block.getBlockages()]
planned = odb.dbDoubleProperty.find(block, "xbus_strip_density")
summary = ""
if planned is None or bank is None:
    failures.append("no planned strip density or no bus region to measure the strip against")
else:
    strip_area = 0
    rest_area = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or inst.getName() in registers:
            continue
        box = inst.getBBox()
        if bank.yMin() <= box.yMin() < bank.yMax():
            continue
        if (box.xMin() + box.xMax()) // 2 < window:
            strip_area += box.getDX() * box.getDY()
        else:
            rest_area += box.getDX() * box.getDY()
    strip_density = strip_area / ((window - core.xMin()) * (core.dy() - bank.getDY()))
    rest_density = rest_area / ((core.xMax() - window) * (core.dy() - bank.getDY()))
    limit = planned.getValue() + 0.05
    if strip_density > limit * rest_density:
        failures.append(f"strip density {strip_density:.3f} is above {limit:.2f} of {rest_density:.3f} elsewhere")
    summary = f"no blockage, strip density {strip_density:.3f} against {rest_density:.3f} elsewhere (limit {limit:.2f} of it)"
report.check("keep-outs", failures, summary)

# Scan chains of the tile
if int(settings["TILE_CHAINS"]) != CHAINS:
    stop(f"{settings_path} sets TILE_CHAINS = {settings['TILE_CHAINS']}, the tile has {CHAINS} chains")
chains = {index: (ports.get("scan_in", {}).get(index), ports.get("scan_out", {}).get(index)) for index in range(CHAINS)}
flops = {inst.getName() for inst in block.getInsts() if is_flop(inst)}
check_chains(report, chains, flops, "scan_en")

report.finish()
