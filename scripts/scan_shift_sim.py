#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan chain trace and shift simulation
# ============================================================================
"""Trace every scan chain of the final netlists from scan_in to scan_out,
fail on a scan flop that lies on no chain, then shift a pseudo-random
pattern through all chains at once in a gate-level simulation.

    scan_shift_sim.py
    scan_shift_sim.py --top build/gs/bfn_top.v --partition build/gs/bfn_pfb.v
    scan_shift_sim.py --partition-only --partition build/gs/bfn_pfb.v
"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODELS = {"sg13g2_slgcp_1": ROOT / "tb/models/sg13g2_slgcp_1.v"}

TOP_NETLIST = ROOT / "build/top/results/ihp-sg13g2/bfn_top/base/6_final.v"
PFB_NETLIST = ROOT / "build/pfb/results/ihp-sg13g2/bfn_pfb/base/6_final.v"
TOP_MODULE = "bfn_top"
PFB_MODULE = "bfn_pfb"
CHAIN_COUNT = {TOP_MODULE: 11, PFB_MODULE: 2}
SHIFT_PERIOD_NS = 50.0
MARGIN = 128


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*^\']+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


class LibCell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        self.functions = {}
        self.three_state = {}
        self.scan_in = None
        self.clock_pin = None
        self.gating = group.attrs.get("clock_gating_integrated_cell")
        self.storage = [child for child in group.children
                        if child.kind in ("ff", "latch", "statetable")]
        for pin in group.find("pin"):
            name = pin.args[0]
            self.pins[name] = pin.attrs.get("direction", "")
            if "function" in pin.attrs:
                self.functions[name] = pin.attrs["function"]
            elif "state_function" in pin.attrs:
                self.functions[name] = pin.attrs["state_function"]
            if "three_state" in pin.attrs:
                self.three_state[name] = pin.attrs["three_state"]
            if pin.attrs.get("clock_gate_clock_pin") == "true":
                self.clock_pin = name
        self.clock = None
        for storage in self.storage:
            if storage.kind == "ff":
                self.clock = storage.attrs.get("clocked_on", "").lstrip("!")
        self.buffer = self.buffer_kind()
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attrs.get("signal_type") == "test_scan_in":
                    self.scan_in = pin.args[0]

    def inputs(self):
        return [pin for pin, way in self.pins.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.pins.items() if way == "output"]

    def buffer_kind(self):
        """'buf' or 'inv' for a one-input, one-output logic cell, else None."""
        if self.storage or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == source:
            return "buf"
        if function in (f"!{source}", f"!({source})"):
            return "inv"
        return None


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def unquote(value):
        return value[1:-1] if value.startswith('"') else value

    while position < count:
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < count else ""
        if token == "}":
            stack.pop()
            position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < count and tokens[end + 1] == ";" else end + 1
        elif following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[token] = " ".join(unquote(item) for item in tokens[position + 2:end])
            position = end + 1 if end < count and tokens[end] == ";" else end
        else:
            position += 1
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    cells = {}
    for library in root.find("library"):
        for group in library.find("cell"):
            cells[group.args[0]] = LibCell(group)
    if not cells:
        raise CheckError(f"{path}: no cells read")
    return cells


# ============================================================================
# Cell models from the Liberty functions
# ============================================================================

def verilog_expression(expression, names):
    text = expression.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text):
        if name not in names:
            raise CheckError(f"unknown name {name} in Liberty function {expression!r}")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(!]", text) or "'" in text:
        raise CheckError(f"unsupported Liberty function {expression!r}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge_of(expression, names):
    """Sensitivity and active condition of a clock, clear or preset."""
    text = expression.replace(" ", "")
    if text.startswith("!") and text[1:] in names:
        return f"negedge {text[1:]}", f"!{text[1:]}"
    if text in names:
        return f"posedge {text}", text
    raise CheckError(f"unsupported edge expression {expression!r}")


# Flops and latches assign with <=, so a flop behind a longer clock buffer
# chain still samples the old data in a zero-delay simulation. The kit's UDP
# models update at once and do not run in Verilator.
def cell_model(cell):
    pins = list(cell.pins)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        way = cell.pins[pin]
        if way not in ("input", "output"):
            raise CheckError(f"{cell.name}: pin {pin} is {way}")
        lines.append(f"    {way} {pin};")
    names = set(pins)

    for group in cell.storage:
        if group.kind == "statetable":
            raise CheckError(f"{cell.name}: no model for a state table cell")
        state, state_n = group.args[0], group.args[1]
        names |= {state, state_n}
        lines.append(f"    reg {state};")
        lines.append(f"    wire {state_n} = ~{state};")
        clear = group.attrs.get("clear")
        preset = group.attrs.get("preset")
        if group.kind == "ff":
            events = [edge_of(group.attrs["clocked_on"], names)[0]]
            branches = []
            if clear:
                event, condition = edge_of(clear, names)
                events.append(event)
                branches.append(f"if ({condition}) {state} <= 1'b0;")
            if preset:
                event, condition = edge_of(preset, names)
                events.append(event)
                branches.append(f"if ({condition}) {state} <= 1'b1;")
            data = verilog_expression(group.attrs["next_state"], names)
            branches.append(f"{state} <= {data};")
            lines.append(f"    always @({' or '.join(events)})")
            lines.append("        " + "\n        else ".join(branches))
        else:
            enable = verilog_expression(group.attrs["enable"], names)
            data = verilog_expression(group.attrs["data_in"], names)
            branches = []
            if clear:
                branches.append(f"if ({verilog_expression(clear, names)}) {state} <= 1'b0;")
            if preset:
                branches.append(f"if ({verilog_expression(preset, names)}) {state} <= 1'b1;")
            branches.append(f"if ({enable}) {state} <= {data};")
            lines.append("    always_latch")
            lines.append("        " + "\n        else ".join(branches))

    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}: output {pin} has no function")
        value = verilog_expression(cell.functions[pin], names)
        if pin in cell.three_state:
            disable = verilog_expression(cell.three_state[pin], names)
            value = f"({disable}) ? 1'bz : ({value})"
        lines.append(f"    assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(cells, used, path):
    """Models of the used standard cells; the clock gate comes from tb/models."""
    parts = ["`timescale 1ns/1ps\n"]
    extra = []
    for name in sorted(used):
        if name in CLOCK_GATE_MODELS:
            extra.append(CLOCK_GATE_MODELS[name])
            continue
        if name not in cells:
            raise CheckError(f"no Liberty cell for {name}")
        parts.append(cell_model(cells[name]))
    pathlib.Path(path).write_text("\n".join(parts))
    return extra


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # (name, direction, msb, lsb)
        self.ranges = {}            # bus name -> (msb, lsb)
        self.instances = []         # (type, name, {pin: expression})
        self.assigns = []           # (lhs, rhs)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, direction) for name, direction, _, _ in self.ports
                for bit in self.bits(name)]


def tokenize(text):
    text = re.sub(r"(?m)(^|\s)//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for escaped, plain, number, other in VERILOG_TOKEN.findall(text):
        if escaped:
            yield ("id", escaped)
        elif plain:
            yield ("id", plain)
        elif number:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 16), f"0{width}b") if d not in "xz?" else d * width
                       for d in digits)
    count = int(size) if size else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return [f"'{bit}" for bit in bits]


def read_netlist(path, modules):
    """Add the modules of a structural Verilog netlist to modules."""
    tokens = list(tokenize(pathlib.Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        kind, text = tokens[position]
        if expected is not None and text != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {text!r} "
                             f"(token {position})")
        position += 1
        return text

    def peek():
        return tokens[position][1] if position < len(tokens) else ""

    def expression(module):
        if peek() == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        kind, text = tokens[position]
        take()
        if kind == "num":
            return constant_bits(text)
        if kind != "id":
            raise CheckError(f"{path}: unexpected {text!r} in a net expression")
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return module.bits(text)

    while position < len(tokens):
        take("module")
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    bounds = (high, int(take()))
                    take("]")
                while True:
                    name = take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.ports.append((name, word, *(bounds or (None, None))))
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.append((left, right))
            else:
                if peek() == "#":
                    depth = 0
                    take("#")
                    while True:
                        symbol = take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = take()
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((word, name, connections))
        take("endmodule")
        if module.name in modules:
            raise CheckError(f"{path}: module {module.name} defined twice")
        modules[module.name] = module


def macro_ports(cell_type):
    """Port bits and directions of a kit SRAM model."""
    path = SRAM_MODELS / f"{cell_type}.v"
    if not path.is_file():
        raise CheckError(f"no kit model for {cell_type} ({path})")
    text = path.read_text()
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, flags=re.M):
        for name in names.replace(" ", "").split(","):
            if high:
                ports += [(f"{name}[{index}]", direction)
                          for index in range(int(high), int(low) - 1, -1)]
            else:
                ports.append((name, direction))
    return ports


# ============================================================================
# Flattened design
# ============================================================================

class Design:
    """Leaf cells of the whole hierarchy with nets merged across ports."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = []
        self.names = []
        self.leaves = []            # (path, type, {pin: net})
        self.ports = {}             # top port bit -> (net, direction)
        self.constants = {}
        self.macro_pins = {}
        top_module = modules[top]
        port_nets = {}
        for bit, direction in top_module.port_bits():
            net = self.new_net(bit)
            port_nets[bit] = net
            self.ports[bit] = (net, direction)
        self.elaborate(modules, top_module, "", port_nets)
        self.leaves = [(path, cell_type, {pin: self.find(net) for pin, net in pins.items()})
                       for path, cell_type, pins in self.leaves]
        self.ports = {bit: (self.find(net), direction)
                      for bit, (net, direction) in self.ports.items()}
        self.drivers = {}
        for index, (path, cell_type, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                if self.direction(cell_type, pin) == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
        for bit, (net, direction) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def constant(self, bit):
        if bit not in self.constants:
            self.constants[bit] = self.new_net(bit)
        return self.constants[bit]

    def direction(self, cell_type, pin):
        if cell_type in self.cells:
            return self.cells[cell_type].pins.get(pin, "")
        return self.macro_pins.get(cell_type, {}).get(pin, "")

    def elaborate(self, modules, module, prefix, port_nets):
        local = dict(port_nets)

        def net_of(bit):
            if bit.startswith("'"):
                return self.constant(bit)
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        for left, right in module.assigns:
            for one, other in zip(left, right):
                self.join(net_of(one), net_of(other))
        for cell_type, name, connections in module.instances:
            path = prefix + name
            if cell_type in modules:
                child = modules[cell_type]
                child_nets = {}
                for port, _, _, _ in child.ports:
                    bits = child.bits(port)
                    connected = connections.get(port, [])
                    if connected and len(connected) != len(bits):
                        raise CheckError(f"{path}: port {port} has {len(bits)} bits, "
                                         f"{len(connected)} connected")
                    for index, bit in enumerate(bits):
                        child_nets[bit] = (net_of(connected[index]) if connected
                                           else self.new_net(f"{path}/{bit}"))
                self.elaborate(modules, child, path + "/", child_nets)
            elif cell_type in self.cells:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) > 1:
                        raise CheckError(f"{path}: {len(bits)} bits on cell pin {pin}")
                    if bits:
                        pins[pin] = net_of(bits[0])
                self.leaves.append((path, cell_type, pins))
            elif cell_type.startswith("RM_IHPSG13_"):
                if cell_type not in self.macro_pins:
                    self.macro_pins[cell_type] = dict(macro_ports(cell_type))
                pins = {}
                for pin, bits in connections.items():
                    width = [name for name in self.macro_pins[cell_type]
                             if name == pin or name.startswith(pin + "[")]
                    if bits and len(bits) != len(width):
                        raise CheckError(f"{path}: pin {pin} width {len(width)}, "
                                         f"{len(bits)} connected")
                    for bit_name, bit in zip(width, bits):
                        pins[bit_name] = net_of(bit)
                self.leaves.append((path, cell_type, pins))
            else:
                raise CheckError(f"{path}: cell {cell_type} is neither a kit cell, "
                                 f"a kit SRAM nor a module of the netlists")

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise CheckError(f"net {self.names[net]} has {len(found)} drivers")
        return found[0]


# ============================================================================
# Chains
# ============================================================================

def trace_chain(design, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], the inversion and
    the reason the trace stopped early, if it did."""
    net = design.ports[f"scan_out[{chain}]"][0]
    flops = []
    inverted = False
    seen = set()
    error = None
    while error is None:
        if net in seen:
            error = f"chain {chain} loops at net {design.names[net]}"
            break
        seen.add(net)
        found = design.drivers.get(net, [])
        if len(found) != 1:
            error = f"chain {chain}: net {design.names[net]} has {len(found)} drivers"
            break
        index, pin = found[0]
        if index is None:
            if pin != f"scan_in[{chain}]":
                error = f"chain {chain} starts at port {pin}"
            break
        path, cell_type, pins = design.leaves[index]
        cell = design.cells.get(cell_type)
        kind = cell.buffer if cell else None
        if kind:
            inverted ^= kind == "inv"
            net = pins.get(cell.inputs()[0])
        elif cell and cell.scan_in and cell.storage:
            flops.append(index)
            net = pins.get(cell.scan_in)
        else:
            error = f"chain {chain} broken at {path} ({cell_type} pin {pin})"
        if net is None and error is None:
            error = f"chain {chain} broken at {path}: input unconnected"
    flops.reverse()
    return flops, inverted, error


def clock_root(design, net, memo):
    """Top port that clocks a net through buffers, inverters and clock gates."""
    trail = []
    while net not in memo:
        trail.append(net)
        found = design.drivers.get(net, [])
        if len(found) != 1:
            memo[net] = "undriven" if not found else "several drivers"
            break
        index, pin = found[0]
        if index is None:
            memo[net] = pin
            break
        path, cell_type, pins = design.leaves[index]
        cell = design.cells.get(cell_type)
        source = None
        if cell and cell.buffer:
            source = pins.get(cell.inputs()[0])
        elif cell and cell.clock_pin:
            source = pins.get(cell.clock_pin)
        if source is None:
            memo[net] = cell_type
            break
        net = source
    for item in trail:
        memo[item] = memo[net]
    return memo[net]


def check_chains(design, chain_count):
    """Chain table and the scan flops on no chain."""
    missing = [f"scan_{way}[{chain}]" for chain in range(chain_count) for way in ("in", "out")
               if f"scan_{way}[{chain}]" not in design.ports]
    if missing:
        raise CheckError(f"ports missing: {', '.join(missing)}")
    chains = []
    owner = {}
    memo = {}
    problems = []
    for chain in range(chain_count):
        flops, inverted, error = trace_chain(design, chain)
        clocks = {}
        for index in flops:
            if index in owner:
                problems.append(f"{design.leaves[index][0]} on chains {owner[index]} and {chain}")
            owner[index] = chain
            path, cell_type, pins = design.leaves[index]
            clock_pin = design.cells[cell_type].clock
            root = clock_root(design, pins[clock_pin], memo) if clock_pin in pins else "none"
            clocks[root] = clocks.get(root, 0) + 1
        if error:
            problems.append(error)
            chains.append(None)
        else:
            chains.append({"length": len(flops), "inverted": inverted, "clocks": clocks})

    scan_flops = [index for index, (_, cell_type, _) in enumerate(design.leaves)
                  if cell_type in design.cells and design.cells[cell_type].scan_in
                  and design.cells[cell_type].storage]
    plain_flops = [index for index, (_, cell_type, _) in enumerate(design.leaves)
                   if cell_type in design.cells and design.cells[cell_type].storage
                   and not design.cells[cell_type].scan_in
                   and not design.cells[cell_type].gating]
    unchained = [index for index in scan_flops if index not in owner]
    return chains, scan_flops, plain_flops, unchained, problems


# ============================================================================
# Simulation
# ============================================================================

def sram_files(design):
    used = sorted({cell_type for _, cell_type, _ in design.leaves
                   if cell_type.startswith("RM_IHPSG13_")})
    files = [SRAM_MODELS / f"{name}.v" for name in used]
    if used:
        files += [SRAM_MODELS / name for name in SRAM_CORES]
    for path in files:
        if not path.is_file():
            raise CheckError(f"kit SRAM model missing: {path}")
    return files


def run_logged(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exit {result.returncode}, see {log}")
    return time.monotonic() - started


def build_simulation(simulator, work, top, sources, defines, threads, timeout):
    """Compile a gate-level bench; returns the command that runs it."""
    for tool in (simulator,) + (("vvp",) if simulator == "iverilog" else ()):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    work = pathlib.Path(work)
    define_args = [f"+define+{name}" for name in defines]
    if simulator == "verilator":
        objects = work / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(threads),
                   "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-SPECIFYIGN",
                   "-CFLAGS", "-O1", "--top-module", top, "-Mdir", objects,
                   *define_args, *sources]
        seconds = run_logged(command, work / "build.log", timeout)
        return [objects / f"V{top}"], seconds
    image = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", top,
               *[f"-D{name}" for name in defines], *sources]
    seconds = run_logged(command, work / "build.log", timeout)
    return ["vvp", "-n", image], seconds


def simulate(args, design, chains, top):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    used = {cell_type for _, cell_type, _ in design.leaves if cell_type in design.cells}
    models = work / "cells.v"
    sources = [models] + write_cell_models(design.cells, used, models)
    sources += sram_files(design) + [ROOT / "tb/scan_shift_tb.sv"] + args.netlists
    defines = ["FUNCTIONAL"] + (["PARTITION"] if top == PFB_MODULE else [])

    cycles = max(chain["length"] for chain in chains) + args.margin
    table = work / "chains.hex"
    table.write_text("".join(f"{chain['length']:08x}\n{int(chain['inverted']):08x}\n"
                             for chain in chains))
    command, build_seconds = build_simulation(args.simulator, work, "scan_shift_tb", sources,
                                              defines, args.threads, args.timeout)
    command += [f"+chains={table}", f"+cycles={cycles}"]
    if args.simulator == "verilator":
        command += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        command += [f"+seed={args.seed}"]
    run_seconds = run_logged(command, work / "sim.log", args.timeout)

    results = {}
    verdict = None
    for line in (work / "sim.log").read_text().splitlines():
        found = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) "
                         r"unknown (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
        elif line.strip() in ("SHIFT PASS", "SHIFT FAIL"):
            verdict = line.strip()
    return cycles, results, verdict, build_seconds, run_seconds


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", type=pathlib.Path, default=TOP_NETLIST)
    parser.add_argument("--partition", type=pathlib.Path, default=PFB_NETLIST)
    parser.add_argument("--partition-only", action="store_true",
                        help="check the partition netlist alone, as its own top")
    parser.add_argument("--liberty", type=pathlib.Path, default=STDCELL_LIB)
    parser.add_argument("--simulator", choices=("iverilog", "verilator"), default="iverilog")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/gs/scan")
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--no-sim", action="store_true", help="trace the chains only")
    args = parser.parse_args()

    top = PFB_MODULE if args.partition_only else TOP_MODULE
    args.netlists = [args.partition] if args.partition_only else [args.top, args.partition]
    try:
        for path in args.netlists + [args.liberty]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        if args.margin < 1:
            raise CheckError("margin must be at least 1")
        cells = read_liberty(args.liberty)
        modules = {}
        for path in args.netlists:
            read_netlist(path, modules)
        if top not in modules:
            raise CheckError(f"module {top} not in the netlists")
        if top == TOP_MODULE and PFB_MODULE not in modules:
            raise CheckError(f"module {PFB_MODULE} not in the netlists")
        design = Design(modules, top, cells)
        chain_count = CHAIN_COUNT[top]
        chains, scan_flops, plain_flops, unchained, problems = check_chains(design, chain_count)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL  scan chains not traced")
        return 1

    print(f"netlists: {', '.join(str(path) for path in args.netlists)}")
    print(f"{len(design.leaves)} cells, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops and latches without scan")
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  clocks")
    for number, chain in enumerate(chains):
        if chain is None:
            print(f"{number:>5}  {'broken':>6}")
            continue
        clocks = ", ".join(f"{name} {count}" for name, count in sorted(chain["clocks"].items()))
        print(f"{number:>5}  {chain['length']:>6}  {'yes' if chain['inverted'] else 'no':>8}  "
              f"{clocks}")
    for problem in problems:
        print(f"error: {problem}")
    for index in unchained[:20]:
        print(f"error: scan flop on no chain: {design.leaves[index][0]}")
    if len(unchained) > 20:
        print(f"error: {len(unchained) - 20} more scan flops on no chain")
    chained = len(scan_flops) - len(unchained)
    print(f"{chained} of {len(scan_flops)} scan flops on the {chain_count} chains")
    if problems or unchained or None in chains:
        print(f"FAIL  {len(unchained)} scan flops on no chain, {len(problems)} chain errors")
        return 1
    if any(chain["length"] == 0 for chain in chains):
        print("FAIL  a chain holds no scan flop")
        return 1
    if args.no_sim:
        print(f"PASS  {chain_count} chains traced, {chained} scan flops, shift not simulated")
        return 0

    try:
        cycles, results, verdict, build_seconds, run_seconds = simulate(args, design, chains, top)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL  shift simulation did not run")
        return 1
    print(f"shift of {cycles} cycles at {SHIFT_PERIOD_NS:.0f} ns with {args.simulator}: "
          f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    print(f"{'chain':>5}  {'compared':>8}  {'mismatch':>8}  {'unknown':>7}  first bad cycle")
    failed = verdict != "SHIFT PASS"
    for number, chain in enumerate(chains):
        result = results.get(number)
        if result is None:
            print(f"{number:>5}  no result")
            failed = True
            continue
        length, compared, mismatches, unknown, first = result
        expected = cycles - chain["length"]
        if length != chain["length"] or compared != expected or mismatches or unknown:
            failed = True
        print(f"{number:>5}  {compared:>8}  {mismatches:>8}  {unknown:>7}  "
              f"{'' if first < 0 else first}")
    bad = sum(result[2] + result[3] for result in results.values())
    if failed:
        print(f"FAIL  shift through {chain_count} chains: {bad} bad bits, "
              f"see {args.work / 'sim.log'}")
        return 1
    print(f"PASS  {chain_count} chains, {chained} scan flops, {cycles}-cycle shift matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
