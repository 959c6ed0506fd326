"""Scan flop swap"""
import os
import re
import sys

import odb
from openroad import Design, Tech

FLOP = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(L|SL|R)$")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
db = tech.getDB()

# Find the enable port
enable = block.findBTerm(os.environ["SCAN_ENABLE"])
if enable is None:
    sys.exit(f"scan_swap: no port {os.environ['SCAN_ENABLE']}")
enable_net = enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, os.environ["SCAN_ENABLE"])
    enable.connect(enable_net)

# Replace each flop by its scan twin, keeping the name
swapped = {}
for inst in list(block.getInsts()):
    match = FLOP.match(inst.getMaster().getName())
    if not match:
        continue
    edge, drive, flavor = match.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavor}")
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            nets[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)

    # Loop SI to the flop's own output until stitching, so that no tie net spans the block
    output = nets.get("QN")
    if output is None:
        output = odb.dbNet_create(block, name + "_scan_q")
        scan.findITerm("QN").connect(output)
    scan.findITerm("SI").connect(output)
    scan.findITerm("SE").connect(enable_net)
    key = twin.getName()
    swapped[key] = swapped.get(key, 0) + 1

# Report the swap
left = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
if left:
    sys.exit(f"scan_swap: {len(left)} flops or latches without a scan twin, first {left[0]}")
for master, count in sorted(swapped.items()):
    print(f"scan_swap: {count} x {master}")
print(f"scan_swap: {sum(swapped.values())} flops on {enable.getName()}")
design.writeDb(os.environ["STAGE_OUTPUT"])
