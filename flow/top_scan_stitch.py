"""Top scan stitching by location"""
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
chains = int(os.environ["CHAINS"])
first_chain = int(os.environ["FIRST_CHAIN"])
row_height = 270 * block.getDbUnitsPerMicron() // 1000
location = scan_chains.location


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

# Find the synchronizers' first stages, which must stay off the chains or at least off their ends
registers = [inst for inst in block.getInsts() if inst.findITerm("D") is not None and inst.getMaster().isSequential()]
asynchronous = set(os.environ["ASYNC_PORTS"].split())
all_first = scan_chains.first_stages(registers, asynchronous)
first_stages = scan_chains.first_stages(flops, asynchronous)
print(f"scan_stitch: first stages {sorted(all_first)}, {len(first_stages)} of them scanned")
if not all_first:
    sys.exit("scan_stitch: no synchronizer first stage found on " + os.environ["ASYNC_PORTS"])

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

# Chain ends beside the ports
# The bands' own ends lie where the snake starts and stops. Stitched so, three chains began at
# result merge registers whose gated branch, 120 um up the spine, arrived 92 to 144 ps after
# the mean at sign-off, beyond the port-skew limit of 55.5 ps. The ports sit in the middle
# channel beside the root clock, where the routed registers of that run arrived within 28 ps
# of the mean: each chain's first and last flops are the unused flops nearest its ports.
def port_center(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def nearest(point, excluded):
    def distance(inst):
        x, y = location(inst)
        return abs(x - point[0]) + abs(y - point[1])
    return min((inst for inst in flops if inst.getName() not in excluded), key=distance)


ends = set()
for chain, order in enumerate(orders):
    index = first_chain + chain
    head = nearest(port_center(f"scan_in[{index}]"), ends)
    ends.add(head.getName())
    tail = nearest(port_center(f"scan_out[{index}]"), ends | first_stages)
    ends.add(tail.getName())
    for inst in (head, tail):
        for other in orders:
            if inst in other:
                other.remove(inst)
    order.insert(0, head)
    order.append(tail)
for chain, order in enumerate(orders):
    head, tail = order[0], order[-1]
    print(f"scan_stitch: chain {first_chain + chain} from {head.getName()} at {location(head)} "
          f"to {tail.getName()} at {location(tail)}")

# Connect the chains and write the order
scan_chains.connect(block, orders, first_chain)
scan_chains.report(os.environ["CHAIN_FILE"], orders, first_chain)
design.writeDb(os.environ["STAGE_OUTPUT"])
