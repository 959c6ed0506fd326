#!/usr/bin/env python3
"""Staggered-shift scan simulation"""
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_sim_harness.cpp"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

TILE_MODULE = "fpc_tile"
TOP_MODULE = "fpc_top"
TILES = ["u_tile_w0", "u_tile_w1", "u_tile_w2", "u_tile_w3", "u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3"]
CHAINS_TILE = 8
CHAINS_TOP = 6
CONTROLLER = "u_test_clock_ctrl"
# Left out of scan by the flow: the test clock controller, and the reset synchronizer, whose first
# stage must see only rst_n
UNSCANNED = re.compile(r"^(u_test_clock_ctrl|u_reset_ctrl\.u_sync)[./]")
INITIAL_STATES = ["zeros", "ones", "random"]

LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")

STARTED = time.monotonic()


def say(text):
    print(f"scan_sim: {text} ({time.monotonic() - STARTED:.0f} s)", flush=True)


def stop(text):
    print(f"FAIL {text}", flush=True)
    print("scan_sim: FAIL", flush=True)
    sys.exit(1)


def run(command, log, what, timeout=7200):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            stop(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            stop(f"{what}: no result after {timeout} s, log {log}")
    if result.returncode != 0:
        print("".join(open(log, errors="replace").readlines()[-30:]), end="")
        stop(f"{what}: exit status {result.returncode}, log {log}")
    return time.monotonic() - started


class TraceError(Exception):
    pass


# Netlist preparation

def netlist(path, out, name):
    if not path:
        stop(f"no {name} netlist given")
    source = Path(path).resolve()
    if not source.is_file():
        stop(f"{name} netlist {path} does not exist")
    if source.suffix != ".odb":
        return source
    target = out / f"{name}.v"
    script = out / f"{name}_write.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    seconds = run(["openroad", "-exit", "-no_init", "-threads", "2", script], out / f"{name}_write.log",
                  f"write the {name} netlist")
    say(f"wrote {target} from {source} in {seconds:.0f} s")
    return target


def module_names(path):
    with open(path, errors="replace") as stream:
        return [match.group(1) for match in re.finditer(r"^\s*module\s+\\?([^\s(;]+)", stream.read(), re.M)]


def library_files(flavors):
    files = []
    for flavor in sorted(flavors):
        for pattern in LIBRARIES:
            path = PLATFORM / "lib" / "NLDM" / pattern.format(vt=FLAVORS[flavor])
            if not path.is_file():
                stop(f"missing Liberty file {path}")
            files.append(path)
    return files


def read_design(netlists, top, out):
    defined = defaultdict(list)
    for path in netlists:
        for name in module_names(path):
            defined[name].append(path.name)
    repeated = {name: files for name, files in defined.items() if len(files) > 1}
    if repeated:
        stop(f"modules defined more than once: {repeated}")
    if top not in defined:
        stop(f"no module {top} in {[str(path) for path in netlists]}")
    if top == TOP_MODULE and TILE_MODULE not in defined:
        stop(f"no module {TILE_MODULE} in the netlists")

    script = out / "design.ys"
    lines = [f"read_liberty -lib {path}" for path in library_files(FLAVORS)]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [f"hierarchy -top {top}", f"write_json {out / 'design.json'}"]
    script.write_text("\n".join(lines) + "\n")
    seconds = run(["yosys", "-q", "-s", script], out / "design.log", "read the netlists")
    say(f"read {', '.join(str(path) for path in netlists)} in {seconds:.0f} s")
    with open(out / "design.json") as stream:
        return json.load(stream)["modules"]


# Scan definitions

SCAN_CHAIN = re.compile(r"^- (\S+)\s+(.*?);", re.M | re.S)
ELEMENT = re.compile(r"(\S+) \( IN (\S+) \) \( OUT (\S+) \)(?: \( BITS (\d+) \))?")


def plain_name(name):
    return name.replace("\\", "")


def read_scan_def(path, design):
    if not path:
        stop(f"no scan definition given for {design}")
    source = Path(path)
    if not source.is_file():
        stop(f"scan definition {path} does not exist")
    text = source.read_text()
    found = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not found or found.group(1) != design:
        stop(f"{path} does not define the scan chains of {design}")
    properties = dict(re.findall(r"^\s*DESIGN (\S+) STRING \"([^\"]*)\" ;", text, re.M))
    section = re.search(r"^SCANCHAINS (\d+) ;\n(.*?)^END SCANCHAINS", text, re.M | re.S)
    if not section:
        stop(f"no SCANCHAINS section in {path}")
    chains = {}
    for name, body in SCAN_CHAIN.findall(re.sub(r"^#.*\n", "", section.group(2), flags=re.M)):
        start = re.search(r"\+ START PIN scan_in\[(\d+)\]", body)
        stop_pin = re.search(r"\+ STOP PIN scan_out\[(\d+)\]", body)
        partition = re.search(r"\+ PARTITION (\S+) MAXBITS (\d+)", body)
        ordered = body.split("+ ORDERED", 1)
        if not (start and stop_pin and partition and len(ordered) == 2):
            stop(f"chain {name} of {path} lacks a START PIN, STOP PIN, PARTITION with MAXBITS or ORDERED list")
        index = int(start.group(1))
        if index in chains:
            stop(f"{path} defines chain scan_in[{index}] twice")
        chains[index] = {
            "name": name, "stop": int(stop_pin.group(1)), "clock": partition.group(1),
            "length": int(partition.group(2)),
            "elements": [(plain_name(element), pin_in, pin_out, int(bits or 1))
                         for element, pin_in, pin_out, bits in ELEMENT.findall(ordered[1].split("+ STOP")[0])]}
    if len(chains) != int(section.group(1)):
        stop(f"{path} announces {section.group(1)} chains and defines {len(chains)}")
    say(f"read {len(chains)} chain definitions of {design} from {path}")
    return properties, chains


# Hold each defined chain to the one traced in the netlist
def compare_definition(index, defined, traced):
    if defined is None:
        return "no definition"
    if defined["stop"] != index:
        return f"defined to end at scan_out[{defined['stop']}]"
    elements = defined["elements"]
    counted = sum(bits for *_, bits in elements)
    if counted != defined["length"]:
        return f"MAXBITS {defined['length']} but its elements hold {counted} flops"
    if defined["length"] != traced["length"]:
        return f"defined with {defined['length']} flops, the netlist has {traced['length']}"
    for position, (want, have) in enumerate(zip(elements, traced["elements"])):
        if want != have:
            return f"element {position} is {' '.join(map(str, want))} in the definition, {' '.join(map(str, have))} in the netlist"
    if len(elements) != len(traced["elements"]):
        return f"{len(elements)} elements defined, {len(traced['elements'])} in the netlist"
    return None


def definition_row(clock, level):
    if level == "tile":
        return 0 if clock == "clk" else None
    found = re.match(r"^shift_ph([0-3])$", clock)
    return int(found.group(1)) if found else None


# Chain tracing

class Module:
    def __init__(self, name, data):
        self.name = name
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.names = {}
        for net, info in data["netnames"].items():
            wide = len(info["bits"]) > 1
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and (bit not in self.names or not info["hide_name"]):
                    self.names[bit] = f"{net}[{index + info.get('offset', 0)}]" if wide else net
        for port, info in self.ports.items():
            for position, bit in enumerate(info["bits"]):
                if not isinstance(bit, int):
                    continue
                if info["direction"] == "input":
                    self.drivers[bit] = ("port", port, self.declared(info, position))
                else:
                    self.outputs[bit].append((port, self.declared(info, position)))
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell, pin, index)
                    else:
                        self.loads[bit].append((cell, pin, index))

    @staticmethod
    def declared(info, position):
        if info.get("upto"):
            position = len(info["bits"]) - 1 - position
        return position + info.get("offset", 0)

    def kind(self, cell):
        return self.cells[cell]["type"]

    def pin_bit(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or index >= len(bits):
            return None
        return bits[index]

    def port_bit(self, port, index):
        info = self.ports.get(port)
        if info is None:
            return None
        for position, bit in enumerate(info["bits"]):
            if self.declared(info, position) == index:
                return bit
        return None

    def single_output(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        return self.pin_bit(cell, outputs[0]) if len(outputs) == 1 else None

    def single_input(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        return self.pin_bit(cell, inputs[0]) if len(inputs) == 1 else None

    def net(self, bit):
        return self.names.get(bit, f"net {bit}") if isinstance(bit, int) else f"constant {bit}"

    # Collect the scan inputs and scan_out bits that a net reaches through buffers and inverters
    def sinks(self, bit, inverted):
        found = []
        pending = [(bit, inverted)]
        seen = set()
        while pending:
            net, flipped = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, index in self.outputs.get(net, []):
                if port == "scan_out":
                    found.append(("port", port, index, flipped))
            for cell, pin, index in self.loads.get(net, []):
                kind = self.kind(cell)
                if SCAN_FLOP.match(kind):
                    if pin == "SI":
                        found.append(("flop", cell, 0, flipped))
                elif kind == TILE_MODULE:
                    if pin == "scan_in":
                        found.append(("tile", cell, index, flipped))
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    after = self.single_output(cell)
                    if isinstance(after, int):
                        pending.append((after, flipped ^ bool(INVERTER.match(kind))))
        return found

    # Follow a net back through buffers and inverters to what drives it
    def source(self, bit):
        inverted = False
        for _ in range(256):
            if not isinstance(bit, int):
                return (f"constant {bit}", inverted)
            driver = self.drivers.get(bit)
            if driver is None:
                return (f"undriven {self.net(bit)}", inverted)
            if driver[0] == "port":
                return (f"port {driver[1]}", inverted)
            cell = driver[0]
            kind = self.kind(cell)
            if BUFFER.match(kind) or INVERTER.match(kind):
                inverted ^= bool(INVERTER.match(kind))
                bit = self.single_input(cell)
                continue
            return (f"{cell}/{driver[1]}", inverted)
        return ("a buffer loop", inverted)


def describe(sink):
    kind, name, index, _ = sink
    if kind == "flop":
        return f"{name}/SI"
    return f"{name}/scan_in[{index}]" if kind == "tile" else f"port {name}[{index}]"


# Walk one chain from scan_in[index] to scan_out[index]
def walk(module, index, taken, tile_chains):
    bit = module.port_bit("scan_in", index)
    if not isinstance(bit, int):
        raise TraceError(f"scan_in[{index}] is missing or tied")
    flops = []
    tiles = []
    elements = []
    length = 0
    inverted = False
    where = f"scan_in[{index}]"
    for _ in range(len(module.cells) + 2):
        found = module.sinks(bit, inverted)
        if not found:
            raise TraceError(f"{where} reaches no scan input and no scan_out after {length} flops "
                             f"({module.net(bit)})")
        if len(found) > 1:
            raise TraceError(f"{where} forks to {', '.join(describe(sink) for sink in found[:4])}")
        kind, name, position, inverted = found[0]
        if kind == "port":
            if position != index:
                raise TraceError(f"{where} reaches scan_out[{position}] after {length} flops")
            return {"length": length, "inverted": inverted, "flops": flops, "tiles": tiles, "elements": elements}
        if kind == "tile":
            inner = tile_chains.get(position)
            if inner is None:
                raise TraceError(f"{where} enters {name}/scan_in[{position}], whose tile chain cannot be traced")
            tiles.append((name, position))
            elements.append((name, f"scan_in[{position}]", f"scan_out[{position}]", inner["length"]))
            length += inner["length"]
            inverted ^= inner["inverted"]
            bit = module.pin_bit(name, "scan_out", position)
            where = f"{name}/scan_out[{position}]"
            if not isinstance(bit, int):
                raise TraceError(f"{where} is not connected")
            continue
        if name in taken:
            raise TraceError(f"{where} reaches {name} after {length} flops, but it is already on chain "
                             f"{taken[name]}")
        taken[name] = index
        flops.append(name)
        elements.append((name, "SI", "QN", 1))
        length += 1
        inverted = not inverted
        bit = module.pin_bit(name, "QN")
        where = name
        if not isinstance(bit, int):
            raise TraceError(f"QN of {name} is not connected")
    raise TraceError(f"scan_in[{index}] does not end")


# A root on a QN pin needs one inversion on the way to SE
def inverting(root, inverted):
    return inverted != root.endswith("/QN")


def enable_sources(module, flops):
    roots = defaultdict(int)
    for flop in flops:
        roots[module.source(module.pin_bit(flop, "SE"))] += 1
    return roots


def trace_tile(module):
    chains = {}
    errors = {}
    taken = {}
    for index in range(CHAINS_TILE):
        try:
            chains[index] = walk(module, index, taken, {})
        except TraceError as error:
            errors[index] = str(error)
    problems = []

    # Check that every flop is a scan flop on a chain
    scan = [cell for cell in module.cells if SCAN_FLOP.match(module.kind(cell))]
    loose = [cell for cell in scan if cell not in taken]
    plain = [cell for cell in module.cells if PLAIN_FLOP.match(module.kind(cell))]
    if loose:
        problems.append(f"{module.name}: {len(loose)} scan flops on no chain, first {loose[0]}")
    if plain:
        problems.append(f"{module.name}: {len(plain)} flops or latches without scan, first {plain[0]}")

    # Check that every chain flop shifts on scan_en
    roots = enable_sources(module, taken)
    for (root, inverted), count in sorted(roots.items()):
        say(f"{module.name}: {count} chain flops take SE from {'inverted ' if inverted else ''}{root}")
        if root != "port scan_en" or inverting(root, inverted):
            problems.append(f"{module.name}: {count} chain flops take SE from {root}, not from port scan_en")
    say(f"{module.name}: {len(scan)} scan flops, {len(taken)} on chains")
    return chains, errors, problems


def trace_top(module, tile_chains, tile_errors):
    chains = {}
    errors = {}
    taken = {}
    total = len(TILES) * CHAINS_TILE + CHAINS_TOP
    for index in range(total):
        try:
            chain = walk(module, index, taken, tile_chains)
        except TraceError as error:
            errors[index] = str(error)
            continue
        expected = [(TILES[index // CHAINS_TILE], index % CHAINS_TILE)] if index < len(TILES) * CHAINS_TILE else []
        if chain["tiles"] != expected:
            errors[index] = f"passes {chain['tiles'] or 'no tile'}, expected {expected or 'no tile'}"
            continue
        chains[index] = chain
    for index, text in sorted(tile_errors.items()):
        say(f"{TILE_MODULE} chain {index} cannot be traced: {text}")
    problems = []

    # Check that only the test clock controller and the reset synchronizer hold flops without scan
    scan = [cell for cell in module.cells if SCAN_FLOP.match(module.kind(cell))]
    loose = [cell for cell in scan if cell not in taken]
    plain = [cell for cell in module.cells
             if PLAIN_FLOP.match(module.kind(cell)) and not UNSCANNED.match(cell)]
    if loose:
        problems.append(f"{module.name}: {len(loose)} scan flops on no chain, first {loose[0]}")
    if plain:
        problems.append(f"{module.name}: {len(plain)} flops or latches without scan outside the test clock "
                        f"controller and the reset synchronizer, first {plain[0]}")

    # Check that the top's chain flops and every tile shift on the controller's shift enable
    roots = enable_sources(module, taken)
    for tile in TILES:
        if tile not in module.cells:
            problems.append(f"{module.name}: no tile instance {tile}")
            continue
        roots[module.source(module.pin_bit(tile, "scan_en"))] += 1
    for (root, inverted), count in sorted(roots.items()):
        say(f"{module.name}: {count} chain flops and tile scan_en pins take their shift enable from "
            f"{'inverted ' if inverted else ''}{root}")
    if len(roots) != 1:
        problems.append(f"{module.name}: shift enables come from {len(roots)} sources")
    for root, inverted in roots:
        if inverting(root, inverted) or not re.match(rf"^{CONTROLLER}[./]", root):
            problems.append(f"{module.name}: shift enable from {'inverted ' if inverted else ''}{root}, "
                            f"not from {CONTROLLER}")
    say(f"{module.name}: {len(scan)} scan flops, {len(taken)} on chains, {len(plain)} plain flops outside "
        f"the test clock controller and the reset synchronizer")
    return chains, errors, problems


# Cell models

STATETABLE = "CLKENASE,IQ:LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


def liberty_cell(flavor, name):
    path = PLATFORM / "lib" / "NLDM" / LIBRARIES[3].format(vt=FLAVORS[flavor])
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


# The kit's clock gate is a statetable cell, which read_liberty skips. Write
# it by hand after checking that the Liberty describes the same latch.
def clock_gate_model(kind):
    text = liberty_cell(FLAVOR.search(kind).group(1), kind)
    if text is None:
        stop(f"no Liberty cell {kind}")
    table = re.search(r'statetable\s*\(([^)]*)\)\s*{\s*\\?\s*table\s*:\s*"([^"]*)"', text)
    found = "".join(re.sub(r'[\s"\\]', "", table.group(1) + ":" + table.group(2)).split()) if table else ""
    if ("latch_posedge_precontrol" not in text or 'state_function : "CLK & IQ"' not in text
            or found != STATETABLE):
        stop(f"{kind} is not the expected latch-based clock gate, no model written")
    return (f"module {kind}(CLK, ENA, SE, GCLK);\n"
            "  input CLK, ENA, SE;\n"
            "  output GCLK;\n"
            "  reg IQ;\n"
            "  always_latch if (!CLK) IQ = ENA | SE;\n"
            "  assign GCLK = CLK & IQ;\n"
            "endmodule\n")


# Prove each Liberty model equal to the kit's own Verilog model of the same function
def compare_models(generated, out):
    kit = ""
    for path in sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" not in path.name:
            kit += path.read_text(errors="replace")
    references = {match.group(1): re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S)
                  for match in re.finditer(r"^module (\S+?)\s*\(.*?^endmodule", kit, re.M | re.S)}
    sources = []
    steps = []
    for kind, body in sorted(generated.items()):
        reference = references.get(FLAVOR.sub("_ASAP7_75t_R", kind))
        if reference is None:
            continue
        name = re.sub(r"\W", "_", kind)
        kit_kind = FLAVOR.sub("_ASAP7_75t_R", kind)
        sources.append(body.replace(f"module {kind}(", f"module model_{name}(", 1))
        sources.append(reference.replace(f"module {kit_kind}", f"module kit_{name}", 1) + "\n")
        steps += [f"miter -equiv -flatten -make_assert kit_{name} model_{name} miter_{name}",
                  f"sat -verify -prove-asserts miter_{name}"]
    (out / "model_check.v").write_text("".join(sources))
    script = [f"read_verilog {out / 'model_check.v'}", "proc"] + steps
    (out / "model_check.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-s", out / "model_check.ys"], out / "model_check.log",
        "compare the cell models with the kit's Verilog models")
    return len(steps) // 2


def write_models(modules, design, out):
    used = defaultdict(int)
    connected = defaultdict(int)
    for name in design:
        for info in modules[name]["cells"].values():
            if info["type"] not in design:
                used[info["type"]] += 1
                connected[info["type"]] += bool(info["connections"])
    flavors = {FLAVOR.search(kind).group(1) for kind in used if FLAVOR.search(kind)}

    script = out / "models.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in library_files(flavors)]
    lines.append(f"write_verilog -noattr {out / 'liberty_models.v'}")
    script.write_text("\n".join(lines) + "\n")
    seconds = run(["yosys", "-q", "-s", script], out / "models.log", "write the cell models")
    text = (out / "liberty_models.v").read_text()
    generated = {match.group(1): match.group(0)
                 for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S)}

    models = []
    for kind in sorted(used):
        if kind in generated:
            body = generated[kind]
            for port in re.findall(r"^\s*output (?:\[[^\]]*\] )?(\S+);", body, re.M):
                if not re.search(rf"(assign {re.escape(port)} =|\b{re.escape(port)} <=)", body):
                    stop(f"the model of {kind} leaves {port} undriven")
            models.append(body)
        elif CLOCK_GATE.match(kind):
            models.append(clock_gate_model(kind))
        elif connected[kind] == 0:
            models.append(f"module {kind};\nendmodule\n")
        else:
            stop(f"no simulation model for {kind} ({used[kind]} instances)")
    path = out / "cell_models.v"
    path.write_text("".join(models))
    checked = compare_models({kind: generated[kind] for kind in used if kind in generated}, out)
    say(f"wrote {len(models)} cell models in {seconds:.0f} s, {checked} of them proven equal to the kit's "
        f"Verilog models")
    return path


# Simulation

def build(netlists, models, top, out, vcd, jobs):
    name = "vcd" if vcd else "check"
    folder = out / f"obj_{name}"
    defines = ["-DSCAN_TOP"] if top == TOP_MODULE else []
    options = []
    if vcd:
        defines.append("-DSCAN_VCD")
        options += ["--trace", "--trace-underscore"]

    # Verilate the tile once for all eight instances
    if top == TOP_MODULE:
        config = out / "hierarchy.vlt"
        config.write_text(f'`verilator_config\nhier_block -module "{TILE_MODULE}"\n')
        options += ["--hierarchical", config]

    command = ["verilator", "--cc", "--exe", "--build", "-j", jobs, "--top-module", top, "--prefix", "Vdut",
               "-Mdir", folder, "-o", "scan_sim", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-CFLAGS", " ".join(["-std=c++17"] + defines), *options, models, *netlists, HARNESS]
    say(f"building the {name} simulation in {folder}")
    seconds = run(command, out / f"build_{name}.log", "Verilator build")
    say(f"built in {seconds:.0f} s")
    return folder / "scan_sim"


CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) row (\d+) compared (\d+) mismatches (\d+) first (-?\d+) "
                        r"stray (\d+)(?: at (.*?))? (PASS|FAIL)$")


def simulate(binary, chain_file, state, seed, log, extra=()):
    command = [str(part) for part in [binary, "--chains", chain_file, "--init", state, "--seed", seed, *extra]]
    started = time.monotonic()
    results = {}
    verdict = None
    problems = []
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                results[int(match.group(1))] = match
            elif line in ("harness: PASS", "harness: FAIL"):
                verdict = line.split()[-1]
            elif line.startswith("harness: "):
                print(f"  {state}: {line[9:]}", flush=True)
            elif line.startswith("FAIL "):
                problems.append(line[5:])
            else:
                problems.append(f"unexpected output: {line}")
        status = process.wait()
    if verdict is None:
        problems.append(f"the harness stopped without a verdict, exit status {status}")
    elif (verdict == "PASS") != (status == 0):
        problems.append(f"the harness said {verdict} with exit status {status}")
    return results, problems, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Staggered-shift scan simulation")
    parser.add_argument("--tile", help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top netlist or database, simulated with the tile for every instance")
    parser.add_argument("--tile-def", help="scan definitions of the tile (DEF SCANCHAINS)")
    parser.add_argument("--top-def", help="scan definitions of the top, with --top")
    parser.add_argument("--out", help="build folder, default build/scansim/tile or build/scansim/top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--vcd", type=int, metavar="SHIFTS", help="also write a VCD of this many shift cycles")
    args = parser.parse_args()

    level = "top" if args.top else "tile"
    out = Path(args.out or ROOT / "build" / "scansim" / level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    say(f"{level} level, build folder {out}")

    # Read the netlists
    netlists = [netlist(args.tile, out, "tile")]
    if args.top:
        netlists.insert(0, netlist(args.top, out, "top"))
    top = TOP_MODULE if args.top else TILE_MODULE
    modules = read_design(netlists, top, out)

    # Read the scan definitions, which the simulation takes its chains from
    tile_properties, tile_defined = read_scan_def(args.tile_def, TILE_MODULE)
    properties, defined = (read_scan_def(args.top_def, TOP_MODULE) if args.top
                           else (tile_properties, tile_defined))

    # Trace every chain
    tile_chains, tile_errors, problems = trace_tile(Module(TILE_MODULE, modules[TILE_MODULE]))
    for index, chain in tile_chains.items():
        difference = compare_definition(index, tile_defined.get(index), chain)
        if difference:
            tile_errors[index] = f"{TILE_MODULE} definition of chain {index}: {difference}"
    for index in tile_errors:
        tile_chains.pop(index, None)
    if args.top:
        chains, errors, more = trace_top(Module(TOP_MODULE, modules[TOP_MODULE]), tile_chains, tile_errors)
        problems += more
        total = len(TILES) * CHAINS_TILE + CHAINS_TOP
        for index, chain in list(chains.items()):
            difference = compare_definition(index, defined.get(index), chain)
            if difference:
                errors[index] = f"definition: {difference}"
                del chains[index]
    else:
        chains, errors = tile_chains, tile_errors
        total = CHAINS_TILE
    if sorted(defined) != list(range(total)):
        problems.append(f"the definitions hold chains {sorted(defined)[:4]}..., not 0 to {total - 1}")

    # Take each chain's phase and length from its definition
    rows = {}
    for index in range(total):
        clock = defined[index]["clock"] if index in defined else None
        rows[index] = definition_row(clock, level) if clock else 0
        if clock and rows[index] is None:
            errors[index] = f"definition names clock {clock}, which is no shift clock of the {level}"
            chains.pop(index, None)
            rows[index] = 0
    if properties.get("SCAN_ENABLE") != "scan_en":
        problems.append(f"the definitions name scan enable {properties.get('SCAN_ENABLE')}, "
                        f"and the simulation drives scan_en")
    for index in sorted(errors):
        say(f"chain {index} fails: {errors[index]}")
    lengths = [chain["length"] for chain in chains.values()]
    if lengths:
        say(f"traced {len(chains)} of {len(rows)} chains, {min(lengths)} to {max(lengths)} flops")
    else:
        say(f"traced none of {len(rows)} chains")
    chain_file = out / "chains.txt"
    chain_file.write_text("".join(f"{index} {defined[index]['length']} {int(chains[index]['inverted'])} "
                                  f"{rows[index]}\n" for index in sorted(chains)))

    # Build and run from three initial states
    results = {}
    failures = list(problems)
    if chains:
        design = {name for name, data in modules.items() if not data["attributes"].get("blackbox")}
        models = write_models(modules, design, out)
        binary = build(netlists, models, top, out, None, args.jobs)
        for state in INITIAL_STATES:
            say(f"simulating from {state}")
            results[state], trouble, seconds = simulate(binary, chain_file, state, args.seed,
                                                        out / f"sim_{state}.log")
            failures += [f"{state}: {text}" for text in trouble]
            say(f"{state} run took {seconds:.0f} s")
        if args.vcd:
            binary = build(netlists, models, top, out, True, args.jobs)
            path = out / "shift.vcd"
            say(f"recording {args.vcd} shift cycles after a full load")
            recorded, trouble, seconds = simulate(binary, chain_file, "random", args.seed, out / "sim_vcd.log",
                                                  ["--vcd", path, "--vcd-shifts", args.vcd])
            failures += [f"vcd: {text}" for text in trouble]
            failures += [f"vcd: chain {index} {match.group(0)}" for index, match in recorded.items()
                         if match.group(9) != "PASS"]
            size = path.stat().st_size if path.is_file() else 0
            say(f"VCD in {path}, {size / 1e6:.1f} MB, run took {seconds:.0f} s")
            if size == 0:
                failures.append(f"vcd: no file {path}")

    # Report every chain
    passed = 0
    for index in sorted(rows):
        label = f"chain {index} row {rows[index]}"
        if index < len(TILES) * CHAINS_TILE and args.top:
            label += f" {TILES[index // CHAINS_TILE]}/scan_in[{index % CHAINS_TILE}]"
        if index in errors:
            print(f"FAIL {label}: {errors[index]}")
            continue
        chain = chains[index]
        verdicts = []
        good = True
        for state in INITIAL_STATES:
            match = results.get(state, {}).get(index)
            if match is None:
                verdicts.append(f"{state} no result")
                good = False
                continue
            state_good = match.group(9) == "PASS" and int(match.group(2)) == chain["length"]
            text = f"{state} {match.group(9)}"
            if int(match.group(5)):
                text += f" ({match.group(5)} of {match.group(4)} bits wrong from shift {match.group(6)})"
            if int(match.group(7)):
                text += f" ({match.group(7)} outputs off phase, first {match.group(8)})"
            verdicts.append(text)
            good = good and state_good
        line = (f"{label} length {chain['length']} inverted {int(chain['inverted'])}: "
                f"{', '.join(verdicts)}")
        print(f"{'PASS' if good else 'FAIL'} {line}")
        passed += good
    for text in failures:
        print(f"FAIL {text}")
    failed = len(rows) - passed + len(failures)
    print(f"{passed} passed, {failed} failed")
    verdict = "PASS" if failed == 0 else "FAIL"
    say(verdict)
    print(f"scan_sim: {verdict}", flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
