"""Scan stitching by location"""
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


def first_stage(inst):
    net = inst.findITerm("D").getNet()
    return net is not None and any(bterm.getName() in asynchronous for bterm in net.getBTerms())


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Cut equal bands by height, one chain each, so its ends sit at the band's spine side
flops.sort(key=lambda inst: (location(inst)[1], location(inst)[0]))
width = core.xMax() - core.xMin()
bounds = [round(index * len(flops) / chains) for index in range(chains + 1)]
orders = []
for chain in range(chains):
    band = flops[bounds[chain]:bounds[chain + 1]]
    height = location(band[-1])[1] - location(band[0])[1]

    # Snake through an even number of lanes, out from the spine and back
    lanes = max(2, 2 * round(math.sqrt(len(band) * height / (3.0 * width)) / 2))
    order = []
    for lane in range(lanes):
        members = band[round(lane * len(band) / lanes):round((lane + 1) * len(band) / lanes)]
        members.sort(key=lambda inst: location(inst)[0], reverse=(lane % 2 == 0))
        order += members
    if first_stage(order[-1]):
        order[-1], order[-2] = order[-2], order[-1]
    orders.append(order)


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, inst.getName() + "_scan_q"))
    return term.getNet()


# Connect scan_in, the flops and scan_out in order
for chain, order in enumerate(orders):
    source = block.findBTerm(f"scan_in[{chain}]")
    sink = block.findBTerm(f"scan_out[{chain}]")
    if source is None or sink is None:
        sys.exit(f"scan_stitch: no ports for chain {chain}")
    net = source.getNet()
    for inst in order:
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(net)
        net = output_net(inst)

    # Move scan_out off its tie net and drop ties left without loads
    old = sink.getNet()
    sink.disconnect()
    sink.connect(net)
    if old is not None and not old.getBTerms() and len(old.getITerms()) == 1:
        tie = old.getITerms()[0].getInst()
        odb.dbInst_destroy(tie)
        odb.dbNet_destroy(old)

# Report the chains and write the order
lengths = [len(order) for order in orders]
with open(os.environ["CHAIN_FILE"], "w") as stream:
    for chain, order in enumerate(orders):
        stream.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(order)}\n")
        for inst in order:
            stream.write(f"  {inst.getName()}\n")
for chain, order in enumerate(orders):
    print(f"scan_stitch: chain {chain} has {len(order)} flops")
print(f"scan_stitch: {sum(lengths)} flops in {chains} chains, {min(lengths)} to {max(lengths)}")
design.writeDb(os.environ["STAGE_OUTPUT"])
