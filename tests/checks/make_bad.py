"""Bad databases for the floorplan and scan checks"""
import math
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_common import PHYSICAL_ONLY, trace_chain  # noqa: E402

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit tests/checks/make_bad.py CASE GOOD.odb BAD.odb")
case, good_path, bad_path = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, good_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return int(round(value * dbu))


def move_pin(name, edge=None, shift=0, layer_name=None):
    """Redraw a port's pin on another edge, shifted along it, or on another layer."""
    bterm = block.findBTerm(name)
    bpin = list(bterm.getBPins())[0]
    box = list(bpin.getBoxes())[0]
    layer = tech.findLayer(layer_name) if layer_name else box.getTechLayer()
    width, length = min(box.getDX(), box.getDY()), max(box.getDX(), box.getDY())
    x = (box.xMin() + box.xMax()) // 2 + shift
    if edge == "north":
        shape = (x - width // 2, die.yMax() - length, x + width // 2, die.yMax())
    else:
        shape = (box.xMin() + shift, box.yMin(), box.xMax() + shift, box.yMax())
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *shape)
    bpin.setPlacementStatus("FIRM")
    print(f"make_bad: {name} redrawn on {layer.getName()} at ({shape[0] / dbu:.3f}, {shape[1] / dbu:.3f}) um")


def move(inst, dx, dy):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + um(dx), y + um(dy))
    inst.setPlacementStatus(status)
    print(f"make_bad: {inst.getName()} moved by ({dx:.3f}, {dy:.3f}) um")


def cells():
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() not in PHYSICAL_ONLY]


# Tile cases, with the SLVT swap and chain splice of both levels
if case == "tile-utilization":
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() != "CORE_SPACER")
    master = database.findMaster("BUFx16f_ASAP7_75t_L")
    count = math.ceil((0.58 * core.dx() * core.dy() - area) / (master.getWidth() * master.getHeight()))
    for index in range(count):
        inst = odb.dbInst.create(block, master, f"extra_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    print(f"make_bad: {count} extra {master.getName()} cells")
elif case == "tile-pin-sides":
    move_pin("rec_valid", edge="north")
elif case == "tile-pin-windows":
    move_pin("xbus_in[0]", shift=um(50.0))
elif case == "tile-layers":
    move_pin("clk", layer_name="M7")
elif case in ("tile-slvt", "top-slvt"):
    logic = cells()
    swapped = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    target = math.ceil(0.30 * len(logic))
    for inst in logic:
        if swapped >= target:
            break
        name = inst.getMaster().getName()
        faster = database.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
        if faster is not None and inst.swapMaster(faster):
            swapped += 1
    print(f"make_bad: {swapped} of {len(logic)} cells are SLVT")
elif case == "tile-region":
    bank = list(block.findRegion("xbus_region").getBoundaries())[0]
    register = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("SDF") and inst.getPlacementStatus() == "FIRM"
                    and bank.yMin() <= inst.getLocation()[1] < bank.yMax())
    move(register, 0.0, -10.0)
elif case == "tile-blockage":
    odb.dbBlockage.create(block, core.xMin(), core.yMin(), core.xMin() + um(5), core.yMin() + um(5))
    print("make_bad: blockage of 5 x 5 um")
elif case == "tile-density":
    planned = odb.dbDoubleProperty.find(block, "xbus_strip_density")
    planned.setValue(0.2)
    print("make_bad: planned strip density 0.2")
elif case in ("tile-chains", "top-chains"):
    # Splice 5% of one chain into the next by trading three SI connections
    chain = 0 if case == "tile-chains" else 64
    first, _ = trace_chain(block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]"))
    second, _ = trace_chain(block.findBTerm(f"scan_in[{chain + 1}]"), block.findBTerm(f"scan_out[{chain + 1}]"))
    span = math.ceil(0.05 * len(first))
    head, after, target = first[100], first[100 + span], second[200]
    pins = [inst.findITerm("SI") for inst in (after, head, target)]
    nets = [pin.getNet() for pin in (pins[1], pins[2], pins[0])]
    for pin, net in zip(pins, nets):
        pin.disconnect()
        pin.connect(net)
    print(f"make_bad: {span} flops from {head.getName()} moved from chain {chain} into chain {chain + 1}")

# Top cases
elif case == "top-tiles":
    odb.dbInst.destroy(block.findInst("u_tile_e3"))
    print("make_bad: u_tile_e3 removed")
elif case == "top-orientation":
    inst = block.findInst("u_tile_e0")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("FIRM")
    print("make_bad: u_tile_e0 turned to R0")
elif case == "top-channels":
    channel = block.findInst("u_tile_w1").getBBox().yMin() - block.findInst("u_tile_w0").getBBox().yMax()
    for name in ("u_tile_w1", "u_tile_e1"):
        move(block.findInst(name), 0.0, 12.0 - channel / dbu)
elif case == "top-arrangement":
    move(block.findInst("u_tile_w2"), 0.0, 1.0)
elif case == "top-spine":
    for row in range(4):
        move(block.findInst(f"u_tile_e{row}"), -30.0, 0.0)
elif case == "top-pin-sides":
    move_pin("s_fail_tvalid", edge="north")
elif case == "top-bus-pins":
    move_pin("xbus_w_in[0]", shift=um(0.5))
elif case == "top-stream-pins":
    move_pin("m_result_tvalid", shift=um(-60.0))
elif case == "top-layers":
    move_pin("s_fail_tvalid", layer_name="M8")
elif case == "top-taps":
    for inst in block.getInsts():
        if inst.getName().startswith("u_tap_row2."):
            move(inst, 0.0, 20.0)
elif case == "top-regions":
    member = next(inst for inst in block.getInsts() if inst.getName().startswith("u_spine_row1.")
                  and inst.getMaster().getName().startswith(("DFF", "SDF")))
    move(member, 0.0, 20.0)
else:
    sys.exit(f"make_bad: no case {case}")

odb.write_db(database, bad_path)
