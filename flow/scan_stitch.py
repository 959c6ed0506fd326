"""Scan stitching by location"""
import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
chains = int(os.environ["CHAINS"])
core = block.getCoreArea()
spine_x = core.xMax()


# Trace a clock pin back through buffers, inverters and clock gates to its port
def clock_root(iterm):
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return (bterm.getName(), inverted)
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|HB)", master.getName()):
            inverted ^= master.getName().startswith("INV")
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return (f"{inst.getName()}/{driver.getMTerm().getName()}", inverted)
    return None


# Collect the scan flops by clock group
groups = {}
for inst in block.getInsts():
    if inst.findITerm("SI") is None or inst.findITerm("SE") is None:
        continue
    root = clock_root(inst.findITerm("CLK"))
    if root is None:
        sys.exit(f"scan_stitch: no clock root for {inst.getName()}")
    groups.setdefault(root, []).append(inst)
if len(groups) != 1:
    sys.exit(f"scan_stitch: {len(groups)} clock groups, the tile needs one: {sorted(groups)}")
flops = next(iter(groups.values()))

# Keep a synchronizer's first stage off the chain ends
asynchronous = set(os.environ.get("ASYNC_PORTS", "").split())
first_stages = scan_chains.first_stages(flops, asynchronous)
location = scan_chains.location

# Keep the flops of one gated clock net together, and free flops by small squares, which the
# tree builder tends to give one leaf buffer, so that a chain changes clock branch rarely
square = int(float(os.environ["FREE_SQUARE"]) * block.getDbUnitsPerMicron())
clusters = {}
for inst in flops:
    net = inst.findITerm("CLK").getNet()
    driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    if driver is not None and driver.getInst().getMaster().getName().startswith("ICG"):
        key = net.getName()
    else:
        key = (location(inst)[0] // square, location(inst)[1] // square)
    clusters.setdefault(key, []).append(inst)


def centre(group):
    return (sum(location(inst)[0] for inst in group) / len(group),
            sum(location(inst)[1] for inst in group) / len(group))


# Cut equal bands by height, one chain each, so its ends sit at the band's spine side
units = sorted(clusters.values(), key=lambda group: (centre(group)[1], centre(group)[0]))
ordered = [inst for group in units for inst in sorted(group, key=lambda inst: location(inst)[1])]
unit_of = {inst.getName(): index for index, group in enumerate(units) for inst in group}
width = core.xMax() - core.xMin()
bounds = [round(index * len(ordered) / chains) for index in range(chains + 1)]
orders = []
for chain in range(chains):
    band = ordered[bounds[chain]:bounds[chain + 1]]
    height = max(location(inst)[1] for inst in band) - min(location(inst)[1] for inst in band)

    # Snake through an even number of lanes, out from the spine and back, a group at a time
    members = {}
    for inst in band:
        members.setdefault(unit_of[inst.getName()], []).append(inst)
    lanes = max(2, 2 * round(math.sqrt(len(band) * height / (3.0 * width)) / 2))
    keys = list(members)
    order = []
    for lane in range(lanes):
        lane_units = keys[round(lane * len(keys) / lanes):round((lane + 1) * len(keys) / lanes)]
        reverse = lane % 2 == 0
        lane_units.sort(key=lambda key: centre(members[key])[0], reverse=reverse)
        for key in lane_units:
            order += sorted(members[key], key=lambda inst: location(inst)[0], reverse=reverse)
    if order[-1].getName() in first_stages:
        order[-1], order[-2] = order[-2], order[-1]
    orders.append(order)

# Connect the chains and write the order
scan_chains.connect(block, orders)
scan_chains.report(os.environ["CHAIN_FILE"], orders)
changes = sum(1 for order in orders for first, second in zip(order, order[1:])
              if first.findITerm("CLK").getNet() != second.findITerm("CLK").getNet())
print(f"scan_stitch: {changes} links between different clock nets")
design.writeDb(os.environ["STAGE_OUTPUT"])
