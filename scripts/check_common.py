"""Shared floorplan and scan checks"""
import os
import re
import sys

import odb

# Limits of the specification
SLVT_LIMIT = 0.28
CHAIN_SPREAD = 0.02

# Physical-only masters, left out of the cell count
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


class Report:
    def __init__(self, title):
        self.title = title
        self.passed = []
        self.failed = []
        self.unjudged = []

    def check(self, name, failures, summary):
        if not failures:
            self.passed.append(name)
            print(f"ok   {name}: {summary}")
            return
        self.failed.append(name)
        for failure in failures[:20]:
            print(f"FAIL {name}: {failure}")
        if len(failures) > 20:
            print(f"FAIL {name}: and {len(failures) - 20} more")

    def note(self, name, text):
        self.unjudged.append(name)
        print(f"note {name}: {text}")

    def finish(self):
        print(f"{self.title}: {len(self.passed)} ok, {len(self.failed)} failed, "
              f"{len(self.unjudged)} not judged here")
        if self.failed:
            print(f"{self.title}: failed {', '.join(self.failed)}")
            sys.exit(1)


def stop(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_database(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    return database


def read_settings(path, names):
    """Take plain make assignments of the named settings, and stop on any that is missing."""
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(\S+)\s*$", line)
            if match and match.group(1) in names:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in settings]
    if missing:
        stop(f"{path} sets no {', '.join(missing)}")
    return settings


def is_flop(inst):
    return re.match(r"^(SDF|DFF|ASYNC_DFF)", inst.getMaster().getName()) is not None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def inside(box, region):
    return (region.xMin() <= box.xMin() and box.xMax() <= region.xMax()
            and region.yMin() <= box.yMin() and box.yMax() <= region.yMax())


def source_of(net, through_gates=False):
    """Trace a net back through repeaters (and clock gates) to a port or to the cell that drives it."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if through_gates and inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            return f"{inst.getName()}/{driver.getMTerm().getName()}"
    return None


def clock_source(inst):
    return source_of(inst.findITerm("CLK").getNet(), through_gates=True)


def scan_loads(net):
    """Follow a net through repeaters to the scan inputs and output ports that it reaches."""
    loads = []
    ends = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        ends.update(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_scan_flop(inst) and term.getMTerm().getName() == "SI":
                loads.append(term)
            elif is_repeater(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return loads, ends


def trace_chain(source, sink):
    """Walk one chain from its scan_in port along SI pins; return the flops and the reason it stopped short, if any."""
    flops = []
    seen = set()
    net = source.getNet()
    while net is not None:
        loads, ends = scan_loads(net)
        if not loads and sink.getName() in ends:
            return flops, None
        if len(loads) != 1:
            return flops, f"stops after {len(flops)} flops at net {net.getName()}, which reaches {len(loads)} scan inputs"
        inst = loads[0].getInst()
        if inst.getName() in seen:
            return flops, f"meets {inst.getName()} a second time"
        seen.add(inst.getName())
        flops.append(inst)
        net = next((term.getNet() for term in inst.getITerms() if term.isOutputSignal()), None)
    if not flops:
        return flops, f"starts at {source.getName()}, which has no net"
    return flops, f"ends at {flops[-1].getName()} with no output net"


def check_chains(report, chains, flops, enable):
    """Chains from the netlist: all flops on one chain, one clock group and the shift enable each, lengths within 2%."""
    failures = []
    lengths = {}
    on_chain = set()
    for index, (source, sink) in chains.items():
        if source is None or sink is None:
            failures.append(f"chain {index} has no scan_in or scan_out port")
            continue
        members, problem = trace_chain(source, sink)
        if problem:
            failures.append(f"chain {index} {problem}")
            continue
        if not members:
            failures.append(f"chain {index} holds no flop")
            continue
        on_chain.update(inst.getName() for inst in members)
        groups = {clock_source(inst) for inst in members}
        if len(groups) != 1 or None in groups:
            failures.append(f"chain {index} spans clock groups {sorted(str(group) for group in groups)}")
        wrong = [inst.getName() for inst in members
                 if not str(source_of(inst.findITerm("SE").getNet())).startswith(enable)]
        if wrong:
            failures.append(f"chain {index}: {len(wrong)} flops take SE from elsewhere than {enable}, first {wrong[0]}")
        lengths[index] = len(members)
    off = sorted(name for name in flops if name not in on_chain)
    if off:
        failures.append(f"{len(off)} of {len(flops)} flops are on no chain, for example {off[0]}")
    if len(lengths) == len(chains) and lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        if longest > (1 + CHAIN_SPREAD) * shortest:
            failures.append(f"chains of {shortest} to {longest} flops differ by {100 * (longest / shortest - 1):.1f}%, "
                            f"more than {100 * CHAIN_SPREAD:.0f}%: "
                            + ", ".join(f"{index}: {length}" for index, length in lengths.items()))
    elif not failures:
        failures.append("no chain to measure")
    spread = 100 * (max(lengths.values()) / min(lengths.values()) - 1) if lengths else 0
    report.check("chains", failures,
                 f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops "
                 f"({spread:.2f}% apart, limit {100 * CHAIN_SPREAD:.0f}%), each in one clock group, "
                 f"all {len(flops)} flops on a chain")


def check_slvt(report, block):
    """SLVT share of the standard cells, counting logic and tie cells but no tap, fill or decap cell and no block."""
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE") and inst.getMaster().getType() not in PHYSICAL_ONLY]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    failures = []
    if not cells:
        failures.append("no standard cell to count")
    elif share >= SLVT_LIMIT:
        failures.append(f"{slvt} of {len(cells)} cells are SLVT, {100 * share:.1f}%, not under {100 * SLVT_LIMIT:.0f}%")
    report.check("slvt", failures, f"{slvt} of {len(cells)} cells are SLVT, {100 * share:.1f}% "
                                   f"(limit under {100 * SLVT_LIMIT:.0f}%)")


def note_routing(report, block, top_layer):
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    if routed:
        text = f"{routed} nets carry routed wires; their layers are judged by signoff's routing check (top_layer {top_layer})"
    else:
        text = "the database holds no routed wire, so there is no signal wire to judge here"
    report.note("routed layers", text)


def pins_above(block, level):
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > level:
                    found.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    return found
