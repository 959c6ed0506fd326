"""Scan chain definitions in DEF"""
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
output = os.environ["SCAN_DEF"]
enable_port = os.environ.get("SCAN_ENABLE_PORT", "scan_en")
block_def = os.environ.get("BLOCK_SCAN_DEF", "")
shift_sdc = os.environ.get("SHIFT_SDC", "")

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_PORT = re.compile(r"^scan_in\[(\d+)\]$")


def fail(text):
    print(f"scan_def: FAIL {text}", flush=True)
    sys.exit(1)


def is_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


def single_output(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


# Collect the scan loads that a net reaches through buffers and inverters
def scan_sinks(net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, flipped = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), None, flipped))
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            master = inst.getMaster()
            if master.isBlock():
                if pin.startswith("scan_in["):
                    found.append(("block", inst, pin, flipped))
            elif is_flop(inst):
                if pin == "SI":
                    found.append(("flop", inst, pin, flipped))
            elif BUFFER.match(master.getName()):
                after = single_output(inst)
                if after is not None:
                    pending.append((after.getNet(), flipped ^ bool(INVERTER.match(master.getName()))))
    return found


# Follow a net back through buffers, inverters and clock gates to its source
def source(term):
    inverted = False
    net = term.getNet()
    for _ in range(128):
        if net is None:
            return ("unconnected", inverted)
        ports = list(net.getBTerms())
        if ports:
            return (f"port {ports[0].getName()}", inverted)
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return ("undriven", inverted)
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(name):
            inverted ^= bool(INVERTER.match(name))
            net = single_input(inst).getNet()
        else:
            return (f"{inst.getName()}/{driver.getMTerm().getName()}", inverted)
    return ("a buffer loop", inverted)


# Read the chain lengths and polarities of the block's own definition
def block_chains(path):
    chains = {}
    text = open(path).read()
    for note, body in re.findall(r"^# chain \d+: ([^\n]*)\n- \S+(.*?);", text, re.M | re.S):
        start = re.search(r"\+ START PIN (\S+)", body)
        bits = re.search(r"MAXBITS (\d+)", body)
        if start and bits:
            chains[start.group(1)] = (int(bits.group(1)), note.endswith(", inverting"))
    if not chains:
        fail(f"no chains in {path}")
    return chains


# Name each clock source by the shift-mode clock that the constraints put on it
def phase_names(path):
    names = {}
    for line in open(path):
        found = re.match(r"\s*create_generated_clock -name (\S+) .*\[get_pins \{?([^\]}]+)\}?\]", line)
        if found:
            for pin in found.group(2).split():
                names[pin] = found.group(1)
    return names


phases = phase_names(shift_sdc) if shift_sdc else {}
block_chain = block_chains(block_def) if block_def else {}

# Walk every chain from its scan_in port
chains = []
for port in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    start = CHAIN_PORT.match(port.getName())
    if not start:
        continue
    index = int(start.group(1))
    elements = []
    clocks = set()
    enables = set()
    length = 0
    inverted = False
    net = port.getNet()
    where = port.getName()
    while True:
        found = scan_sinks(net, inverted)
        if len(found) != 1:
            fail(f"{where} reaches {len(found)} scan loads, not one")
        kind, target, pin, inverted = found[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"scan_in[{index}] ends at {target}")
            stop = target
            break
        if kind == "block":
            chain = pin.replace("scan_in", "scan_out")
            if pin not in block_chain:
                fail(f"{target.getName()}/{pin} has no chain in {block_def or 'a block definition'}")
            bits, flips = block_chain[pin]
            inverted ^= flips
            elements.append((target.getName(), pin, chain, bits))
            clocks.add(source(target.findITerm("clk")))
            enables.add(source(target.findITerm(enable_port)))
            length += bits
            net = target.findITerm(chain).getNet()
            where = f"{target.getName()}/{chain}"
            continue
        elements.append((target.getName(), "SI", "QN", 1))
        clocks.add(source(target.findITerm("CLK")))
        enables.add(source(target.findITerm("SE")))
        length += 1
        inverted = not inverted
        net = target.findITerm("QN").getNet()
        where = target.getName()

    # Name the chain's clock
    if len(clocks) != 1:
        fail(f"chain {index} takes its clock from {sorted(clocks)}")
    root, flipped = clocks.pop()
    if flipped:
        fail(f"chain {index} is clocked by an inverted {root}")
    if root.startswith("port "):
        clock = root[5:]
    elif root in phases:
        clock = phases[root]
    else:
        fail(f"chain {index} is clocked from {root}, which has no shift clock in {shift_sdc or 'the constraints'}")
    if len(enables) != 1:
        fail(f"chain {index} takes its scan enable from {sorted(enables)}")
    # A register's QN needs one inversion on the way to SE
    enable, enable_inverted = enables.pop()
    if enable_inverted != enable.endswith("/QN"):
        fail(f"chain {index} takes an inverted scan enable from {enable}")
    chains.append({"index": index, "stop": stop, "length": length, "clock": clock, "source": root,
                   "enable": enable, "inverted": inverted, "elements": elements})
    print(f"scan_def: chain {index} {length} flops on {clock} from {root}, enable {enable}", flush=True)

if not chains:
    fail("no scan_in ports")
chains.sort(key=lambda chain: chain["index"])
indices = [chain["index"] for chain in chains]
if indices != list(range(len(chains))):
    fail(f"chain ports are not numbered 0 to {len(chains) - 1}")

# Write the chains, one partition for each clock
with open(output, "w") as stream:
    stream.write(f"# Scan chains of {block.getName()}, written by flow/scan_def.py from {os.environ['STAGE_INPUT']}\n")
    stream.write("# Each partition is named after the clock that shifts its chains. A chain's length is its MAXBITS.\n")
    stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
    stream.write(f"DESIGN {block.getName()} ;\n")
    stream.write(f"UNITS DISTANCE MICRONS {block.getDbUnitsPerMicron()} ;\n")
    stream.write("PROPERTYDEFINITIONS\n")
    stream.write(f"  DESIGN SCAN_ENABLE STRING \"{enable_port}\" ;\n")
    stream.write("  DESIGN SCAN_ENABLE_ACTIVE STRING \"high\" ;\n")
    for name in ("TEST_MODE", "TEST_CLOCK"):
        value = os.environ.get(name)
        if value:
            stream.write(f"  DESIGN {name} STRING \"{value}\" ;\n")
    stream.write("END PROPERTYDEFINITIONS\n\n")
    stream.write(f"SCANCHAINS {len(chains)} ;\n")
    for chain in chains:
        stream.write(f"# chain {chain['index']}: {chain['length']} flops, clock {chain['clock']} from {chain['source']}, "
                     f"scan enable from {chain['enable']}, {'inverting' if chain['inverted'] else 'not inverting'}\n")
        stream.write(f"- chain{chain['index']}\n")
        stream.write(f"  + PARTITION {chain['clock']} MAXBITS {chain['length']}\n")
        stream.write(f"  + START PIN scan_in[{chain['index']}]\n")
        stream.write("  + ORDERED\n")
        for name, pin_in, pin_out, bits in chain["elements"]:
            stream.write(f"    {name} ( IN {pin_in} ) ( OUT {pin_out} )")
            stream.write(f" ( BITS {bits} )\n" if bits != 1 else "\n")
        stream.write(f"  + STOP PIN {chain['stop']} ;\n")
    stream.write("END SCANCHAINS\n\nEND DESIGN\n")

lengths_written = [chain["length"] for chain in chains]
print(f"scan_def: wrote {len(chains)} chains of {min(lengths_written)} to {max(lengths_written)} flops to {output}")
