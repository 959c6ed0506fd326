# Top floorplan check

import re
import sys

import odb

CHANNEL_LIMIT_UM = 10.0
TOP_SIGNAL_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")

db_path = sys.argv[1]
settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/top.mk"

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
results = []


def check(name, failures):
    """Record one check and print its outcome as it runs."""
    results.append(not failures)
    print(f"{'PASS' if not failures else 'FAIL'}  {name}")
    for failure in failures[:10]:
        print(f"      {failure}")
    if len(failures) > 10:
        print(f"      and {len(failures) - 10} more")


def um(value):
    return value / dbu


def layer_number(name):
    return tech.findLayer(name).getRoutingLevel()


print(f"check_top_floorplan: {db_path}")

# Tiles in two columns of four, index 0 at the south
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
expected = [f"u_tile_{side}{row}" for side in "we" for row in range(4)]
check("eight tiles u_tile_w0..w3 and u_tile_e0..e3",
      [f"missing {name}" for name in expected if name not in tiles]
      + [f"unexpected block {name}" for name in tiles if name not in expected])
if any(name not in tiles for name in expected):
    print(f"check_top_floorplan: {results.count(True)} passed, {results.count(False)} failed")
    sys.exit(1)

# Orientation of each column
failures = []
for row in range(4):
    for side, orient in (("w", "R0"), ("e", "MY")):
        inst = tiles[f"u_tile_{side}{row}"]
        if inst.getOrient() != orient:
            failures.append(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
check("west column R0, east column MY", failures)

# Columns aligned, rows in order, and the tiles fixed
failures = []
for side in "we":
    boxes = [tiles[f"u_tile_{side}{row}"].getBBox() for row in range(4)]
    if len({box.xMin() for box in boxes}) != 1:
        failures.append(f"column {side} is not aligned: x = {[um(box.xMin()) for box in boxes]}")
    for row in range(3):
        if boxes[row + 1].yMin() <= boxes[row].yMax():
            failures.append(f"u_tile_{side}{row + 1} is not north of u_tile_{side}{row}")
for name, inst in tiles.items():
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"):
        failures.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
for row in range(4):
    west = tiles[f"u_tile_w{row}"].getBBox()
    east = tiles[f"u_tile_e{row}"].getBBox()
    if west.yMin() != east.yMin():
        failures.append(f"row {row}: the two tiles are not level")
check("two columns of four, index 0 at the south, tiles fixed", failures)

# Spine between the columns
spine_west = max(tiles[f"u_tile_w{row}"].getBBox().xMax() for row in range(4))
spine_east = min(tiles[f"u_tile_e{row}"].getBBox().xMin() for row in range(4))
failures = []
if spine_east <= spine_west:
    failures.append("the columns overlap")
print(f"      spine {um(spine_west):.3f} to {um(spine_east):.3f} um, {um(spine_east - spine_west):.3f} um wide")
check("spine between the columns", failures)

# Channels between tiles of a column
failures = []
for side in "we":
    for row in range(3):
        low = tiles[f"u_tile_{side}{row}"].getBBox().yMax()
        high = tiles[f"u_tile_{side}{row + 1}"].getBBox().yMin()
        if um(high - low) > CHANNEL_LIMIT_UM:
            failures.append(f"channel above u_tile_{side}{row} is {um(high - low):.3f} um")
check(f"channels between tiles at most {CHANNEL_LIMIT_UM:g} um", failures)


# Pins on their edges
def edge_of(bterm):
    box = bterm.getBBox()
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
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = [edge for edge, pattern in edges if re.match(pattern, name)]
    if not wanted:
        failures.append(f"{name} has no planned edge")
        continue
    if not bterm.getBPins():
        failures.append(f"{name} has no pin")
        continue
    if edge_of(bterm) != wanted[0]:
        failures.append(f"{name} is on the {edge_of(bterm)} edge, not the {wanted[0]}")
check("ports on their planned edges", failures)

# Bus pins in line with the tile pins
failures = []
for port, tile, tile_port in (("xbus_w_in", "u_tile_w0", "xbus_in"), ("xbus_e_in", "u_tile_e0", "xbus_in"),
                              ("xbus_w_out", "u_tile_w3", "xbus_out"), ("xbus_e_out", "u_tile_e3", "xbus_out")):
    for index in range(264):
        bterm = block.findBTerm(f"{port}[{index}]")
        iterm = tiles[tile].findITerm(f"{tile_port}[{index}]")
        if bterm is None or iterm is None:
            failures.append(f"{port}[{index}] or {tile}/{tile_port}[{index}] is missing")
            continue
        pin = bterm.getBBox()
        tile_pin = iterm.getBBox()
        if pin.xMin() + pin.xMax() != tile_pin.xMin() + tile_pin.xMax():
            failures.append(f"{port}[{index}] at x {um(pin.xMin() + pin.xMax()) / 2:.3f}, "
                            f"{tile}/{tile_port}[{index}] at {um(tile_pin.xMin() + tile_pin.xMax()) / 2:.3f} um")
check("bus pins in line with the tiles' own bus pins", failures)

# Fail stream and results around the spine
failures = []
spine_center = (spine_west + spine_east) / 2
for pattern, limit in ((r"^s_fail_", 40.0), (r"^m_result_", 40.0), (r"^(clk_core|rst_n)$", 2.0)):
    for bterm in block.getBTerms():
        if re.match(pattern, bterm.getName()) and bterm.getBPins():
            box = bterm.getBBox()
            distance = um(abs((box.xMin() + box.xMax()) / 2 - spine_center))
            if distance > limit:
                failures.append(f"{bterm.getName()} lies {distance:.1f} um from the spine center")
check("fail stream, results, clock and reset at the spine", failures)

# Signal layers: settings, pins and any routing
failures = []
with open(settings_path) as stream:
    settings = dict(re.findall(r"^(TOP_\w+_LAYERS)\s*:?=\s*(\S+)", stream.read(), re.M))
for key in ("TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS"):
    if key not in settings:
        failures.append(f"{settings_path} sets no {key}")
    elif layer_number(settings[key].split("-")[-1]) > layer_number(TOP_SIGNAL_LAYER):
        failures.append(f"{key} = {settings[key]} goes above {TOP_SIGNAL_LAYER}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > layer_number(TOP_SIGNAL_LAYER):
                failures.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > layer_number(TOP_SIGNAL_LAYER):
                failures.append(f"net {net.getName()} is routed on {layer.getName()}")
                break
        opcode = decoder.next()
check(f"signal pins, routing and settings at most {TOP_SIGNAL_LAYER}", failures)

# M8 and M9 for power only
failures = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer().getName() in POWER_ONLY_LAYERS:
                failures.append(f"special wire of {net.getName()} on {box.getTechLayer().getName()}")
power_layers = set()
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        failures.append(f"no {name} net")
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                power_layers.add(box.getTechLayer().getName())
for layer in POWER_ONLY_LAYERS:
    if layer not in power_layers:
        failures.append(f"no {layer} straps in the power grid")
check("M8 and M9 carry the power grid and nothing else", failures)

print(f"check_top_floorplan: {results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
