#!/usr/bin/env python3
# ============================================================================
# column_path.py : flop count from column pins to column registers
# ============================================================================
"""Count the flops from every column pin of bfn_top to the column register
of each bfn_pfb placement on the final netlists, with the partitions
flattened into the top. Every count must be 4.

    column_path.py
    column_path.py --top build/top/.../6_final.v --pfb build/pfb/.../6_final.v

A flop is counted where a path enters its functional data input, the pins of
its next-state function less its scan pins. Clock pins, clock-gate enables,
resets and scan inputs are not followed. Flops on a feedback loop (a lock,
a counter, a register with a hold) carry state rather than the sample, so a
path through one is reported but not held to the count. A shorter path is a
failure whether it passes a state flop or not.
"""

import argparse
import collections
import os
import re
import sys

# ============================================================================
# Defaults
# ============================================================================

TOP_NETLIST = "build/top/results/ihp-sg13g2/bfn_top/base/6_final.v"
PFB_NETLIST = "build/pfb/results/ihp-sg13g2/bfn_pfb/base/6_final.v"

SRAMS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]

CYCLES = 4
PARTITIONS = ["u_pfb0", "u_pfb1", "u_pfb2", "u_pfb3"]
COLUMN_PINS = r"col_(data|valid|ctrl)\[\d+\]$"
COLUMN_REGISTER = r"u_io\.lane[01]_q\[\d+\]"
REGISTER_BITS = 48


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_]\w*)\s*\(\s*([^)]*?)\s*\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = set()
        self.scan_pins = set()
        self.state_expressions = []
        self.sequential = False
        self.clock_gate = False
        self.memory = False

    def kind(self):
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        if self.clock_gate:
            return "gate"
        if self.memory or (outputs and not self.sequential
                           and not set(outputs) <= self.functions):
            return "macro"
        if self.sequential:
            return "flop"
        return "comb" if outputs else "physical"

    def data_pins(self):
        names = set()
        for expression in self.state_expressions:
            names.update(re.findall(r"[A-Za-z_]\w*", expression))
        return {pin for pin in names
                if self.directions.get(pin) == "input"} - self.scan_pins


def read_liberty(path, cells):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
            elif group in ("ff", "latch", "statetable") and cell:
                cell.sequential = True
            elif group == "memory" and cell:
                cell.memory = True
            continue
        if close:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
            continue
        if not cell or not stack:
            continue
        value = value.strip().strip('"')
        scope, name = stack[-1]
        parent = stack[-2][0] if len(stack) > 1 else ""
        if scope == "cell" and attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif scope in ("pin", "bus") and parent == "cell":
            if attribute == "direction":
                cell.directions[name] = value
            elif attribute == "function":
                cell.functions.add(name)
        elif scope == "pin" and parent == "test_cell" and attribute == "signal_type":
            if value in ("test_scan_in", "test_scan_in_inverted", "test_scan_enable",
                         "test_scan_enable_inverted"):
                cell.scan_pins.add(name)
        elif scope in ("ff", "latch") and attribute in ("next_state", "data_in"):
            cell.state_expressions.append(value)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' "
                             f"at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise CheckError(f"{self.path}: unparsed statement at '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, self.take())
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module))

    def declaration(self, module, direction):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on {cell} are not supported")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"{self.path}: positional connection on {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return cell, name, connections

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


# ============================================================================
# Flat design
# ============================================================================

class Design:
    """Leaf instances of the flattened top, with each net's driver."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.names = []
        self.kinds = []
        self.inputs = []
        self.driver = {}
        self.ports = {}
        self.unknown = collections.Counter()
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        module = modules[top]
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drive(bit, ("port", bit))
                self.ports[bit] = module.directions.get(port)
        self.flatten(module, "", {})

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = source

    def flatten(self, module, prefix, outer):
        def net(bit):
            if bit is None:
                return None
            return outer[bit] if bit in outer else prefix + bit

        for left, right in module.assigns:
            index = self.add(prefix + "assign " + left, "comb", [net(right)])
            self.drive(net(left), index)

        for cell_name, name, connections in module.instances:
            if cell_name in self.modules:
                child = self.modules[cell_name]
                mapping = {}
                for port in child.ports:
                    bits = child.bits(port)
                    outside = connections.get(port, [])
                    if not outside:
                        continue
                    if len(outside) != len(bits):
                        raise CheckError(f"{prefix}{name}.{port}: {len(outside)} bits "
                                         f"for a {len(bits)}-bit port")
                    for inner, bit in zip(bits, outside):
                        mapping[inner] = net(bit)
                self.flatten(child, f"{prefix}{name}/", mapping)
                continue

            cell = self.cells.get(cell_name)
            if cell is None:
                self.unknown[cell_name] += 1
                continue
            kind = cell.kind()
            if kind == "physical":
                continue
            data = cell.data_pins() if kind == "flop" else set()
            inputs, outputs = [], []
            for pin, bits in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{cell_name} has no pin {pin} ({prefix}{name})")
                nets = [net(bit) for bit in bits]
                if direction == "output":
                    outputs.extend(item for item in nets if item)
                elif kind == "comb" or pin in data:
                    inputs.extend(item for item in nets if item)
            index = self.add(prefix + name, kind, inputs)
            for item in outputs:
                self.drive(item, index)

    def add(self, name, kind, inputs):
        self.names.append(name)
        self.kinds.append(kind)
        self.inputs.append(inputs)
        return len(self.names) - 1


# ============================================================================
# Register graph
# ============================================================================

class Graph:
    """Sequential sources of each flop's data inputs, found backwards from
    the column registers."""

    def __init__(self, design):
        self.design = design
        self.memo = {}
        self.undriven = set()
        self.preds = {}

    def sources(self, start):
        design, memo = self.design, self.memo
        if start in memo:
            return memo[start]
        state = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = design.driver.get(net)
            if source is None:
                self.undriven.add(net)
                memo[net] = frozenset()
                stack.pop()
                continue
            if isinstance(source, tuple) or design.kinds[source] != "comb":
                memo[net] = frozenset([source])
                stack.pop()
                continue
            inputs = design.inputs[source]
            pending = [item for item in inputs if item not in memo]
            if pending:
                if state.get(net):
                    raise CheckError(f"combinational loop through {design.names[source]}")
                state[net] = True
                stack.extend(pending)
                continue
            found = set()
            for item in inputs:
                found |= memo[item]
            memo[net] = frozenset(found)
            stack.pop()
        return memo[start]

    def build(self, registers):
        design = self.design
        work = collections.deque(registers)
        while work:
            flop = work.popleft()
            if flop in self.preds:
                continue
            found = set()
            for net in design.inputs[flop]:
                found |= self.sources(net)
            self.preds[flop] = found
            for source in found:
                if not isinstance(source, tuple) and design.kinds[source] == "flop" \
                        and source not in self.preds:
                    work.append(source)

    def state_flops(self):
        """Flops on a feedback loop, by strongly connected components."""
        succ = collections.defaultdict(list)
        for flop, sources in self.preds.items():
            for source in sources:
                if source in self.preds:
                    succ[source].append(flop)
        index, low, on_stack, stack, state = {}, {}, set(), [], set()
        counter = 0
        for root in self.preds:
            if root in index:
                continue
            work = [(root, 0)]
            while work:
                node, position = work.pop()
                if position == 0:
                    index[node] = low[node] = counter
                    counter += 1
                    stack.append(node)
                    on_stack.add(node)
                followers = succ[node]
                if position < len(followers):
                    work.append((node, position + 1))
                    follower = followers[position]
                    if follower not in index:
                        work.append((follower, 0))
                    elif follower in on_stack:
                        low[node] = min(low[node], index[follower])
                    continue
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    if len(component) > 1 or node in self.preds[node]:
                        state.update(component)
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
        return state, succ


# ============================================================================
# Check
# ============================================================================

def depths(pin, succ, registers, state):
    """Fewest flops to each register from the pin over every path, and the
    fewest and most over the paths that pass no state flop."""
    fewest = {pin: 0}
    parent = {}
    queue = collections.deque([pin])
    while queue:
        node = queue.popleft()
        if node in registers:
            continue
        for follower in succ.get(node, ()):
            if follower not in fewest:
                fewest[follower] = fewest[node] + 1
                parent[follower] = node
                queue.append(follower)

    # Without state flops the graph has no loop, so it is taken in
    # topological order.
    def plain_followers(node):
        if node in registers:
            return []
        return [item for item in succ.get(node, ()) if item in registers or item not in state]

    indegree = collections.Counter()
    plain = {pin}
    work = [pin]
    while work:
        for follower in plain_followers(work.pop()):
            indegree[follower] += 1
            if follower not in plain:
                plain.add(follower)
                work.append(follower)
    shortest, longest = {pin: 0}, {pin: 0}
    ready = [pin]
    while ready:
        node = ready.pop()
        for follower in plain_followers(node):
            shortest[follower] = min(shortest.get(follower, 1 << 30), shortest[node] + 1)
            longest[follower] = max(longest.get(follower, -1), longest[node] + 1)
            indegree[follower] -= 1
            if indegree[follower] == 0:
                ready.append(follower)
    if any(indegree[node] for node in plain):
        raise CheckError(f"loop among flops that are not state flops from {pin[1]}")

    return ({node: fewest[node] for node in registers if node in fewest},
            {node: shortest[node] for node in registers if node in shortest},
            {node: longest[node] for node in registers if node in longest},
            fewest, parent)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", default=os.environ.get("COLUMN_TOP_NETLIST", TOP_NETLIST),
                        help="final netlist of bfn_top")
    parser.add_argument("--pfb", default=os.environ.get("COLUMN_PFB_NETLIST", PFB_NETLIST),
                        help="final netlist of bfn_pfb")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files (the kit's slow corner by default)")
    args = parser.parse_args()

    try:
        return check(args)
    except (CheckError, OSError) as error:
        print(f"column_path: {error}")
        print(f"FAIL column path not checked: {error}")
        return 1


def check(args):
    liberties = args.liberty
    if not liberties:
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        liberties = [os.path.join(kit, "sg13g2_stdcell", "lib",
                                  "sg13g2_stdcell_slow_1p08V_125C.lib")]
        liberties += [os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_slow_1p08V_125C.lib")
                      for sram in SRAMS]

    # Cells and netlists
    cells = {}
    for path in liberties:
        read_liberty(path, cells)
    modules = {}
    for path in (args.pfb, args.top):
        modules.update(Parser(path).modules())
    if "bfn_pfb" not in modules:
        raise CheckError(f"no module bfn_pfb in {args.pfb}")
    design = Design(modules, cells, "bfn_top")
    if design.unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in design.unknown.most_common())
        raise CheckError(f"cells with neither Liberty nor module: {listed}")
    print(f"column_path: {len(design.names)} leaf instances in bfn_top "
          f"from {args.top} and {args.pfb}")

    # Pins and registers
    def pin_order(pin):
        group, index = re.match(r"col_(\w+)\[(\d+)\]", pin[1]).groups()
        return ["data", "valid", "ctrl"].index(group), int(index)

    pins = sorted((("port", name) for name, way in design.ports.items()
                   if way == "input" and re.match(COLUMN_PINS, name)), key=pin_order)
    if not pins:
        raise CheckError("no column pins col_data, col_valid, col_ctrl on bfn_top")
    by_partition = {partition: [] for partition in PARTITIONS}
    pattern = re.compile("(" + "|".join(PARTITIONS) + ")/" + COLUMN_REGISTER)
    for index, name in enumerate(design.names):
        match = pattern.match(name)
        if match and design.kinds[index] == "flop":
            by_partition[match.group(1)].append(index)
    registers = {index for members in by_partition.values() for index in members}

    graph = Graph(design)
    graph.build(sorted(registers))
    state, succ = graph.state_flops()
    for flop, sources in graph.preds.items():
        for source in sources:
            if isinstance(source, tuple):
                succ[source].append(flop)

    # Depths from each pin
    failures = []
    fewest_all = collections.defaultdict(lambda: 1 << 30)
    longest_all = collections.defaultdict(int)
    pins_at = collections.defaultdict(set)
    state_seen = set()
    examples = {}
    for pin in pins:
        fewest, shortest, longest, reached, parent = depths(pin, succ, registers, state)
        if not fewest:
            failures.append(f"{pin[1]} reaches no column register")
            continue
        if not longest:
            failures.append(f"{pin[1]} reaches the column registers only through state flops")
        for register, count in fewest.items():
            fewest_all[register] = min(fewest_all[register], count)
        for register, count in longest.items():
            longest_all[register] = max(longest_all[register], count)
            if shortest[register] == CYCLES:
                pins_at[register].add(pin[1])
        state_seen.update(node for node in reached if node in state and node not in registers)
        for register in fewest:
            partition = design.names[register].split("/")[0]
            if partition not in examples:
                chain, node = [], register
                while node in parent:
                    chain.append(node)
                    node = parent[node]
                examples[partition] = [pin[1]] + [design.names[item] for item in reversed(chain)]

    # Verdict by partition
    print()
    print(f"{'partition':<10} {'registers':>9} {'pins':>5} {'fewest':>7} {'most':>5}  result")
    for partition in PARTITIONS:
        members = by_partition[partition]
        problems = []
        if len(members) != REGISTER_BITS:
            problems.append(f"{len(members)} column register bits, not {REGISTER_BITS}")
        unreached = [index for index in members if index not in fewest_all]
        if unreached:
            problems.append(f"{len(unreached)} registers reached from no column pin")
        reached = [index for index in members if index in fewest_all]
        fewest = min((fewest_all[index] for index in reached), default=0)
        most = max((longest_all.get(index, 0) for index in reached), default=0)
        for index in reached:
            name = design.names[index]
            if fewest_all[index] != CYCLES:
                problems.append(f"{name} is {fewest_all[index]} flops from a pin")
            elif index not in longest_all:
                problems.append(f"{name} is reached only through state flops")
            elif longest_all[index] != CYCLES:
                problems.append(f"{name} is up to {longest_all[index]} flops from a pin")
        pin_count = len(set().union(*(pins_at[index] for index in members)) if members else ())
        print(f"{partition:<10} {len(members):>9} {pin_count:>5} {fewest:>7} {most:>5}  "
              f"{'pass' if not problems else 'FAIL'}")
        failures.extend(f"{partition}: {problem}" for problem in problems)

    print()
    for partition in PARTITIONS:
        if partition in examples:
            print(f"{partition} example: " + " -> ".join(examples[partition]))
    names = sorted(design.names[index] for index in state_seen)
    print(f"state flops on longer paths, not counted: {len(names)}"
          + (f" ({', '.join(names[:6])}{', ...' if len(names) > 6 else ''})" if names else ""))
    if graph.undriven:
        listed = ", ".join(sorted(graph.undriven)[:4])
        failures.append(f"{len(graph.undriven)} undriven nets before the column registers ({listed})")
    print(f"column pins {len(pins)}, flops in the cone {len(graph.preds)}")

    print()
    for failure in failures[:40]:
        print(f"column_path: {failure}")
    if len(failures) > 40:
        print(f"column_path: ... {len(failures) - 40} more")
    total = sum(len(by_partition[partition]) for partition in PARTITIONS)
    if failures:
        print(f"FAIL column path: {len(failures)} violations of {CYCLES} cycles")
        return 1
    print(f"PASS column path {CYCLES} cycles from {len(pins)} pins to {total} "
          f"column register bits in {len(PARTITIONS)} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
