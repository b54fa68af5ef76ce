#!/usr/bin/env python3
"""Scan chains of a beam_search_decoder netlist: traced, then shifted in Verilator or Icarus Verilog."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
AUDIO_CHAIN = 15
MIN_COMPARED = 64
MARGIN = 160

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
MACRO_MODELS = {
    "fakeram7_64x256": os.path.join(ROOT, "models", "fakeram7_64x256.v"),
    "fakeram7_128x64": os.path.join(ROOT, "models", "fakeram7_128x64.v"),
    "fakeram_256x128": os.path.join(ROOT, "tb", "unit", "traceback_ram.v"),
}
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])|(\S)"
)


class ParseError(Exception):
    pass


running = []


def fail(message):
    for process in running:
        process.kill()
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# Cell models
def kit_ports(kit_dir):
    ports = {}
    for name in KIT_MODELS:
        path = os.path.join(kit_dir, name)
        if not os.path.exists(path):
            fail(f"kit model {path} is missing")
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            ports[match.group(1)] = [(port, direction.get(port)) for port in order]
    return ports


def macro_ports(path):
    text = open(path).read()
    return {name: direction for direction, name in re.findall(r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)}


# Netlist
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punctuation, other = match.groups()
        if other:
            raise ParseError(f"unexpected character {other!r}")
        yield escaped or word or constant or number or punctuation


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        stream = list(tokens(path))
        self.stream = stream
        self.position = 0
        self.parse()
        del self.stream

    def next(self):
        if self.position >= len(self.stream):
            raise ParseError("unexpected end of file")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ParseError(f"expected {token!r}, found {found!r} at token {self.position}")

    def parse(self):
        self.expect("module")
        self.module = self.next()
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                if len(left) != len(right):
                    raise ParseError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(token)
        if self.peek() is not None:
            raise ParseError("more than one module in the netlist")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.next()
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"bad declaration of {name}")

    def reference(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"bad concatenation near {separator!r}")
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"const{digit}" for digit in digits]
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if int(index) >= low else 1
                return [f"{token}[{bit}]" for bit in range(int(index), low + step, step)]
            self.expect("]")
            return [f"{token}[{index}]"]
        if token in self.widths:
            high, low = self.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()
                self.expect("(")
                if self.peek() == ")":
                    bits = []
                else:
                    bits = self.reference()
                self.expect(")")
                pins[pin] = bits
                separator = self.next()
                if separator == ")":
                    break
                if separator != ",":
                    raise ParseError(f"bad pin list of {name}")
        self.expect(";")
        if name in self.instances:
            raise ParseError(f"instance {name} twice")
        self.instances[name] = (cell, pins)


# Connectivity
class Design:
    def __init__(self, netlist, cell_ports, macros):
        self.netlist = netlist
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.problems = []
        self.contended = defaultdict(list)
        self.roots = {}
        for name, direction in netlist.ports.items():
            for bit in self.bits(name):
                if direction == "input":
                    self.drive(bit, ("port", bit))
        for name, (cell, pins) in netlist.instances.items():
            if cell in macros:
                directions = macros[cell]
            elif cell in cell_ports:
                directions = dict(cell_ports[cell])
            else:
                self.problems.append(f"no model for cell {cell} ({name})")
                continue
            self.cells[name] = cell
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    self.problems.append(f"cell {cell} has no pin {pin} ({name})")
                    continue
                for bit in bits:
                    if direction == "output":
                        self.drive(bit, (name, pin))
                    else:
                        self.loads[bit].append((name, pin))
        for index, (left, right) in enumerate(netlist.assigns):
            name = f"assign {left}"
            self.cells[name] = "assign"
            netlist.instances[name] = ("assign", {"A": [right], "Y": [left]})
            self.drive(left, (name, "Y"))
            self.loads[right].append((name, "A"))

    def bits(self, name):
        if name in self.netlist.widths:
            high, low = self.netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def drive(self, net, driver):
        if net in self.drivers:
            self.contended[net].append(driver)
        else:
            self.drivers[net] = driver

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return bits[0] if bits else None

    def kind(self, instance):
        cell = self.cells[instance]
        if cell == "assign" or cell.startswith(("BUF", "HB")):
            return "buffer"
        if cell.startswith(("INV", "CKINV")):
            return "inverter"
        if cell.startswith("SDFH"):
            return "scan"
        if cell.startswith("DFF") or cell in MACRO_MODELS:
            return "register"
        if cell.startswith("ICG"):
            return "gate"
        return "logic"

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        start = net
        if start in self.roots:
            return self.roots[start]
        seen = set()
        root = None
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = f"undriven net {net}"
                break
            if driver[0] == "port":
                root = driver[1]
                break
            kind = self.kind(driver[0])
            if kind in ("buffer", "inverter"):
                net = self.pin(driver[0], "A")
            elif kind == "gate":
                net = self.pin(driver[0], "CLK")
            else:
                root = f"{self.cells[driver[0]]} {driver[0]}"
                break
        self.roots[start] = root
        return root

    # Port behind a net through buffers alone, with the inversion count
    def buffered_port(self, net):
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return driver[1], inversions
            kind = self.kind(driver[0])
            if kind not in ("buffer", "inverter"):
                return f"{self.cells[driver[0]]} {driver[0]}", inversions
            inversions += kind == "inverter"
            net = self.pin(driver[0], "A")
        return None, inversions

    # One chain, from scan_out back to scan_in. A net with more than one
    # driver is followed through each of them, so that the chain is still
    # measured while the contention is reported.
    def trace(self, chain, net=None, seen=None):
        net = net or f"scan_out[{chain}]"
        seen = seen or set()
        flops = []
        inversions = 0
        contention = []
        while True:
            drivers = [self.drivers[net]] + self.contended[net] if net in self.drivers else []
            if len(drivers) > 1:
                names = ", ".join(self.describe(driver) for driver in drivers)
                contention.append(f"net {net} has {len(drivers)} drivers: {names}")
                best = None
                for driver in drivers:
                    rest = self.trace_from(chain, driver, seen)
                    if best is None or (rest[2] is None and best[2] is not None):
                        best = rest
                more, more_inversions, problem, more_contention = best
                return more + flops[::-1], inversions + more_inversions, problem, contention + more_contention
            if not drivers:
                return flops[::-1], inversions, f"net {net} has no driver", contention
            driver = drivers[0]
            if driver[0] == "port":
                if driver[1] == f"scan_in[{chain}]":
                    return flops[::-1], inversions, None, contention
                return flops[::-1], inversions, f"reaches port {driver[1]}", contention
            instance, pin = driver
            if instance in seen:
                return flops[::-1], inversions, f"loops at {instance}", contention
            seen.add(instance)
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pin(instance, "A")
            elif kind == "scan" and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = self.pin(instance, "SI")
            else:
                return flops[::-1], inversions, f"reaches {self.cells[instance]} {instance} pin {pin}", contention
            if net is None:
                return flops[::-1], inversions, f"open input on {instance}", contention

    def describe(self, driver):
        if driver[0] == "port" or self.cells[driver[0]] == "assign":
            return driver[1] if driver[0] == "port" else driver[0]
        return f"{self.cells[driver[0]]} {driver[0]}"

    def trace_from(self, chain, driver, seen):
        if driver[0] == "port":
            problem = None if driver[1] == f"scan_in[{chain}]" else f"reaches port {driver[1]}"
            return [], 0, problem, []
        instance, pin = driver
        kind = self.kind(instance)
        if kind in ("buffer", "inverter") or (kind == "scan" and pin == "QN"):
            net = self.pin(instance, "SI" if kind == "scan" else "A")
            flops, inversions, problem, contention = self.trace(chain, net, seen | {instance})
            if kind == "scan":
                flops = flops + [instance]
            return flops, inversions + (kind != "buffer"), problem, contention
        return [], 0, f"reaches {self.cells[instance]} {instance} pin {pin}", []

    # Clock domains reaching each net through logic, at most two sources each
    def source_domains(self):
        domains = {}
        for instance in self.cells:
            kind = self.kind(instance)
            if kind in ("scan", "register"):
                cell = self.cells[instance]
                clock_pin = "clk" if cell in MACRO_MODELS else "CLK"
                domains[instance] = self.clock_root(self.pin(instance, clock_pin))
        sources = defaultdict(dict)
        pending = []
        for instance, domain in domains.items():
            for pin, bits in self.netlist.instances[instance][1].items():
                for bit in bits:
                    if self.drivers.get(bit) == (instance, pin):
                        sources[bit].setdefault(domain, set()).add(instance)
                        pending.append(bit)
        while pending:
            net = pending.pop()
            for instance, _ in self.loads.get(net, []):
                if self.kind(instance) not in ("buffer", "inverter", "logic"):
                    continue
                cell, pins = self.netlist.instances[instance]
                merged = {}
                outputs = []
                for pin, bits in pins.items():
                    for bit in bits:
                        if self.drivers.get(bit) == (instance, pin):
                            outputs.append(bit)
                        else:
                            for domain, names in sources.get(bit, {}).items():
                                group = merged.setdefault(domain, set())
                                for name in names:
                                    if len(group) < 2:
                                        group.add(name)
                for bit in outputs:
                    known = sources[bit]
                    grown = False
                    for domain, names in merged.items():
                        group = known.setdefault(domain, set())
                        for name in names:
                            if len(group) < 2 and name not in group:
                                group.add(name)
                                grown = True
                    if grown:
                        pending.append(bit)
        return domains, sources


# Kit models for the L and SL cells: wrappers of the RVT model of the same name
def write_cell_wrappers(path, used, cell_ports):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: L and SL cells as wrappers of the kit's RVT models\n")
        for cell in sorted(used):
            base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            ports = cell_ports[base]
            names = ", ".join(port for port, _ in ports)
            handle.write(f"module {cell} ({names});\n")
            for port, direction in ports:
                handle.write(f"    {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port, _ in ports)
            handle.write(f"    {base} model ({connections});\nendmodule\n\n")


# Liberty models for Verilator
# read_liberty leaves out the clock gates, so they get the kit's function here:
# a latch open while CLK is low, ANDed with CLK. Cells without pins (taps,
# fillers) become empty modules. opt removes the unread second flop that
# read_liberty builds for each flop's inverted state, which shortens the
# build.
def write_liberty_cells(path, used, cell_ports):
    flow_home = os.environ["FLOW_HOME"]
    vts = sorted({VT_SUFFIX.search(cell).group(1) for cell in used})
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in vts:
            pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_{group}_{LIBERTY_VT[vt]}_TT_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files match {pattern}")
            libraries += found
    if shutil.which("yosys") is None:
        fail("yosys not found")
    models = os.path.join(os.path.dirname(path), "liberty_cells.v")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += ["opt -purge", f"write_verilog -noattr {models}"]
    log_path = os.path.join(os.path.dirname(path), "yosys.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(models):
        fail(f"yosys returned {result.returncode}, see {log_path}")
    modeled = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: clock gates and cells without pins, beside the Liberty models\n")
        for cell in sorted(used - modeled):
            ports = cell_ports[cell]
            names = {port for port, _ in ports}
            if not ports:
                handle.write(f"module {cell};\nendmodule\n\n")
            elif cell.startswith("ICG") and names == {"GCLK", "ENA", "SE", "CLK"}:
                handle.write(f"module {cell} (GCLK, ENA, SE, CLK);\n")
                handle.write("    output GCLK;\n    input ENA, SE, CLK;\n    reg enabled;\n")
                handle.write("    always @(CLK or ENA or SE)\n        if (!CLK)\n            enabled = ENA | SE;\n")
                handle.write("    assign GCLK = CLK & enabled;\nendmodule\n\n")
            else:
                fail(f"no Liberty model for {cell}")
    return [models, path]


# Verilator build, started while the chains are traced
def start_verilator(args, sources):
    if shutil.which("verilator") is None:
        fail("verilator not found")
    build = os.path.join(args.work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    # DFG and C++ optimisation are off because they took over half of the
    # build on the placed netlist, and the shift takes seconds without them.
    command = ["verilator", "--binary", "-fno-dfg", "-j", str(args.jobs), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift"] + sources
    log = open(os.path.join(args.work, "verilator.log"), "w")
    running.append(subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT))
    return running[-1], os.path.join(build, "scan_shift")


def finish_verilator(args, build, binary):
    log_path = os.path.join(args.work, "verilator.log")
    try:
        returncode = build.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran over {args.timeout} s, see {log_path}")
    running.remove(build)
    if returncode != 0 or not os.path.exists(binary):
        fail(f"verilator returned {returncode}, see {log_path}")
    return [binary]


def compile_icarus(args, kit_dir, netlist_path):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    sources = [os.path.join(kit_dir, name) for name in KIT_MODELS]
    sources += [os.path.join(args.work, "cell_wrappers.v")]
    sources += list(MACRO_MODELS.values())
    sources += [netlist_path, BENCH]
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "iverilog.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        fail(f"iverilog returned {result.returncode}, see {compile_log}")
    return ["vvp", "-n", binary]


def simulate(args, command, cycles):
    work = args.work
    simulation_log = os.path.join(work, "simulation.log")
    with open(simulation_log, "w") as log:
        try:
            result = subprocess.run(command + [f"+cycles={cycles}", f"+seed={args.seed:x}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran over {args.timeout} s, see {simulation_log}")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} returned {result.returncode}, see {simulation_log}")
    samples = []
    done = False
    for line in open(simulation_log):
        fields = line.split()
        if fields[:1] == ["S"]:
            if len(fields) != 4 or int(fields[1]) != len(samples) or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                fail(f"unparsed bench line: {line.strip()}")
            samples.append((fields[2], fields[3]))
        elif fields[:2] == ["SHIFT", "DONE"]:
            done = True
    if not done or len(samples) != cycles:
        fail(f"bench stopped after {len(samples)} of {cycles} cycles, see {simulation_log}")
    return samples


# Delay and polarity at which scan_out repeats scan_in
def shifted_length(inputs, outputs, limit):
    for delay in range(0, limit + 1):
        for polarity in (0, 1):
            if all(outputs[cycle] == str(int(inputs[cycle - delay]) ^ polarity) for cycle in range(delay, len(outputs))):
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan_shift", help="build folder for the models and logs")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x1D872B41)
    parser.add_argument("--timeout", type=int, default=1500, help="limit in seconds for the build and for the simulation")
    parser.add_argument("--limit", type=int, default=4000, help="longest shift when no chain can be traced")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="verilator with the kit's Liberty models, or icarus with its Verilog models")
    parser.add_argument("--jobs", type=int, default=2, help="threads for the Verilator build")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's cell models are not found")
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f"netlist {args.netlist} is missing")

    # Models and netlist
    cell_ports = kit_ports(kit_dir)
    macros = {name: macro_ports(path) for name, path in MACRO_MODELS.items()}
    try:
        netlist = Netlist(args.netlist)
    except (ParseError, ValueError) as error:
        fail(f"netlist not parsed: {error}")
    used = {cell for cell, _ in netlist.instances.values()}
    for cell in sorted(used):
        if cell in macros:
            continue
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in cell_ports:
            fail(f"no kit model for {cell}")
        cell_ports[cell] = cell_ports[base]
    cells = {cell for cell in used if cell not in macros}
    if args.simulator == "icarus":
        write_cell_wrappers(os.path.join(args.work, "cell_wrappers.v"), {cell for cell in cells if not cell.endswith("_R")}, cell_ports)
    else:
        models = write_liberty_cells(os.path.join(args.work, "liberty_extra.v"), cells, cell_ports)
        build, binary = start_verilator(args, models + list(MACRO_MODELS.values()) + [args.netlist, BENCH])
    design = Design(netlist, cell_ports, macros)
    if design.problems:
        for problem in design.problems[:20]:
            print(f"  {problem}")
        fail(f"{len(design.problems)} connectivity problems")
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances")

    # Chains traced
    expected = {chain: ("audio_clk" if chain == AUDIO_CHAIN else "clk") for chain in range(CHAINS)}
    domains, sources = design.source_domains()
    traced = {}
    errors = defaultdict(list)
    owner = {}
    captures = 0
    for chain in range(CHAINS):
        flops, inversions, problem, contention = design.trace(chain)
        traced[chain] = (flops, inversions % 2)
        errors[chain].extend(contention)
        if problem:
            errors[chain].append(f"broken after {len(flops)} flops from scan_out: {problem}")
        elif not flops:
            errors[chain].append("no flops")
        roots = defaultdict(int)
        for flop in flops:
            roots[domains.get(flop)] += 1
            if flop in owner:
                errors[chain].append(f"{flop} also on chain {owner[flop]}")
            owner[flop] = chain
            port, inversions = design.buffered_port(design.pin(flop, "SE"))
            if port != "scan_en" or inversions % 2:
                errors[chain].append(f"SE of {flop} from {port}")
        for root, count in roots.items():
            if root != expected[chain]:
                errors[chain].append(f"{count} flops clocked from {root}, not {expected[chain]}")
        for position, flop in enumerate(flops):
            domain = domains.get(flop)
            foreign = set()
            for other, names in sources.get(design.pin(flop, "D"), {}).items():
                if other != domain:
                    foreign |= names
            if foreign:
                captures += 1
            if len(foreign) == 1:
                errors[chain].append(f"{flop} is a synchronizer's first stage (D from {next(iter(foreign))})")
            elif foreign and position == len(flops) - 1:
                errors[chain].append(f"ends on {flop}, which captures from {len(foreign)}+ {sorted(foreign)[0]} ...")
    print(f"chain flops that capture from the other clock: {captures}")
    scan_flops = [name for name in design.cells if design.kind(name) == "scan"]
    unstitched = [name for name in scan_flops if name not in owner]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}, unstitched: {len(unstitched)}")
    contended = [net for net, extra in design.contended.items() if extra]
    print(f"nets with more than one driver: {len(contended)}")
    if contended:
        errors["all"].append(f"{len(contended)} nets with more than one driver, such as {contended[0]}")
    if unstitched:
        errors["all"].append(f"{len(unstitched)} scan flops on no chain, such as {unstitched[0]}")

    # Shift
    lengths = [len(flops) for flops, _ in traced.values() if flops]
    cycles = max(lengths) + MARGIN if lengths else args.limit
    print(f"shifting {cycles} cycles")
    if args.simulator == "icarus":
        command = compile_icarus(args, kit_dir, args.netlist)
    else:
        command = finish_verilator(args, build, binary)
    samples = simulate(args, command, cycles)
    limit = cycles - MIN_COMPARED
    rows = []
    for chain in range(CHAINS):
        inputs = [sample[0][CHAINS - 1 - chain] for sample in samples]
        outputs = [sample[1][CHAINS - 1 - chain] for sample in samples]
        flops, parity = traced[chain]
        delay, polarity = shifted_length(inputs, outputs, limit)
        if delay is None:
            unknown = sum(bit not in "01" for bit in outputs[len(flops):])
            errors[chain].append(f"pattern never seen at scan_out within {limit} cycles ({unknown} X or Z samples after {len(flops)} cycles)")
        else:
            if delay == 0:
                errors[chain].append("scan_out follows scan_in with no flop")
            if delay != len(flops) or polarity != parity:
                errors[chain].append(f"shifted length {delay} (inverted {polarity}) against traced {len(flops)} (inverted {parity})")
        roots = sorted({str(domains.get(flop)) for flop in flops})
        rows.append((chain, len(flops), "-" if delay is None else delay, "/".join(roots) or "-", "FAIL" if errors[chain] else "pass"))

    print(f"{'chain':>5} {'traced':>7} {'shifted':>8}  {'clock':<10} result")
    for chain, length, delay, roots, result in rows:
        print(f"{chain:>5} {length:>7} {delay:>8}  {roots:<10} {result}")
    print(f"total {sum(len(flops) for flops, _ in traced.values())} flops on {CHAINS} chains")
    failed = False
    for chain, messages in errors.items():
        for message in messages[:10]:
            print(f"chain {chain}: {message}")
            failed = True
        if len(messages) > 10:
            print(f"chain {chain}: {len(messages) - 10} more")
    if failed:
        fail("broken scan chains")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
