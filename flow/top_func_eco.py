# Selective counter clear on the routed top
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

COUNTERS = 8
LANES = 8
OLD_CLEAR = "u_ingress.counter_clear$_SDFF_PN0_"
FAST = "_ASAP7_75t_SL"
REPEATER = "BUFx4f_ASAP7_75t_SL"
REPEATER_SPACING_UM = 130.0
COUNTER = re.compile(r"^u_status\.g_counter\[(\d)\]\.")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def say(text):
    print(f"func_eco: {text}", flush=True)


def fail(text):
    print(f"func_eco: FAIL {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def output_term(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{plain(inst.getName())} has {len(outputs)} outputs")
    return outputs[0]


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def is_sequential(inst):
    return SEQUENTIAL.match(inst.getMaster().getName()) is not None


def is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None and len(
        [term for term in inst.getITerms() if term.isInputSignal()]) == 1


def flop(name):
    inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"no register {name}")
    return inst


def inverted_output(name):
    # Every register of the top has only QN, which holds the inverse of its value
    term = flop(name).findITerm("QN")
    if term is None or term.getNet() is None:
        fail(f"{name} has no QN net")
    return term.getNet()


# Read the released top, its parasitics and the global routes
tcl("source flow/load_built.tcl")
tcl(f"read_spef {os.environ['ECO_SPEF']}")
tcl("remove_fillers")
tcl("global_route -start_incremental")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
released = {inst.getName() for inst in block.getInsts()}
touched = set()


def master(name):
    found = db_masters.get(name)
    if found is None:
        fail(f"no cell {name}")
    return found


db_masters = {m.getName(): m for lib in tech.getDB().getLibs() for m in lib.getMasters()}
new_cells = []


def add_cell(kind, name, location):
    if block.findNet(name) is not None:
        fail(f"cell {name} would take the name of a net, which the netlist cannot hold")
    inst = odb.dbInst_create(block, master(kind), name)
    if inst is None:
        fail(f"cannot create {name}")
    inst.setLocation(int(location[0]), int(location[1]))
    inst.setPlacementStatus("PLACED")
    new_cells.append(inst)
    return inst


def add_net(name):
    if block.findInst(name) is not None:
        fail(f"net {name} would take the name of a cell, which the netlist cannot hold")
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    return net


def connect(inst, pin, net):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getMaster().getName()} has no pin {pin}")
    old = term.getNet()
    if old is not None:
        touched.add(old.getName())
        term.disconnect()
    term.connect(net)
    touched.add(net.getName())


def centre(terms):
    points = [term.getInst().getLocation() for term in terms]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Trace the released clear through its repeaters to the gates that take it
def fan_out(net, inverted=False):
    tree = []
    ends = []
    for term in loads(net):
        inst = term.getInst()
        if is_buffer(inst) and not is_sequential(inst):
            tree.append(inst)
            below_tree, below_ends = fan_out(output_term(inst).getNet(),
                                             inverted ^ bool(INVERTER.match(inst.getMaster().getName())))
            tree += below_tree
            ends += below_ends
        else:
            ends.append((term, inverted))
    return tree, ends


old_clear = flop(OLD_CLEAR)
old_tree, old_ends = fan_out(old_clear.findITerm("QN").getNet())
scan_ends = [(term, inverted) for term, inverted in old_ends if term.getMTerm().getName() == "SI"]
gate_ends = [(term, inverted) for term, inverted in old_ends if term.getMTerm().getName() != "SI"]
if len(scan_ends) != 1:
    fail(f"the released clear register reaches {len(scan_ends)} scan inputs, not one")
if any(inverted for _, inverted in gate_ends):
    fail("an inverter lies between the released clear register and a gate")
say(f"released clear: {len(old_tree)} repeaters, {len(gate_ends)} gates and one scan link")


# Sort each gate's loads by the counter that they feed
def counters_fed(term):
    found = set()
    pending = [term.getInst()]
    visited = set()
    while pending:
        inst = pending.pop()
        if inst.getName() in visited:
            continue
        visited.add(inst.getName())
        name = plain(inst.getName())
        if is_sequential(inst):
            match = COUNTER.match(name)
            found.add(int(match.group(1)) if match else name)
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                if out.getNet().getBTerms():
                    found.add("port")
                pending += [load.getInst() for load in loads(out.getNet())]
    return found


plans = []
for term, _ in gate_ends:
    gate = term.getInst()
    gate_tree, gate_loads = fan_out(output_term(gate).getNet())
    by_counter = {}
    for load, inverted in gate_loads:
        fed = counters_fed(load)
        if len(fed) != 1 or not isinstance(next(iter(fed)), int):
            fail(f"{plain(load.getInst().getName())}/{load.getMTerm().getName()} below "
                 f"{plain(gate.getName())} feeds {sorted(map(str, fed))}, not one counter")
        by_counter.setdefault(next(iter(fed)), []).append((load, inverted))
    plans.append((gate, term.getMTerm().getName(), gate_tree, by_counter))
    say(f"{plain(gate.getName())} ({gate.getMaster().getName()}): {len(gate_tree)} repeaters, "
        f"{len(gate_loads)} loads in counters {sorted(by_counter)}")

# Decode the clears beside the lane registers
# The configuration-beat flag joins last, at the driver of each line, to keep its register's load
# off the lane decode.
lane_names = {
    "valid": "u_ingress.lane_valid[{lane}]$_SDFF_PN0_",
    "bit": "u_ingress.g_lane[{lane}].stored[{bit}]$_DFF_P_",
}
masks = [[None] * LANES for _ in range(COUNTERS)]
decode_terms = []
for lane in range(LANES):
    valid_inverted = inverted_output(lane_names["valid"].format(lane=lane))
    bit_inverted = {bit: inverted_output(lane_names["bit"].format(lane=lane, bit=bit))
                    for bit in list(range(COUNTERS)) + [60, 61, 62, 63]}
    sources = [valid_inverted] + list(bit_inverted.values())
    place = centre([net.getFirstOutput() for net in sources if net.getFirstOutput() is not None])

    # Select op 4 or 5 in a flagged lane
    flagged = add_net(f"eco_clear_flagged_{lane}")
    cell = add_cell(f"NOR2x1{FAST}", f"eco_clear_flag_{lane}", place)
    connect(cell, "A", valid_inverted)
    connect(cell, "B", bit_inverted[62])
    connect(cell, "Y", flagged)
    unselected = add_net(f"eco_clear_unselected_{lane}")
    cell = add_cell(f"NAND3x2{FAST}", f"eco_clear_select_{lane}", place)
    connect(cell, "A", flagged)
    connect(cell, "B", bit_inverted[63])
    connect(cell, "C", bit_inverted[61])
    connect(cell, "Y", unselected)
    mask_op = add_net(f"eco_clear_mask_op_{lane}")
    cell = add_cell(f"INVx2{FAST}", f"eco_clear_op_{lane}", place)
    connect(cell, "A", bit_inverted[60])
    connect(cell, "Y", mask_op)

    # Name counter k unless the word is op 5 with bit k low
    for counter in range(COUNTERS):
        named = add_net(f"eco_clear_lane_{lane}_{counter}")
        cell = add_cell(f"AOI21x1{FAST}", f"eco_clear_name_{lane}_{counter}", place)
        connect(cell, "A1", mask_op)
        connect(cell, "A2", bit_inverted[counter])
        connect(cell, "B", unselected)
        connect(cell, "Y", named)
        masks[counter][lane] = named
    decode_terms += [net.getFirstOutput() for net in sources if net.getFirstOutput() is not None]

# Keep the lines off the root clock's trunk, which runs north from the clk_core pin up the spine
# Run beside it, they added 12 fF of coupling to the trunk's first net and 38 ps to every
# register's clock in func.
TRUNK_CLEARANCE_UM = 8.0
trunk = block.findBTerm("clk_core").getBBox()
trunk_x = (trunk.xMin() + trunk.xMax()) / 2


def clear_of_trunk(place):
    if abs(place[0] - trunk_x) < TRUNK_CLEARANCE_UM * units:
        return (trunk_x - TRUNK_CLEARANCE_UM * units, place[1])
    return place


# Join the lanes and the beat flag into one inverted clear a counter, as the released register's QN gave it
south = clear_of_trunk(centre(decode_terms))
beat = add_net("eco_clear_beat_flag")
cell = add_cell(f"INVx2{FAST}", "eco_clear_beat", south)
connect(cell, "A", inverted_output("u_ingress.beat_config$_SDFF_PN0_"))
connect(cell, "Y", beat)
clear_inverted = []
for counter in range(COUNTERS):
    halves = []
    for half in range(2):
        joined = add_net(f"eco_clear_half_{counter}_{half}")
        cell = add_cell(f"OR4x1{FAST}", f"eco_clear_any_{counter}_{half}", south)
        for pin, lane in zip("ABCD", range(4 * half, 4 * half + 4)):
            connect(cell, pin, masks[counter][lane])
        connect(cell, "Y", joined)
        halves.append(joined)
    line = add_net(f"eco_clear_n_{counter}")
    cell = add_cell(f"OAI21x1{FAST}", f"eco_clear_{counter}", south)
    connect(cell, "A1", halves[0])
    connect(cell, "A2", halves[1])
    connect(cell, "B", beat)
    connect(cell, "Y", line)
    clear_inverted.append((cell, line))

# Size a copy for its share of the released gate's loads, which repeaters had shared out
def copy_master(gate, count):
    name = re.sub(r"_ASAP7_75t_(L|SL|R)$", FAST, gate.getMaster().getName())
    sizes = ["6", "4"] if count > 24 else ["4"] if count > 12 else ["2"] if count > 2 else []
    for size in sizes:
        larger = re.sub(r"x\d+(p\d+)?_", f"x{size}_", name, count=1)
        if larger in db_masters:
            return larger
    return name


# Copy each gate of the released clear once for every counter that it feeds, on that counter's line
north_loads = {counter: [] for counter in range(COUNTERS)}
copies = {counter: [] for counter in range(COUNTERS)}
for gate, clear_pin, gate_tree, by_counter in plans:
    for counter, counter_loads in sorted(by_counter.items()):
        name = f"eco_{plain(gate.getName()).strip('_')}_{counter}"
        copy = add_cell(copy_master(gate, len(counter_loads)), name, centre([load for load, _ in counter_loads]))
        out = add_net(f"{name}_out")
        for term in gate.getITerms():
            pin = term.getMTerm().getName()
            if term.isInputSignal() and pin != clear_pin:
                connect(copy, pin, term.getNet())
        connect(copy, output_term(gate).getMTerm().getName(), out)
        for load, inverted in counter_loads:
            if inverted:
                fail(f"an inverter lies between {plain(gate.getName())} and {plain(load.getInst().getName())}")
            connect(load.getInst(), load.getMTerm().getName(), out)
        copies[counter].append((copy, clear_pin))
        say(f"{name} ({copy.getMaster().getName()}) drives {len(counter_loads)} loads")

# Drive each line from a repeater beside its decode, and repeat it on the way north
repeaters = 0
for counter, (driver, line) in enumerate(clear_inverted):
    ends = [copy.findITerm(pin) for copy, pin in copies[counter]]
    if not ends:
        say(f"counter {counter}: no gate takes its clear")
        continue
    start = driver.getLocation()
    end = centre(ends)
    steps = max(1, math.ceil(math.dist(start, end) / (REPEATER_SPACING_UM * units)))
    for step in range(1, steps + 1):
        fraction = (step - 1) / steps
        place = clear_of_trunk((start[0] + (end[0] - start[0]) * fraction, start[1] + (end[1] - start[1]) * fraction))
        cell = add_cell(REPEATER, f"eco_clear_repeater_{counter}_{step}", place)
        connect(cell, "A", line)
        line = add_net(f"eco_clear_n_{counter}_{step}")
        connect(cell, "Y", line)
        repeaters += 1
    for copy, pin in copies[counter]:
        connect(copy, pin, line)
say(f"{repeaters} repeaters on the eight clear lines")

# Close the scan chain round the released clear register
scan_term, _ = scan_ends[0]
chain_in = old_clear.findITerm("SI").getNet()
link = [inst for inst in old_tree if output_term(inst).getNet() == scan_term.getNet()]
if len(link) == 1 and len(loads(old_clear.findITerm("QN").getNet())) > 0 and \
        link[0].findITerm("A").getNet() == old_clear.findITerm("QN").getNet():
    connect(link[0], "A", chain_in)
    old_tree.remove(link[0])
    say(f"scan link {plain(link[0].getName())} now takes the chain from {plain(chain_in.getName())}")
else:
    connect(scan_term.getInst(), "SI", chain_in)
    say(f"{plain(scan_term.getInst().getName())}/SI now takes the chain from {plain(chain_in.getName())}")

# Remove every released cell left without a load, back along its inputs
removed = []
pending = [inst.getName() for inst in [old_clear] + old_tree + [gate for gate, _, _, _ in plans] +
           [inst for _, _, gate_tree, _ in plans for inst in gate_tree]]
while pending:
    inst = block.findInst(pending.pop(0))
    if inst is None or inst.getName() not in released:
        continue
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    if any(loads(net) or net.getBTerms() for net in outputs):
        continue
    if is_sequential(inst) and inst != old_clear:
        continue
    drivers = []
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        touched.add(net.getName())
        if term.isInputSignal():
            driver = net.getFirstOutput()
            if driver is not None and (driver.getInst() == old_clear or not is_sequential(driver.getInst())):
                drivers.append(driver.getInst().getName())
    removed.append((inst.getName(), inst.getMaster().getName()))
    for term in inst.getITerms():
        if term.getNet() is not None:
            term.disconnect()
    odb.dbInst_destroy(inst)
    pending += drivers
for net_name in list(touched):
    net = block.findNet(net_name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
        touched.discard(net_name)
say(f"removed {len(removed)} released cells left without a load")
for name, kind in removed:
    say(f"  removed {plain(name)} ({kind})")

# Route every net whose pins changed, along with those of the new cells
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
say(f"{len(new_cells)} cells added, {len(touched)} nets to route")

# Legalize the new cells alone, beside their nets
locked = [inst for inst in block.getInsts() if inst.getName() in released and inst.getPlacementStatus() == "PLACED"]
for inst in locked:
    inst.setPlacementStatus("LOCKED")
wanted = {inst.getName(): tuple(inst.getLocation()) for inst in new_cells}
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
shifts = sorted(math.dist(wanted[inst.getName()], inst.getLocation()) / units for inst in new_cells)
say(f"new cells legalized within {shifts[-1]:.1f} um of their nets' centre, median {shifts[len(shifts) // 2]:.1f} um")
tcl(f"global_route -end_incremental {os.environ.get('ECO_GRT_OPTIONS', '')}")

# Time the clear lines on the global routes alone, when trying a change
if os.environ.get("ECO_EDIT_ONLY") == "1":
    tcl("estimate_parasitics -global_routing")
    tcl(f"read_spef {os.environ['ECO_SPEF']}")
    tcl("puts \"func_eco: timing the clear paths\"")
    for counter in range(COUNTERS):
        tcl(f"report_checks -path_delay max -scenes SS -to u_status.g_counter\\[{counter}\\].u_gate.u_icg/ENA "
            "-fields {slew cap fanout} -digits 1")
    tcl("report_checks -path_delay max -scenes SS -to [get_pins -hierarchical u_status.g_counter*value*/D] "
        "-group_path_count 3 -digits 1")
    tcl("puts \"func_eco: setup WNS [sta::worst_slack_cmd max] at SS on global routes\"")
    sys.exit(0)

# Route the changes and fill
report = f"{os.environ['REPORT_DIR']}/func_eco_drc.rpt"
route = f"detailed_route -output_drc {report} -droute_end_iter 64 -verbose 1"
tcl(route)
for round in range(3):
    if not int(tcl("check_antennas") or 0):
        break
    tcl("repair_antennas")
    tcl(route)
tcl("check_antennas")
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("check_placement -verbose")
tcl(f"write_db {os.environ['STAGE_OUTPUT']}")
say("done")
