"""Clock gate split"""
import os
import statistics
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
max_loads = int(os.environ["GATE_LOADS"])
max_span = float(os.environ["GATE_SPAN"]) * dbu


def center(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def span(loads):
    xs = [center(load)[0] for load in loads]
    ys = [center(load)[1] for load in loads]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Cut a gate's registers at the median of their longer side until each part is small and compact
def split(loads):
    if len(loads) <= max_loads and span(loads) <= max_span:
        return [loads]
    xs = [center(load)[0] for load in loads]
    ys = [center(load)[1] for load in loads]
    axis = 0 if max(xs) - min(xs) > max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: center(load)[axis])
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


# Pick the gate's drive for its share of registers and the wire that reaches them
# A gate's load is its clock pins and its wire, which grows with the registers' span: an
# ICGx3 on 15 registers over 29 um gave 65 ps of slew at TT, over the limit of 60. Each
# 4 um of span counts as one more register.
def gate_master(loads):
    units = len(loads) + span(loads) / dbu / 4
    size = 2 if units <= 10 else 3 if units <= 20 else 4
    return block.getDataBase().findMaster(f"ICGx{size}_ASAP7_75t_L")


def place(inst, loads):
    x = int(statistics.median(center(load)[0] for load in loads))
    y = int(statistics.median(center(load)[1] for load in loads))
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(x - width // 2, core.xMin()), core.xMax() - width)
    y = min(max(y - height // 2, core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Split every gate whose registers are many or spread out
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
before = len(gates)
spans = []
for gate in gates:
    net = gate.findITerm("GCLK").getNet()
    if net is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or any(not load.getInst().getMaster().isSequential()
                        or load.getInst().getMaster().getName().startswith("ICG") for load in loads):
        sys.exit(f"clock_gate_split: {gate.getName()} drives more than register clock pins")
    if net.getBTerms():
        sys.exit(f"clock_gate_split: {gate.getName()} drives a port")
    parts = split(loads)
    gate.swapMaster(gate_master(parts[0]))
    place(gate, parts[0])
    spans.append(span(parts[0]) / dbu)
    for index, part in enumerate(parts[1:], start=1):
        copy = odb.dbInst_create(block, gate_master(part), f"{gate.getName()}_split{index}")
        for pin in ("CLK", "ENA", "SE"):
            copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
        copy_net = odb.dbNet_create(block, f"{net.getName()}_split{index}")
        copy_net.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(copy_net)
        for load in part:
            load.disconnect()
            load.connect(copy_net)
        place(copy, part)
        spans.append(span(part) / dbu)

after = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
print(f"clock_gate_split: {before} gates became {after}, at most {max_loads} registers and {max_span / dbu:.0f} um each")
sizes = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        sizes[inst.getMaster().getName()] = sizes.get(inst.getMaster().getName(), 0) + 1
print("clock_gate_split: " + ", ".join(f"{count} {name}" for name, count in sorted(sizes.items())))
print(f"clock_gate_split: register span median {statistics.median(spans):.1f} um, largest {max(spans):.1f} um")
design.writeDb(os.environ["STAGE_OUTPUT"])
