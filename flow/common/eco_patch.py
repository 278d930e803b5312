#!/usr/bin/env python3
"""Functional patch of a routed level from its release and new synthesized netlists.

The compare points (register data inputs, output ports, inputs of macros, partitions and clock
gates) of the two synthesized netlists are compared over the boundary signals that all three
netlists share: register outputs by register name, input ports, and outputs of macros,
partitions and clock gates. A point whose function changed gets its new cone from the new
netlist, copied down to nets that the layout already holds with the same function. Random
simulation proposes the unchanged points and the reused nets, and the SAT solver of ABC proves
each of them; a claim that fails is dropped and the patch is computed again.
"""

import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"eco patch: {message}")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.sequential:
            return "flop"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "block"


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin_stack = []
        depth = 0
        cell_depth = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match:
                    name = match.group(1)
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                    pin_stack = []
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                    if match:
                        pin_stack.append((re.sub(r"\[.*$", "", match.group(2)), depth))
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                        cell.sequential = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif pin_stack:
                        pin = pin_stack[-1][0]
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            cell.directions[pin] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                        if match:
                            cell.functions[pin] = match.group(1)
                        if re.match(r"clock\s*:\s*true", stripped):
                            cell.clock_pins.add(pin)
                depth += stripped.count("{") - stripped.count("}")
                while pin_stack and depth <= pin_stack[-1][1]:
                    pin_stack.pop()
                if cell is not None and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
    return cells


def compile_function(text):
    """A liberty function as a Python expression over the pin dictionary p and MASK."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"p[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def term():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"function '{text}' does not parse")
    return code


def verilog_expression(text):
    """A liberty function as a Verilog expression over the pin names."""
    code = compile_function(text)
    code = re.sub(r"p\['([^']+)'\]", r"@\1@", code)
    code = code.replace("(MASK ^ ", "(~").replace("MASK", "1'b1")
    code = re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", code)
    return code


# netlists

class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.alias = {}
        self.read(path, top)
        self.index()

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return re.sub(r"\s+", "", token)

    def nets_of(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            parts = []
            for part in self.split_concat(text[1:-1]):
                parts.extend(self.nets_of(part))
            return parts
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        return [self.name(text)]

    @staticmethod
    def split_concat(text):
        parts = []
        current = ""
        escaped = False
        for char in text:
            if char == "\\" and not escaped:
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            if char == "," and not escaped:
                parts.append(current)
                current = ""
            else:
                current += char
        if current.strip():
            parts.append(current)
        return parts

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"module {top} not found in {path}")
        body = match.group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                decl = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                for raw in decl.group(5).split(","):
                    name = self.name(raw)
                    if decl.group(2):
                        high, low = int(decl.group(3)), int(decl.group(4))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        self.ports[bit] = decl.group(1)
                        self.port_order.append(bit)
            elif head in ("wire", "reg", "supply0", "supply1") or statement.startswith("("):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                lefts = self.nets_of(left)
                rights = self.nets_of(right)
                if len(lefts) != len(rights):
                    fail(f"{path}: assign '{statement[:80]}' has unequal widths")
                for target, source in zip(lefts, rights):
                    if target != source:
                        self.alias[target] = source
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    fail(f"{path}: statement '{statement[:80]}' does not parse")
                cell, inst, connections = match.group(1), self.name(match.group(2)), match.group(3)
                pins = {}
                for pin, net_text in re.findall(r"\.\s*(\\\S+|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                    pin = self.name(pin)
                    nets = self.nets_of(net_text)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif len(nets) > 1:
                        for bit, net in zip(reversed(range(len(nets))), nets):
                            pins[f"{pin}[{bit}]"] = net
                self.instances[inst] = (cell, pins)

    def index(self):
        # ports keep their own names; an assign onto an output port aliases it to the driving net
        for inst, (cell, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                pins[pin] = self.canonical(net)


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Design:
    """A netlist with its cells classified, its boundary signals keyed and its points found."""

    def __init__(self, netlist, cells, registers, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.boundary = {}
        self.points = {}
        self.clock_of = {}
        self.register_instances = {}
        self.logic = []
        for port, direction in netlist.ports.items():
            net = netlist.canonical(port)
            if direction == "input":
                self.driver[net] = ("port", port)
                self.boundary[net] = ("P", port)
        for inst, (cell_name, pins) in netlist.instances.items():
            if cell_name.startswith(PHYSICAL_ONLY) and not pins:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"{label}: cell {cell_name} of {inst} is in no liberty file")
            kind = cell.kind()
            for pin, net in pins.items():
                direction = cell.directions.get(base_pin(pin))
                if direction is None:
                    fail(f"{label}: pin {pin} of {cell_name} is not in its liberty")
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"{label}: net {net} has two drivers")
                    self.driver[net] = ("inst", inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
            if kind == "logic":
                self.logic.append(inst)
            elif kind == "flop":
                source = registers.get(inst)
                if source is None:
                    fail(f"{label}: register {inst} is not in the register record")
                self.register_instances[source] = inst
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        self.boundary[net] = ("R", source, pin)
                if "D" in pins:
                    self.points[("R", source)] = pins["D"]
                self.clock_of[source] = pins.get("CLK")
            elif kind == "gate":
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        self.boundary[net] = ("G", inst, pin)
                if "ENA" in pins:
                    self.points[("G", inst)] = pins["ENA"]
            else:
                for pin, net in pins.items():
                    direction = cell.directions.get(base_pin(pin))
                    if direction == "output":
                        self.boundary[net] = ("M", inst, pin)
                    elif base_pin(pin) not in cell.clock_pins:
                        self.points[("M", inst, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.points[("O", port)] = netlist.canonical(port)

    def clock_source(self, net):
        """The port or clock gate behind a clock net, through buffers and inverters."""
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("P", driver[1])
            inst = driver[1]
            cell_name, pins = self.netlist.instances[inst]
            cell = self.cells[cell_name]
            if cell.kind() == "gate":
                return ("G", inst)
            inputs = [pin for pin in pins if cell.directions.get(base_pin(pin)) == "input"]
            if cell.kind() != "logic" or len(inputs) != 1:
                return ("X", inst)
            net = pins[inputs[0]]
        return None


class Simulator:
    def __init__(self, design, values):
        self.design = design
        self.values = values
        self.signature = {}
        self.compiled = {}

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            code = compile_function(self.design.cells[cell_name].functions[pin])
            self.compiled[key] = eval(f"lambda p, MASK: {code}")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        signature = self.signature
        design = self.design
        while stack:
            current = stack[-1]
            if current in signature:
                stack.pop()
                continue
            if current == "1'b0":
                signature[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                signature[current] = MASK
                stack.pop()
                continue
            key = design.boundary.get(current)
            if key is not None:
                signature[current] = self.values(key)
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                fail(f"{design.label}: net {current} has no driver")
            _, inst, pin = driver
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            inputs = {name: net_name for name, net_name in pins.items()
                      if cell.directions.get(base_pin(name)) == "input"}
            missing = [net_name for net_name in inputs.values() if net_name not in signature]
            if missing:
                if len(stack) > 200000:
                    fail(f"{design.label}: a loop through {inst}")
                stack.extend(missing)
                continue
            arguments = {name: signature[net_name] for name, net_name in inputs.items()}
            for output, net_name in pins.items():
                if cell.directions.get(base_pin(output)) == "output":
                    signature[net_name] = self.function(cell_name, output)(arguments, MASK)
            stack.pop()
        return signature[net]


class Structure:
    """Cones hashed by their cells' functions and wiring down to boundary signals: equal hashes are
    equal functions, whatever the drive strength, threshold or name of each cell."""

    def __init__(self):
        self.ids = {}
        self.memo = {}

    def intern(self, item):
        if item not in self.ids:
            self.ids[item] = len(self.ids)
        return self.ids[item]

    def of(self, design, net):
        memo = self.memo.setdefault(design.label, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = self.intern(("const", current))
                stack.pop()
                continue
            key = design.boundary.get(current)
            if key is not None:
                memo[current] = self.intern(key[:2] if key[0] == "R" else key)
                stack.pop()
                continue
            _, inst, pin = design.driver[current]
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            inputs = sorted((name, source) for name, source in pins.items()
                            if cell.directions.get(base_pin(name)) == "input")
            missing = [source for _, source in inputs if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            if len(inputs) == 1 and cell.functions[pin].strip("() ") == inputs[0][0]:
                memo[current] = memo[inputs[0][1]]
                stack.pop()
                continue
            memo[current] = self.intern((cell.functions[pin],) + tuple((name, memo[source]) for name, source in inputs))
            stack.pop()
        return memo[net]


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3 or fields[0] == "source":
            continue
        registers[fields[2]] = fields[0]
    return registers


# proofs

def cone_nets(design, nets):
    """Nets of the cones of some nets, down to boundary signals, in an order that defines each first."""
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in seen and not expanded:
                continue
            if expanded:
                order.append(net)
                continue
            seen.add(net)
            stack.append((net, True))
            if net.startswith("1'b") or net in design.boundary:
                continue
            _, inst, _ = design.driver[net]
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            for pin, source in pins.items():
                if cell.directions.get(base_pin(pin)) == "input" and source not in seen:
                    stack.append((source, False))
    return order


def prove(claims, designs, workdir, conflicts=2000, refuted=None):
    """Claims are (tag_a, net_a, tag_b, net_b, inverted); returns the indexes that are not proved.
    All claims go to one miter first; each claim left over goes to a miter of its own, where BDDs
    stay small, several at a time."""
    from concurrent.futures import ThreadPoolExecutor
    found = set()
    left = sorted(prove_together(claims, designs, workdir, [f"&r @IN@; &sat -a -C {conflicts} -z; print_status",
        f"read @IN@; strash; fraig -C 1000; &get; &sat -a -C {conflicts} -z; print_status"], 300, found))
    if not left:
        return set()
    steps = ["&r @IN@; &sat -a -C 20000 -z; print_status", "read @IN@; strash; collapse; strash; &get",
             "read @IN@; strash; fraig -C 10000; &get; &sat -a -C 100000 -z; print_status"]
    with ThreadPoolExecutor(max_workers=10) as pool:
        singles = [set() for _ in left]
        results = list(pool.map(lambda pair: prove_together([claims[pair[0]]], designs, workdir / f"single{pair[0]}",
                                                            steps, 20, pair[1]), zip(left, singles)))
    if refuted is not None:
        refuted.update(found)
        refuted.update(index for index, single in zip(left, singles) if single)
    return {index for index, result in zip(left, results) if result}


def prove_together(claims, designs, workdir, steps, timeout, refuted):
    if not claims:
        return set()
    inputs = {}
    lines = []
    names = {}

    def boundary_name(key):
        if key not in inputs:
            inputs[key] = f"b{len(inputs)}"
        return inputs[key]

    def emit(tag, net_list):
        design = designs[tag]
        for net in cone_nets(design, net_list):
            if (tag, net) in names:
                continue
            if net == "1'b0" or net == "1'b1":
                names[(tag, net)] = net
                continue
            key = design.boundary.get(net)
            if key is not None:
                names[(tag, net)] = boundary_name(key[:2] if key[0] == "R" else key)
                continue
            _, inst, pin = design.driver[net]
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            wire = f"{tag}{len(names)}"
            names[(tag, net)] = wire
            expression = verilog_expression(cell.functions[pin])
            expression = re.sub(r"@([^@]+)@", lambda m: names[(tag, pins[m.group(1)])], expression)
            lines.append(f"  wire {wire} = {expression};")

    for tag in designs:
        emit(tag, [claim[1] for claim in claims if claim[0] == tag] + [claim[3] for claim in claims if claim[2] == tag])
    outputs = []
    for index, (tag_a, net_a, tag_b, net_b, inverted) in enumerate(claims):
        operator = "~^" if inverted else "^"
        outputs.append(f"  assign c{index} = {names[(tag_a, net_a)]} {operator} {names[(tag_b, net_b)]};")
    workdir.mkdir(parents=True, exist_ok=True)
    source = workdir / "miter.v"
    with open(source, "w") as handle:
        ports = list(inputs.values()) + [f"c{index}" for index in range(len(claims))]
        handle.write(f"module miter({', '.join(ports)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for index in range(len(claims)):
            handle.write(f"  output c{index};\n")
        handle.write("\n".join(lines) + "\n" + "\n".join(outputs) + "\nendmodule\n")
    aiger = workdir / "miter.aig"
    mapping = workdir / "miter.map"
    run = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top miter; proc; techmap; "
                          f"opt_clean; aigmap; write_aiger -map {mapping} {aiger}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"the miter did not convert: {run.stderr[-2000:]}")
    order = {}
    for line in open(mapping):
        fields = line.split()
        if fields[0] == "output":
            order[int(fields[1])] = int(fields[-1][1:]) if fields[-1].startswith("c") else None
    proved = set()
    abc_environment = {"TMPDIR": "/tmp", "TERM": "xterm", "PATH": "/usr/local/bin:/usr/bin:/bin"}
    # a step that fails or runs out of time passes its input on
    current = aiger
    for step, commands in enumerate(steps):
        target = workdir / f"pass{step + 1}.aig"
        target.unlink(missing_ok=True)
        try:
            run = subprocess.run(["yosys-abc", "-c", f"{commands.replace('@IN@', str(current))}; &w {target}"],
                                 capture_output=True, text=True, env=abc_environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            continue
        if run.returncode != 0 or not target.is_file():
            continue
        outputs = aiger_outputs(target)
        if len(outputs) != len(order):
            fail(f"{target} has {len(outputs)} outputs for {len(order)}")
        proved = {order[index] for index, literal in enumerate(outputs) if literal == 0}
        current = target
        for match in re.finditer(r"CEX: Po =\s*(\d+)", run.stdout):
            refuted.add(order[int(match.group(1))])
        if len(proved) == len(claims):
            break
        # a counterexample for every claim left ends the search
        status = re.search(r"Status array contains (\d+) SAT", run.stdout)
        if status and int(status.group(1)) >= len(claims) - len(proved):
            break
    return set(range(len(claims))) - proved


def aiger_outputs(path):
    """Output literals of a binary AIGER file, which lists them as text after the header."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            fail(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


# patch

class Patch:
    def __init__(self, old, new, layout, sims, forbidden, table):
        self.old, self.new, self.layout = old, new, layout
        self.sims = sims
        self.cells = []
        self.nets = []
        self.memo = {}
        self.instance_memo = {}
        self.claims = []
        self.forbidden = forbidden
        self.new_registers = {}
        self.new_gates = {}
        self.layout_table = table

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def boundary_net(self, key):
        if key[0] == "P":
            return key[1]
        if key[0] == "R":
            source = key[1]
            if source in self.new_registers:
                return self.new_registers[source]["QN"]
            inst = self.layout.register_instances.get(source)
            if inst is None:
                fail(f"register {source} is neither in the layout nor new")
            net = self.layout.netlist.instances[inst][1].get(key[2] if len(key) > 2 else "QN")
            if net is None:
                fail(f"register {source} has no {key[2]} net in the layout")
            return net
        if key[0] in ("G", "M"):
            inst, pin = key[1], key[2]
            if inst in self.new_gates:
                return self.new_gates[inst]
            if inst not in self.layout.netlist.instances:
                fail(f"{inst} of the new netlist is not in the layout")
            net = self.layout.netlist.instances[inst][1].get(pin)
            if net is None:
                fail(f"{inst}/{pin} has no net in the layout")
            return net
        fail(f"boundary {key} is not known")

    def build(self, net):
        """The layout net that carries the new netlist's net, copying its cone where none does."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            result = self.tie(net == "1'b1")
            self.memo[net] = result
            return result
        key = self.new.boundary.get(net)
        if key is not None and key[0] != "P":
            result = self.boundary_net(key)
            self.memo[net] = result
            return result
        signature = self.sims["N"].value(net)
        if net in self.forbidden:
            signature = None
        for candidate in self.layout_table.get(signature, []):
            if signature in (0, MASK):
                break
            if (net, candidate, False) not in self.forbidden:
                self.claims.append(("L", candidate, "N", net, False))
                self.memo[net] = candidate
                return candidate
        for candidate in self.layout_table.get(MASK ^ signature if signature is not None else None, []):
            if signature in (0, MASK):
                break
            if (net, candidate, True) not in self.forbidden:
                self.claims.append(("L", candidate, "N", net, True))
                output = self.new_net()
                self.cells.append(["INVx1_ASAP7_75t_R", {"A": candidate, "Y": output}])
                self.memo[net] = output
                return output
        _, inst, pin = self.new.driver[net]
        cell_name, pins = self.new.netlist.instances[inst]
        cell = self.new.cells[cell_name]
        if inst not in self.instance_memo:
            connections = {}
            for output_pin, output_net in pins.items():
                if cell.directions.get(base_pin(output_pin)) == "output":
                    connections[output_pin] = self.new_net()
                    self.memo.setdefault(output_net, connections[output_pin])
            self.instance_memo[inst] = connections
            for input_pin, input_net in pins.items():
                if cell.directions.get(base_pin(input_pin)) == "input":
                    connections[input_pin] = self.build(input_net)
            self.cells.append([cell_name, connections])
        self.memo[net] = self.instance_memo[inst][pin]
        return self.memo[net]

    def tie(self, high):
        output = self.new_net()
        if high:
            self.cells.append(["TIEHIx1_ASAP7_75t_R", {"H": output}])
        else:
            self.cells.append(["TIELOx1_ASAP7_75t_R", {"L": output}])
        return output


def fanout_nets(design, net):
    """Nets whose function depends on a net, through logic cells, with the points that they feed."""
    found = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in design.loads.get(current, []):
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            if cell.kind() != "logic":
                continue
            for output, output_net in pins.items():
                if cell.directions.get(base_pin(output)) == "output" and output_net not in found:
                    found.add(output_net)
                    pending.append(output_net)
    return found


def resimulate(design, simulator, fanout, overrides):
    """Signatures of the fanout nets with some nets forced."""
    values = dict(overrides)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in fanout:
                values[current] = simulator.value(current)
                stack.pop()
                continue
            _, inst, pin = design.driver[current]
            cell_name, pins = design.netlist.instances[inst]
            cell = design.cells[cell_name]
            inputs = {name: source for name, source in pins.items() if cell.directions.get(base_pin(name)) == "input"}
            missing = [source for source in inputs.values() if source not in values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: values[source] for name, source in inputs.items()}
            values[current] = simulator.function(cell_name, pin)(arguments, MASK)
            stack.pop()
        return values[net]
    return value


def find_substitutions(layout, new, sims, changed, excluded=(), protected=(), limit_seconds=300):
    """Layout nets whose loads can take a net of the new netlist instead, so that every point they
    feed gets its new function: a shared net whose function changed is then rewired once, not
    copied into each point that it feeds."""
    import time
    started = time.time()
    new_values = {}
    for net in new.driver:
        new_values.setdefault(sims["N"].value(net), net)
    layout_values = set(sims["L"].signature.values())
    points_of = {}
    for key, net in layout.points.items():
        points_of.setdefault(net, []).append(key)
    target = {key: sims["N"].value(new.points[key]) for key in new.points}

    # sites: nets of the layout cones of changed points, those that feed most of them first; a
    # site whose old function is gone from the new netlist comes before one whose is not
    sites = {}
    lost = set()
    for key in changed:
        if key not in layout.points:
            continue
        for net in cone_nets(layout, [layout.points[key]]):
            if net in layout.boundary or net.startswith("1'b") or layout.driver.get(net, ("",))[0] != "inst":
                continue
            sites.setdefault(net, set()).add(key)
            signature = sims["L"].value(net)
            if signature not in new_values and (MASK ^ signature) not in new_values:
                lost.add(net)
    candidates_of = {}
    for key in changed:
        fresh = []
        known = []
        for net in cone_nets(new, [new.points[key]]):
            if net in new.boundary or net.startswith("1'b"):
                continue
            signature = sims["N"].value(net)
            if signature in (0, MASK):
                continue
            (known if signature in layout_values else fresh).append(net)
        candidates_of[key] = known + fresh
    order = sorted(sites, key=lambda name: (-len(sites[name]), name not in lost))
    lost = sites

    covered = set()
    accepted = []
    changed_fanout = set()
    for net in order:
        if time.time() - started > limit_seconds:
            break
        if lost[net] <= covered or layout.netlist.ports.get(net) or net in changed_fanout or net in excluded:
            continue
        if any(pin == "SI" for _, pin in layout.loads.get(net, [])):
            continue
        fanout = fanout_nets(layout, net)
        if len(fanout) > 5000 or fanout & changed_fanout:
            continue
        reached = [key for member in fanout for key in points_of.get(member, [])]
        if not any(key in changed for key in reached) or any(key in protected for key in reached):
            continue
        first = next(key for key in reached if key in changed and key in candidates_of)
        for candidate in candidates_of[first]:
            found = None
            for inverted in (False, True):
                forced = sims["N"].value(candidate) ^ (MASK if inverted else 0)
                value = resimulate(layout, sims["L"], fanout, {net: forced})
                if all(key in target and value(layout.points[key]) == target[key] for key in reached):
                    found = inverted
                    break
            if found is not None:
                accepted.append((net, candidate, found, fanout))
                covered.update(key for key in reached if key in changed)
                changed_fanout |= fanout
                break
    return accepted, covered, changed_fanout


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    return "{" + text + "}"


def compare_points(new, patched, ignored, work, seed):
    """Compare points of a patched netlist that are not equal to the new netlist's."""
    designs = {"N": new, "P": patched}
    generator = random.Random(seed)
    values = {}

    def value(key):
        key = key[:2] if key[0] == "R" else key
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        return values[key]

    sims = {tag: Simulator(design, value) for tag, design in designs.items()}
    structure = Structure()
    differ = []
    claims = []
    for key, net in new.points.items():
        if key in ignored or key not in patched.points:
            continue
        other = patched.points[key]
        if sims["N"].value(net) != sims["P"].value(other):
            differ.append(key)
        elif structure.of(new, net) != structure.of(patched, other):
            claims.append((key, ("N", net, "P", other, False)))
    refuted = set()
    failed = prove([claim for _, claim in claims], designs, work, refuted=refuted)
    return differ + [claims[index][0] for index in sorted(refuted)], [claims[index][0] for index in sorted(failed - refuted)]


def patched_netlist(layout, new, patch, connections, rewired, added):
    """The layout's netlist as the patch leaves it, without scan and clock wiring."""
    netlist = object.__new__(Netlist)
    netlist.path = layout.netlist.path
    netlist.ports = layout.netlist.ports
    netlist.port_order = layout.netlist.port_order
    netlist.alias = dict(layout.netlist.alias)
    netlist.instances = {name: (cell, dict(pins)) for name, (cell, pins) in layout.netlist.instances.items()}
    registers = {}
    for source in added:
        entry = patch.new_registers[source]
        cell_name = new.netlist.instances[entry["inst"]][0]
        netlist.instances[entry["inst"]] = (cell_name, {"QN": entry["QN"]})
        registers[entry["inst"]] = source
    for inst, output in patch.new_gates.items():
        netlist.instances[inst] = (new.netlist.instances[inst][0], {"GCLK": output})
    for index, (cell_name, pins) in enumerate(patch.cells):
        netlist.instances[f"eco_cell_{index}"] = (cell_name, dict(pins))
    moves = dict(rewired)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = layout.cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net in moves and cell.directions.get(base_pin(pin)) == "input":
                pins[pin] = moves[net]
    for key, net in connections:
        if key[0] == "R":
            inst = patch.new_registers[key[1]]["inst"] if key[1] in patch.new_registers else layout.register_instances[key[1]]
            netlist.instances[inst][1]["D"] = net
        elif key[0] == "G":
            netlist.instances[key[1]][1]["ENA"] = net
        elif key[0] == "M":
            netlist.instances[key[1]][1][key[2]] = net
        else:
            netlist.alias[key[1]] = net
    return netlist, registers


def verify(args):
    """Every compare point of a patched layout's netlist against the new netlist: equal by
    simulation, then by structure or by proof. Returns the exit status."""
    shutil.rmtree(args.work, ignore_errors=True)
    cells = read_liberty(args.liberty)
    registers = read_registers(args.old.parent / "reports" / "registers.tsv")
    registers.update(read_registers(args.new.parent / "reports" / "registers.tsv"))
    new = Design(Netlist(args.new, args.top), cells, read_registers(args.new.parent / "reports" / "registers.tsv"), "new netlist")
    patched = Design(Netlist(args.verify, args.top), cells, registers, "patched layout")
    designs = {"N": new, "P": patched}
    ignored = {("O", port) for port in patched.netlist.ports if base_pin(port) in args.ignore_outputs}
    generator = random.Random(args.seed)
    values = {}

    def value(key):
        key = key[:2] if key[0] == "R" else key
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        return values[key]

    sims = {tag: Simulator(design, value) for tag, design in designs.items()}
    structure = Structure()
    missing = sorted(str(key) for key in set(new.points) ^ set(patched.points) if key not in ignored)
    differ = []
    claims = []
    same = 0
    for key, net in new.points.items():
        if key in ignored or key not in patched.points:
            continue
        other = patched.points[key]
        if sims["N"].value(net) != sims["P"].value(other):
            differ.append(key)
        elif structure.of(new, net) == structure.of(patched, other):
            same += 1
        else:
            claims.append((key, ("N", net, "P", other, False)))
    failed = prove([claim for _, claim in claims], designs, args.work / "verify")
    unproved = [claims[index][0] for index in sorted(failed)]
    with open(args.report, "w") as report:
        report.write(f"compare points            {len(new.points) - len(ignored)}\n")
        report.write(f"missing on one side       {len(missing)}\n")
        report.write(f"differ in simulation      {len(differ)}\n")
        report.write(f"same structure            {same}\n")
        report.write(f"proved equal              {len(claims) - len(failed)}\n")
        report.write(f"not proved                {len(unproved)}\n")
        for key in missing:
            report.write(f"missing {key}\n")
        for key in differ + unproved:
            report.write(f"unequal {' '.join(key)}\n")
        clocks = [source for source in new.register_instances if source in patched.clock_of and
                  new.clock_source(new.clock_of[source]) != patched.clock_source(patched.clock_of[source])]
        report.write(f"registers on another clock {len(clocks)}\n")
        for source in clocks:
            report.write(f"clock {source} {new.clock_source(new.clock_of[source])} {patched.clock_source(patched.clock_of[source])}\n")
    print(f"eco verify: {len(missing)} points missing, {len(differ)} differ, {len(unproved)} not proved, "
          f"{same + len(claims) - len(failed)} equal, {len(clocks)} registers on another clock")
    return 0 if not (missing or differ or unproved or clocks) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, type=Path, help="release synthesized netlist")
    parser.add_argument("--new", required=True, type=Path, help="new synthesized netlist")
    parser.add_argument("--layout", required=True, type=Path, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path, help="patch as Tcl")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--ignore-outputs", nargs="*", default=[], help="outputs rewired by scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify", type=Path, help="a patched netlist to compare with the new one instead")
    args = parser.parse_args()
    if args.verify:
        sys.exit(verify(args))

    shutil.rmtree(args.work, ignore_errors=True)
    cells = read_liberty(args.liberty)
    old_registers = read_registers(args.old.parent / "reports" / "registers.tsv")
    new_registers = read_registers(args.new.parent / "reports" / "registers.tsv")
    old = Design(Netlist(args.old, args.top), cells, old_registers, "release netlist")
    new = Design(Netlist(args.new, args.top), cells, new_registers, "new netlist")
    layout = Design(Netlist(args.layout, args.top), cells, old_registers, "layout")
    designs = {"R": old, "N": new, "L": layout}

    ignored = {("O", port) for port in layout.netlist.ports if base_pin(port) in args.ignore_outputs}
    for design in designs.values():
        for key in ignored:
            design.points.pop(key, None)

    generator = random.Random(args.seed)
    values = {}

    def value(key):
        key = key[:2] if key[0] == "R" else key
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        return values[key]

    sims = {tag: Simulator(design, value) for tag, design in designs.items()}

    # the layout must give the release netlist's functions, or the keys do not match
    mismatched = []
    for key, net in old.points.items():
        if key in layout.points and sims["R"].value(net) != sims["L"].value(layout.points[key]):
            mismatched.append(key)
    if mismatched:
        fail(f"{len(mismatched)} points differ between the release netlist and the layout, such as {mismatched[:5]}")
    missing = [key for key in old.points if key not in layout.points and key[0] != "O"]
    if missing:
        fail(f"{len(missing)} points of the release netlist are not in the layout, such as {missing[:5]}")

    for net in list(layout.driver):
        sims["L"].value(net)

    # changed points: different by simulation, or not proved equal
    changed = {}
    claims = []
    structure = Structure()
    same_structure = 0
    for key, net in new.points.items():
        if key not in old.points:
            changed[key] = "new"
        elif sims["N"].value(net) != sims["R"].value(old.points[key]):
            changed[key] = "changed"
        elif structure.of(new, net) == structure.of(old, old.points[key]):
            same_structure += 1
        else:
            claims.append((key, ("R", old.points[key], "N", net, False)))
    print(f"eco patch: {len(changed)} points differ in simulation, {same_structure} have the same structure, "
          f"{len(claims)} go to the SAT solver", flush=True)
    failed = prove([claim for _, claim in claims], designs, args.work / "points")
    for index in failed:
        changed[claims[index][0]] = "not proved equal"
    proved_points = len(claims) - len(failed)

    # registers and clocks
    added = sorted(source for source in new.register_instances if source not in old.register_instances)
    removed = sorted(source for source in old.register_instances if source not in new.register_instances)
    reclocked = []
    for source in new.register_instances:
        if source in old.register_instances:
            before = old.clock_source(old.clock_of[source])
            after = new.clock_source(new.clock_of[source])
            if before != after:
                reclocked.append((source, after))
    new_gates = sorted(inst for inst, (cell_name, _) in new.netlist.instances.items()
                       if cells[cell_name].kind() == "gate" and inst not in layout.netlist.instances)
    for key in new.points:
        if key[0] == "M" and key[1] not in layout.netlist.instances:
            fail(f"{key[1]} is new in the netlist; a patch adds registers, clock gates and logic only")

    # layout nets by function, those driven by cells first; clock nets are never reused
    clock_values = set()
    for source, net in layout.clock_of.items():
        clock = layout.clock_source(net)
        if clock is not None and clock[0] == "P":
            clock_values.add(value(clock))
    ranked = []
    for net, signature in sims["L"].signature.items():
        driver = layout.driver.get(net)
        if net.startswith("1'b") or driver is None or signature in clock_values:
            continue
        ranked.append((0 if driver[0] == "inst" else 1, net))
    table = {}
    for _, net in sorted(ranked):
        table.setdefault(sims["L"].signature[net], []).append(net)

    # Rewiring is judged by simulation and then proved on the whole patched netlist. Points whose
    # change simulation does not see take no rewired net, nor do points that a rewiring broke.
    excluded = set()
    protected = {key for key, state in changed.items() if state == "not proved equal"}
    registers_patched = dict(old_registers)
    for round_index in range(6):
        substitutions, covered, substituted_fanout = find_substitutions(layout, new, sims, changed, excluded, protected)
        print(f"eco patch: {len(substitutions)} layout nets take new drivers, for {len(covered)} points", flush=True)
        round_table = {}
        for signature, nets in table.items():
            kept = [net for net in nets if net not in substituted_fanout]
            if kept:
                round_table[signature] = kept

        # the patch, again whenever a reused net fails its proof
        forbidden = set()
        for attempt in range(20):
            patch = Patch(old, new, layout, sims, forbidden, round_table)
            for source in added:
                inst = new.register_instances[source]
                patch.new_registers[source] = {"inst": inst, "QN": patch.new_net()}
            for inst in new_gates:
                patch.new_gates[inst] = patch.new_net()
            connections = []
            rewired = []
            for net, candidate, inverted, _ in substitutions:
                driver = patch.build(candidate)
                if inverted:
                    output = patch.new_net()
                    patch.cells.append(["INVx1_ASAP7_75t_R", {"A": driver, "Y": output}])
                    driver = output
                rewired.append((net, driver))
            for key in sorted(changed, key=str):
                if key in covered:
                    continue
                connections.append((key, patch.build(new.points[key])))
            failed = prove(patch.claims, designs, args.work / f"reuse{round_index}_{attempt}")
            if not failed:
                break
            # a net of the new netlist whose match failed is copied, not matched again
            for index in failed:
                forbidden.add(patch.claims[index][3])
        else:
            fail("reused nets failed their proofs 20 times")

        # the whole patch, applied to the layout's netlist, against the new netlist
        netlist, new_names = patched_netlist(layout, new, patch, connections, rewired, added)
        registers_patched = dict(old_registers)
        registers_patched.update(new_names)
        patched = Design(netlist, cells, registers_patched, "patched netlist")
        wrong, undecided = compare_points(new, patched, ignored, args.work / f"check{round_index}", args.seed + 1)
        print(f"eco patch: the patched netlist has {len(wrong)} points unequal to the new netlist, "
              f"{len(undecided)} undecided", flush=True)
        if not wrong:
            break
        wrong_nets = {patched.points[key] for key in wrong if key in patched.points}
        blamed = [entry for entry in substitutions
                  if any(layout.points.get(key) in entry[3] for key in wrong)]
        if not blamed:
            fail(f"{len(wrong)} points of the patched netlist are wrong, such as {wrong[:5]}, and no rewired net feeds them")
        excluded.update(entry[0] for entry in blamed)
        protected.update(wrong)
    else:
        fail("the patched netlist stayed unequal to the new netlist")
    substitutions = [entry[:3] for entry in substitutions]

    # Tcl
    with open(args.out, "w") as out:
        out.write("set eco_new_nets {\n")
        for net in patch.nets:
            out.write(f"  {net}\n")
        out.write("}\n\nset eco_new_registers {\n")
        for source in added:
            entry = patch.new_registers[source]
            inst = entry["inst"]
            cell_name, pins = new.netlist.instances[inst]
            clock = new.clock_source(pins.get("CLK"))
            if clock is None or clock[0] not in ("P", "G"):
                fail(f"new register {inst} has a clock from neither a port nor a clock gate")
            clock_word = f"{'port' if clock[0] == 'P' else 'gate'} {clock[1]}"
            out.write(f"  {{{tcl_word(inst)} {cell_name} {{{clock_word}}} {entry['QN']}}}\n")
        out.write("}\n\nset eco_new_gates {\n")
        for inst, output in patch.new_gates.items():
            clock = new.clock_source(new.netlist.instances[inst][1].get("CLK"))
            if clock is None or clock[0] not in ("P", "G"):
                fail(f"new clock gate {inst} has a clock from neither a port nor a clock gate")
            out.write(f"  {{{tcl_word(inst)} {new.netlist.instances[inst][0]} "
                      f"{{{'port' if clock[0] == 'P' else 'gate'} {clock[1]}}} {output}}}\n")
        out.write("}\n\nset eco_removed_registers {\n")
        for source in removed:
            out.write(f"  {tcl_word(old.register_instances[source])}\n")
        out.write("}\n\nset eco_reclocked_registers {\n")
        for source, clock in reclocked:
            if clock is None or clock[0] not in ("P", "G"):
                fail(f"register {source} moves to a clock from neither a port nor a clock gate")
            inst = layout.register_instances[source]
            out.write(f"  {{{tcl_word(inst)} {{{'port' if clock[0] == 'P' else 'gate'} {clock[1]}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for cell_name, pins in patch.cells:
            words = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in pins.items())
            out.write(f"  {{{cell_name} {{{words}}}}}\n")
        out.write("}\n\nset eco_points {\n")
        for key, net in connections:
            if key[0] == "R":
                if key[1] in patch.new_registers:
                    target = f"pin {tcl_word(patch.new_registers[key[1]]['inst'])} D"
                else:
                    target = f"pin {tcl_word(layout.register_instances[key[1]])} D"
            elif key[0] == "O":
                target = f"port {tcl_word(key[1])}"
            elif key[0] == "G":
                target = f"pin {tcl_word(key[1])} ENA"
            else:
                target = f"pin {tcl_word(key[1])} {tcl_word(key[2])}"
            out.write(f"  {{{target} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_rewired_nets {\n")
        for net, driver in rewired:
            out.write(f"  {{{tcl_word(net)} {tcl_word(driver)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"compare points, new netlist      {len(new.points)}\n")
        report.write(f"unchanged, same structure        {same_structure}\n")
        report.write(f"unchanged, proved by SAT         {proved_points}\n")
        report.write(f"changed or new                   {len(changed)}\n")
        report.write(f"registers added                  {len(added)}\n")
        report.write(f"registers removed                {len(removed)}\n")
        report.write(f"clock gates added                {len(new_gates)}\n")
        report.write(f"registers reclocked              {len(reclocked)}\n")
        report.write(f"points met by rewired nets       {len(covered)}\n")
        report.write(f"layout nets rewired              {len(substitutions)}\n")
        report.write(f"cells copied                     {len(patch.cells)}\n")
        report.write(f"layout nets reused (proved)      {len(patch.claims)}\n")
        report.write(f"patch attempts                   {round_index + 1}, {attempt + 1}\n")
        report.write(f"patched points undecided         {len(undecided)}\n\n")
        for key in undecided:
            report.write(f"undecided {' '.join(key)}\n")
        report.write("point\tstate\n")
        for key in sorted(changed, key=str):
            report.write(f"{' '.join(key)}\t{changed[key]}\n")
        report.write("\ncell\tconnections\n")
        for cell_name, pins in patch.cells:
            report.write(f"{cell_name}\t{' '.join(f'{pin}={net}' for pin, net in pins.items())}\n")
    print(f"eco patch: {len(changed)} points changed, {len(added)} registers added, {len(removed)} removed, "
          f"{len(patch.cells)} cells copied, {len(patch.claims)} nets reused")


if __name__ == "__main__":
    main()
