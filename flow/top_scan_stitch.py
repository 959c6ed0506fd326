"""Top scan stitching by location"""
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
chains = int(os.environ["CHAINS"])
first_chain = int(os.environ["FIRST_CHAIN"])
row_height = 270 * block.getDbUnitsPerMicron() // 1000


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)




# Trace a clock pin back through clock gates to the tap that drives it
def clock_tap(iterm):
    for _ in range(8):
        net = iterm.getNet()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None) if net else None
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("ICG"):
            return inst.getName()
        iterm = inst.findITerm("CLK")
    return None


# Collect the scan flops, which must all hang on the top's own tap
flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
taps = {clock_tap(inst.findITerm("CLK")) for inst in flops}
print(f"scan_stitch: {len(flops)} flops clocked from {sorted(str(tap) for tap in taps)}")
if taps != {os.environ["CLOCK_TAP"]}:
    sys.exit(f"scan_stitch: the top's flops must all be clocked from {os.environ['CLOCK_TAP']}")

# The first stage of the reset synchronizer must not end a chain
asynchronous = set(os.environ["ASYNC_PORTS"].split())
first_stages = set()
for inst in flops:
    net = inst.findITerm("D").getNet()
    if net is not None and any(bterm.getName() in asynchronous for bterm in net.getBTerms()):
        first_stages.add(inst.getName())
print(f"scan_stitch: first stages {sorted(first_stages)}")
if not first_stages:
    sys.exit("scan_stitch: no synchronizer first stage found on " + " ".join(sorted(asynchronous)))

# Cut equal bands along the spine, and snake each band row by row
flops.sort(key=lambda inst: (location(inst)[1] // row_height, location(inst)[0]))
bounds = [round(index * len(flops) / chains) for index in range(chains + 1)]
orders = []
for chain in range(chains):
    band = flops[bounds[chain]:bounds[chain + 1]]
    rows = {}
    for inst in band:
        rows.setdefault(location(inst)[1] // row_height, []).append(inst)
    order = []
    for number, lane in enumerate(sorted(rows)):
        order += sorted(rows[lane], key=lambda inst: location(inst)[0], reverse=(number % 2 == 1))
    if order[-1].getName() in first_stages:
        order[-1], order[-2] = order[-2], order[-1]
    orders.append(order)


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, inst.getName() + "_scan_q"))
    return term.getNet()


# Connect scan_in, the flops and scan_out in order
for chain, order in enumerate(orders):
    index = first_chain + chain
    source = block.findBTerm(f"scan_in[{index}]")
    sink = block.findBTerm(f"scan_out[{index}]")
    if source is None or sink is None:
        sys.exit(f"scan_stitch: no ports for chain {index}")
    net = source.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        source.connect(net)
    for inst in order:
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(net)
        net = output_net(inst)

    # Move scan_out off its tie net and drop a tie left without loads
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
        index = first_chain + chain
        stream.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(order)}\n")
        for inst in order:
            stream.write(f"  {inst.getName()}\n")
for chain, order in enumerate(orders):
    print(f"scan_stitch: chain {first_chain + chain} has {len(order)} flops")
print(f"scan_stitch: {sum(lengths)} flops in {chains} chains, {min(lengths)} to {max(lengths)}")
design.writeDb(os.environ["STAGE_OUTPUT"])
