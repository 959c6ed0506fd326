"""Top scan flop swap"""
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

# Find the controller's shift enable
enable_net = block.findNet(os.environ["SCAN_ENABLE_NET"])
if enable_net is None:
    sys.exit(f"scan_swap: no net {os.environ['SCAN_ENABLE_NET']}")
excluded = os.environ["SCAN_EXCLUDE"].split()

# Replace each flop outside the excluded units by its scan twin
# The test clock controller makes the shift phases, and the reset synchronizer's
# stages take the asynchronous pin, so neither is scanned. Their flops keep their masters.
swapped = 0
kept = {prefix: [] for prefix in excluded}
for inst in list(block.getInsts()):
    if not re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName()):
        continue
    prefix = next((prefix for prefix in excluded if inst.getName().startswith(prefix)), None)
    if prefix is not None:
        kept[prefix].append(inst.getName())
        continue
    match = FLOP.match(inst.getMaster().getName())
    if not match:
        sys.exit(f"scan_swap: no scan twin for {inst.getName()} ({inst.getMaster().getName()})")
    edge, drive, flavor = match.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavor}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    if "QN" not in nets:
        scan.findITerm("QN").connect(odb.dbNet_create(block, name + "_scan_q"))
    scan.findITerm("SI").connect(scan.findITerm("QN").getNet())
    scan.findITerm("SE").connect(enable_net)
    swapped += 1

# Report the swap
print(f"scan_swap: {swapped} flops on net {enable_net.getName()}")
for prefix, names in kept.items():
    print(f"scan_swap: {len(names)} flops of {prefix} left unscanned")
    if not names:
        sys.exit(f"scan_swap: no flop matches {prefix}")
design.writeDb(os.environ["STAGE_OUTPUT"])
