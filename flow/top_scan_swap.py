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
excluded = os.environ["SCAN_EXCLUDE"]

# Replace each flop outside the test clock controller by its scan twin
# The controller makes the shift phases and is not scanned. Its flops keep their masters.
swapped = 0
kept = []
for inst in list(block.getInsts()):
    if not re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName()):
        continue
    if inst.getName().startswith(excluded):
        kept.append(inst.getName())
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
print(f"scan_swap: {len(kept)} flops of {excluded} left unscanned")
if not kept:
    sys.exit(f"scan_swap: no flop matches {excluded}")
design.writeDb(os.environ["STAGE_OUTPUT"])
