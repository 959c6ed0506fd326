# Spine placement

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return int(round(value * dbu))


# Find the spine and the row centers from the placed tiles
tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
spine_west = max(tiles[f"u_tile_w{row}"].getBBox().xMax() for row in range(4))
spine_east = min(tiles[f"u_tile_e{row}"].getBBox().xMin() for row in range(4))
spine_center = (spine_west + spine_east) // 2
row_south = [tiles[f"u_tile_w{row}"].getBBox().yMin() for row in range(4)]
row_north = [tiles[f"u_tile_w{row}"].getBBox().yMax() for row in range(4)]
row_center = [(low + high) // 2 for low, high in zip(row_south, row_north)]
die_center = (core.yMin() + core.yMax()) // 2
instances = list(block.getInsts())


def members_of(prefixes, excluded=()):
    members = [inst for inst in instances if inst.getName().startswith(tuple(prefixes))
               and not any(part in inst.getName().replace("\\", "") for part in excluded)]
    if not members:
        raise SystemExit(f"spine: no instance under {prefixes}")
    return members


# Occupied sites of each row, from the taps and end caps already placed
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
taken = {row.getName(): [] for row in rows}
for inst in instances:
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        for row in rows:
            if row.getBBox().yMin() == box.yMin():
                taken[row.getName()].append((box.xMin(), box.xMax()))


def place_cluster(members, x, y):
    """Place cells side by side on free sites from (x, y) eastward, row by row, and fix them."""
    spine_rows = [row for row in rows if row.getBBox().xMin() <= x < row.getBBox().xMax()]
    row_index = min(range(len(spine_rows)), key=lambda index: abs(spine_rows[index].getBBox().yMin() - y))
    for inst in sorted(members, key=lambda inst: inst.getName()):
        width = inst.getMaster().getWidth()
        while True:
            row = spine_rows[row_index]
            box = row.getBBox()
            site = row.getSite().getWidth()
            start = box.xMin() + (x - box.xMin()) // site * site
            spans = taken[row.getName()]
            while any(low < start + width and start < high for low, high in spans):
                start += site
            if start + width <= box.xMax():
                break
            row_index += 1
        inst.setOrient(row.getOrient())
        inst.setLocation(start, box.yMin())
        inst.setPlacementStatus("FIRM")
        spans.append((start, start + width))
    print(f"spine: fixed {len(members)} cells of {members[0].getName().split('.')[0]} "
          f"at ({x / dbu:.1f}, {y / dbu:.1f}) um")


# Fix the clock cells by query
# The root multiplexer and the top's own tap sit at the middle of the
# spine, and each row's tap at the row's center, so that the trunk to the
# five taps is balanced and each tap is equally far from its two tiles.
place_cluster(members_of(["u_clk_mux."]), spine_center - um(2), die_center)
place_cluster(members_of(["u_tap_top."]), spine_center - um(2), die_center - um(1))
for row in range(4):
    place_cluster(members_of([f"u_tap_row{row}."]), spine_center - um(2), row_center[row])


# Keep regions to the rows, clear of the halos beside the tiles
spine_rows = [row.getBBox() for row in rows
              if row.getBBox().xMin() >= spine_west and row.getBBox().xMax() <= spine_east]
rows_west = max(box.xMin() for box in spine_rows)
rows_east = min(box.xMax() for box in spine_rows)


def spine_box_between(low, high):
    """The spine's rows between two heights."""
    return (rows_west, max(core.yMin(), low), rows_east, min(core.yMax(), high))


# Regions of the register groups, by instance path
# Only the registers join a group, and the regions guide global placement
# alone (the next stage drops them). The input register takes the south
# end of the spine, the merge and the output register the north end, with
# the shape counters below them. Each row's spine registers sit at the
# row's center and the test clock controller beside the root multiplexer.
# The registers fill each region to 20 to 30%, which leaves room for their
# logic and for the nets that pass through the spine. Each region is one rectangle, because the global placer takes a
# region as its bounding box.
# The merge's six words for each tile stay out of its region. Their 2,928
# flops would fill it to about 60%, and they are placed best between their
# row's result registers and the merge.
regions = [
    ("ingress", ["u_ingress."], spine_box_between(core.yMin(), row_south[0] + um(20))),
    ("merge", ["u_result_merge."], spine_box_between(core.yMax() - um(50), core.yMax()), [".g_entry["]),
    ("status", ["u_status."], spine_box_between(row_center[3] - um(64), row_center[3] - um(14))),
    ("test_clock", ["u_test_clock_ctrl."], spine_box_between(die_center + um(3), die_center + um(7))),
]
for row in range(4):
    regions.append((f"spine_row{row}", [f"u_spine_row{row}."],
                    spine_box_between(row_center[row] - um(6), row_center[row] + um(6))))

# Create a region and a group for each
for name, prefixes, box, *excluded in regions:
    region = odb.dbRegion.create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox.create(region, *box)
    group = odb.dbGroup.create(region, name)
    members = members_of(prefixes, *excluded)
    for inst in members:
        group.addInst(inst)
    print(f"spine: {name:<11} {len(members):5d} instances in "
          f"({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) to ({box[2] / dbu:.1f}, {box[3] / dbu:.1f}) um")

odb.write_db(db, os.environ["STAGE_OUTPUT"])
