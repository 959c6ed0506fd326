# Top pin placement

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return int(round(value * dbu))


def track_grid(layer):
    grid = block.findTrackGrid(tech.findLayer(layer))
    if layer in ("M3", "M5", "M7"):
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    return origin, step


def bus(name):
    """Return the terminals of a port, lowest bit first."""
    terms = []
    for bterm in block.getBTerms():
        base = bterm.getName().split("[")[0]
        if base == name:
            index = int(bterm.getName().split("[")[1][:-1]) if "[" in bterm.getName() else 0
            terms.append((index, bterm))
    if not terms:
        raise SystemExit(f"pins: no port {name}")
    return [bterm for _, bterm in sorted(terms, key=lambda item: item[0])]


placed = set()


def put_pin(bterm, layer, x, y, edge):
    """Draw one pin on the die edge with its center at x (south, north) or y (west)."""
    tech_layer = tech.findLayer(layer)
    half = tech_layer.getWidth() // 2
    depth = um(0.192)
    if edge == "south":
        box = (x - half, die.yMin(), x + half, die.yMin() + depth)
    elif edge == "north":
        box = (x - half, die.yMax() - depth, x + half, die.yMax())
    else:
        box = (die.xMin(), y - half, die.xMin() + depth, y + half)
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, tech_layer, *box)
    bpin.setPlacementStatus("FIRM")
    placed.add(bterm.getName())


def spread(terms, layer, center, edge, anchor=None, tracks_apart=2):
    """Spread terminals along an edge on every few tracks, with the anchor pin at the center."""
    origin, step = track_grid(layer)
    pitch = step * tracks_apart
    if anchor is None:
        anchor = (len(terms) - 1) / 2
    first = int(center - anchor * pitch)
    first = origin + round((first - origin) / step) * step
    for index, bterm in enumerate(terms):
        position = first + index * pitch
        if edge == "west":
            put_pin(bterm, layer, None, position, edge)
        else:
            put_pin(bterm, layer, position, None, edge)


# Find the tiles and the spine
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
for row in range(4):
    for side in "we":
        if f"u_tile_{side}{row}" not in tiles:
            raise SystemExit(f"pins: tile u_tile_{side}{row} is missing")
spine_west = max(tiles[f"u_tile_w{row}"].getBBox().xMax() for row in range(4))
spine_east = min(tiles[f"u_tile_e{row}"].getBBox().xMin() for row in range(4))
spine_center = (spine_west + spine_east) // 2
channels = []
for row in range(3):
    low = tiles[f"u_tile_w{row}"].getBBox().yMax()
    high = tiles[f"u_tile_w{row + 1}"].getBBox().yMin()
    channels.append((low + high) // 2)
print(f"pins: spine {spine_west / dbu:.3f} to {spine_east / dbu:.3f} um")

# Fail stream on the south edge around the spine
# Lanes 0 to 3 feed the west column and sit west of the clock pins.
print("pins: fail stream, clock and reset on the south edge")
west_group = bus("s_fail_tdata")[:256] + bus("s_fail_tuser")[:4] + bus("s_fail_tvalid")
east_group = bus("s_fail_tready") + bus("s_fail_tuser")[4:] + bus("s_fail_tdata")[256:]
center_group = bus("clk_core") + bus("rst_n")
south = west_group + center_group + east_group
spread(south, "M5", spine_center, "south", anchor=len(west_group))

# Results on the north edge around the spine
print("pins: results on the north edge")
north = bus("m_result_tdata") + bus("m_result_tvalid") + bus("m_result_tready")
spread(north, "M5", spine_center, "north")


# Buses in line with the tile pins
def line_up(port, tile, tile_port, edge):
    inst = tiles[tile]
    for index, bterm in enumerate(bus(port)):
        iterm = inst.findITerm(f"{tile_port}[{index}]")
        if iterm is None:
            raise SystemExit(f"pins: {tile} has no pin {tile_port}[{index}]")
        mpin = iterm.getMTerm().getMPins()[0]
        layer = mpin.getGeometry()[0].getTechLayer().getName()
        box = iterm.getBBox()
        put_pin(bterm, layer, (box.xMin() + box.xMax()) // 2, None, edge)


print("pins: buses under and over the tile columns")
line_up("xbus_w_in", "u_tile_w0", "xbus_in", "south")
line_up("xbus_e_in", "u_tile_e0", "xbus_in", "south")
line_up("xbus_w_out", "u_tile_w3", "xbus_out", "north")
line_up("xbus_e_out", "u_tile_e3", "xbus_out", "north")

# Test pins on the west edge, in the channels and the margins above and below the columns
# Each tile chain's ports enter through the channel or margin nearest the tile pin that
# they reach, so that no chain net runs more than half a tile along the spine. The test
# clock controller's pins and the top's own chains use the middle channel beside the
# root clock.
print("pins: test pins on the west edge")
scan_in = bus("scan_in")
scan_out = bus("scan_out")
columns = [tiles[f"u_tile_w{row}"] for row in range(4)]
gaps = [(die.yMin() + columns[0].getBBox().yMin()) // 2] + channels + \
    [(columns[3].getBBox().yMax() + die.yMax()) // 2]
gap_terms = [[] for _ in gaps]
for tile in range(8):
    side, row = ("w", tile) if tile < 4 else ("e", tile - 4)
    inst = tiles[f"u_tile_{side}{row}"]
    middle = (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2
    for port, tile_port in ((scan_in, "scan_in"), (scan_out, "scan_out")):
        for index in range(8):
            iterm = inst.findITerm(f"{tile_port}[{index}]")
            if iterm is None:
                raise SystemExit(f"pins: u_tile_{side}{row} has no pin {tile_port}[{index}]")
            box = iterm.getBBox()
            gap = row if (box.yMin() + box.yMax()) // 2 < middle else row + 1
            gap_terms[gap].append(((box.yMin() + box.yMax()) // 2, port[8 * tile + index]))
control = bus("scan_clk") + bus("test_mode") + bus("scan_en") + bus("scan_slot")
for gap, terms in enumerate(gap_terms):
    ordered = [bterm for _, bterm in sorted(terms, key=lambda item: (item[0], item[1].getName()))]
    if gap == 2:
        ordered = ordered[:len(ordered) // 2] + control + scan_in[64:] + scan_out[64:] + ordered[len(ordered) // 2:]
    spread(ordered, "M4", gaps[gap], "west")
    print(f"pins: {len(ordered)} test pins at {gaps[gap] / dbu:.3f} um")

# Check that every port has a pin
missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
if missing:
    raise SystemExit(f"pins: {len(missing)} ports without a pin, first {missing[:5]}")
print(f"pins: {len(placed)} pins placed")
odb.write_db(db, os.environ["STAGE_OUTPUT"])
