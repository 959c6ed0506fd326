"""Top floorplan and scan check"""
import os
import re
import sys

from check_common import (Report, check_chains, check_slvt, clock_source, inside, is_flop, note_routing,
                          pins_above, read_database, read_settings, source_of)

# Limits of the specification
CHANNEL_LIMIT_UM = 10.0
TOP_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")
TOP_CHAINS = range(64, 70)

# Allowances of the floorplan
# A tap's four cells sit side by side from the point that the floorplan
# gives it, so their center lies within a few sites of that point.
TAP_DISTANCE_UM = 2.0
# The spine regions guide global placement only and are dropped before
# legalization, which can move a register a few rows out of its region.
REGION_ALLOWANCE_UM = 1.0

if not 2 <= len(sys.argv) <= 5:
    sys.exit("usage: openroad -python -exit scripts/check_top_floorplan.py TOP.odb [SETTINGS.mk] [FLOORPLAN.odb] "
             "[ECO.toml]")
database_path = sys.argv[1]
settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/top.mk"
floorplan_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.path.dirname(database_path), "2_floorplan.odb")
# An ECO's sign-off configuration lists under [frozen] except the released cells that it removes
removed_on_purpose = set()
if len(sys.argv) > 4:
    import tomllib
    with open(sys.argv[4], "rb") as handle:
        removed_on_purpose = set(tomllib.load(handle)["frozen"]["except"])
    if not removed_on_purpose:
        sys.exit(f"check_top_floorplan: {sys.argv[4]} lists no removed cell under [frozen] except")
settings = read_settings(settings_path, ("TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS"))
database = read_database(database_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
report = Report("check_top_floorplan")
print(f"check_top_floorplan: {database_path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")


def um(value):
    return value / dbu


# Tiles in two columns of four, index 0 at the south
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
expected = [f"u_tile_{side}{row}" for side in "we" for row in range(4)]
failures = [f"missing {name}" for name in expected if name not in tiles]
failures += [f"unexpected block {name}" for name in tiles if name not in expected]
report.check("tiles", failures, "u_tile_w0 to w3 and u_tile_e0 to e3")
if failures:
    report.finish()

# Orientation of each column
failures = []
for row in range(4):
    for side, orient in (("w", "R0"), ("e", "MY")):
        inst = tiles[f"u_tile_{side}{row}"]
        if inst.getOrient() != orient:
            failures.append(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
report.check("orientation", failures, "west column R0, east column MY")

# Columns aligned, rows in order and level, tiles fixed
failures = []
for side in "we":
    boxes = [tiles[f"u_tile_{side}{row}"].getBBox() for row in range(4)]
    if len({box.xMin() for box in boxes}) != 1:
        failures.append(f"column {side} is not aligned: x = {[um(box.xMin()) for box in boxes]}")
    for row in range(3):
        if boxes[row + 1].yMin() <= boxes[row].yMax():
            failures.append(f"u_tile_{side}{row + 1} is not north of u_tile_{side}{row}")
for row in range(4):
    if tiles[f"u_tile_w{row}"].getBBox().yMin() != tiles[f"u_tile_e{row}"].getBBox().yMin():
        failures.append(f"row {row}: u_tile_w{row} and u_tile_e{row} are not level")
for name, inst in sorted(tiles.items()):
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
report.check("arrangement", failures, "two aligned columns of four fixed tiles, rows level, index 0 at the south")

# Spine between the columns
spine_west = max(tiles[f"u_tile_w{row}"].getBBox().xMax() for row in range(4))
spine_east = min(tiles[f"u_tile_e{row}"].getBBox().xMin() for row in range(4))
spine_center = (spine_west + spine_east) // 2
failures = [] if spine_east > spine_west else [f"the columns overlap by {um(spine_west - spine_east):.3f} um"]
report.check("spine", failures, f"{um(spine_west):.3f} to {um(spine_east):.3f} um, {um(spine_east - spine_west):.3f} um wide")

# Channels between the tiles of a column
failures = []
widest = 0
for side in "we":
    for row in range(3):
        channel = um(tiles[f"u_tile_{side}{row + 1}"].getBBox().yMin() - tiles[f"u_tile_{side}{row}"].getBBox().yMax())
        widest = max(widest, channel)
        if channel > CHANNEL_LIMIT_UM:
            failures.append(f"channel above u_tile_{side}{row} is {channel:.3f} um, above {CHANNEL_LIMIT_UM:g} um")
report.check("channels", failures, f"widest {widest:.3f} um, limit {CHANNEL_LIMIT_UM:g} um")


# Ports on their planned edges
def edge_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


edges = [
    ("south", r"^(s_fail_\w+|clk_core|rst_n|xbus_[we]_in)(\[\d+\])?$"),
    ("north", r"^(m_result_\w+|xbus_[we]_out)(\[\d+\])?$"),
    ("west", r"^(scan_clk|test_mode|scan_en|scan_slot|scan_in|scan_out)(\[\d+\])?$"),
]
failures = []
count = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [edge for edge, pattern in edges if re.match(pattern, name)]
    if not wanted:
        failures.append(f"{name} has no planned edge")
    elif not bterm.getBPins():
        failures.append(f"{name} has no pin")
    elif edge_of(bterm.getBBox()) != wanted[0]:
        failures.append(f"{name} is on the {edge_of(bterm.getBBox())} edge, not the {wanted[0]}")
    count += 1
report.check("pin sides", failures, f"{count} ports on their planned edges")

# Bus pins in line with the tiles' own bus pins
failures = []
for port, tile, tile_port in (("xbus_w_in", "u_tile_w0", "xbus_in"), ("xbus_e_in", "u_tile_e0", "xbus_in"),
                              ("xbus_w_out", "u_tile_w3", "xbus_out"), ("xbus_e_out", "u_tile_e3", "xbus_out")):
    for index in range(264):
        bterm = block.findBTerm(f"{port}[{index}]")
        iterm = tiles[tile].findITerm(f"{tile_port}[{index}]")
        if bterm is None or iterm is None or not bterm.getBPins():
            failures.append(f"{port}[{index}] or {tile}/{tile_port}[{index}] is missing")
            continue
        pin = bterm.getBBox()
        tile_pin = iterm.getBBox()
        if pin.xMin() + pin.xMax() != tile_pin.xMin() + tile_pin.xMax():
            failures.append(f"{port}[{index}] at x = {um(pin.xMin() + pin.xMax()) / 2:.3f} um, "
                            f"{tile}/{tile_port}[{index}] at {um(tile_pin.xMin() + tile_pin.xMax()) / 2:.3f} um")
report.check("bus pins", failures, "4 x 264 bus pins in line with the tiles' own bus pins")

# Fail stream and results around the spine
failures = []
for pattern, limit in ((r"^s_fail_", 40.0), (r"^m_result_", 40.0), (r"^(clk_core|rst_n)$", 2.0)):
    for bterm in block.getBTerms():
        if re.match(pattern, bterm.getName()) and bterm.getBPins():
            box = bterm.getBBox()
            distance = um(abs((box.xMin() + box.xMax()) // 2 - spine_center))
            if distance > limit:
                failures.append(f"{bterm.getName()} lies {distance:.1f} um from the spine center, limit {limit:g} um")
report.check("stream pins", failures, "fail stream and results within 40 um of the spine center, clock and reset within 2 um")

# Layers: settings and signal pins up to M7, M8 and M9 for the power grid only
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
failures = []
for key in ("TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS"):
    highest = tech.findLayer(settings[key].split("-")[-1])
    if highest is None or highest.getRoutingLevel() > top_level:
        failures.append(f"{key} = {settings[key]} goes above {TOP_LAYER}")
failures += pins_above(block, top_level)
power_layers = set()
for net in block.getNets():
    layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires() if not box.isVia()}
    if net.getSigType() in ("POWER", "GROUND"):
        power_layers |= layers
    else:
        failures += [f"special wire of {net.getName()} on {layer}" for layer in sorted(layers) if layer in POWER_ONLY_LAYERS]
failures += [f"no {layer} straps in the power grid" for layer in POWER_ONLY_LAYERS if layer not in power_layers]
report.check("layers", failures, f"routing settings and signal pins at most {TOP_LAYER}, "
                                 f"{' and '.join(POWER_ONLY_LAYERS)} carrying the power grid and nothing else")
note_routing(report, block, TOP_LAYER)

check_slvt(report, block)

# Clock taps: one at the center of each row, one for the top's own registers
row_center = [(tiles[f"u_tile_w{row}"].getBBox().yMin() + tiles[f"u_tile_w{row}"].getBBox().yMax()) // 2
              for row in range(4)]
die_center = (core.yMin() + core.yMax()) // 2
taps = [(f"u_tap_row{row}", row_center[row]) for row in range(4)] + [("u_tap_top", die_center)]
failures = []
farthest = 0
for tap, height in taps:
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(tap + ".")]
    if not cells:
        failures.append(f"no cell of {tap}")
        continue
    x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in cells) // len(cells)
    y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in cells) // len(cells)
    distance = um(max(abs(x - spine_center), abs(y - height)))
    farthest = max(farthest, distance)
    if distance > TAP_DISTANCE_UM:
        failures.append(f"{tap} at ({um(x):.3f}, {um(y):.3f}) um is {distance:.3f} um from "
                        f"({um(spine_center):.3f}, {um(height):.3f}) um")
    outside = [inst.getName() for inst in cells
               if inst.getBBox().xMin() < spine_west or inst.getBBox().xMax() > spine_east]
    if outside:
        failures.append(f"{len(outside)} cells of {tap} lie outside the spine, first {outside[0]}")
for row in range(4):
    for side in "we":
        root = source_of(tiles[f"u_tile_{side}{row}"].findITerm("clk").getNet(), through_gates=True)
        if not str(root).startswith(f"u_tap_row{row}."):
            failures.append(f"u_tile_{side}{row}/clk is driven from {root}, not u_tap_row{row}")
own = [inst for inst in block.getInsts() if is_flop(inst) and not inst.getName().startswith("u_test_clock_ctrl.")]
astray = [inst.getName() for inst in own if not str(clock_source(inst)).startswith("u_tap_top.")]
if astray:
    failures.append(f"{len(astray)} of the top's {len(own)} registers are not clocked from u_tap_top, first {astray[0]}")
report.check("taps", failures, f"five taps on the spine at most {farthest:.3f} um from their row centers and the die "
                               f"center (limit {TAP_DISTANCE_UM:g} um), each row's tiles and the top's {len(own)} "
                               f"registers on their own tap")

# Spine regions, as the floorplan made them, and their members now
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


regions = read_database(floorplan_path).getChip().getBlock()
print(f"      spine regions from {floorplan_path}")
failures = []
places = {name: list(inst.getLocation()) for name, inst in tiles.items()}
planned = {name: list(regions.findInst(name).getLocation()) if regions.findInst(name) else None for name in tiles}
if corners(regions.getDieArea()) != corners(die) or places != planned:
    failures.append(f"{floorplan_path} has another die or other tile places, so it is not this database's floorplan")
members = 0
strays = 0
worst = 0
removed = 0
for group in regions.getGroups():
    region = group.getRegion()
    boxes = list(region.getBoundaries()) if region is not None else []
    if len(boxes) != 1:
        failures.append(f"group {group.getName()} has no region of one box")
        continue
    for member in group.getInsts():
        inst = block.findInst(member.getName())
        if member.getName() in removed_on_purpose:
            if inst is not None:
                failures.append(f"{member.getName()} of region {region.getName()} is listed as removed but is there")
            removed += 1
            continue
        if inst is None:
            failures.append(f"{member.getName()} of region {region.getName()} is missing")
            continue
        members += 1
        if not inside(inst.getBBox(), boxes[0]):
            strays += 1
            box = inst.getBBox()
            distance = um(max(boxes[0].xMin() - box.xMin(), box.xMax() - boxes[0].xMax(),
                              boxes[0].yMin() - box.yMin(), box.yMax() - boxes[0].yMax()))
            worst = max(worst, distance)
            if distance > REGION_ALLOWANCE_UM:
                failures.append(f"{inst.getName()} lies {distance:.3f} um outside region {region.getName()}")
if not members:
    failures.append(f"no region member in {floorplan_path}")
report.check("regions", failures, f"{members} members of {len(list(regions.getGroups()))} spine regions within "
                                  f"{REGION_ALLOWANCE_UM:g} um of them, {strays} partly outside by up to {worst:.3f} um"
                                  + (f", {removed} removed by the ECO" if removed_on_purpose else ""))

# The top's own scan chains, which leave out the reset synchronizer's stages
chains = {index: (block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")) for index in TOP_CHAINS}
synchronizer = [inst for inst in own if inst.getName().startswith("u_reset_ctrl.u_sync.")]
flops = {inst.getName() for inst in own if inst not in synchronizer}
check_chains(report, chains, flops, "u_test_clock_ctrl.")
scanned = [inst.getName() for inst in synchronizer if inst.findITerm("SI") is not None]
failures = [f"{len(scanned)} reset synchronizer stages are scan flops, first {scanned[0]}"] if scanned else []
if not synchronizer:
    failures.append("no reset synchronizer stage found")
report.check("synchronizer", failures, f"{len(synchronizer)} reset synchronizer stages, none of them a scan flop")

report.finish()
