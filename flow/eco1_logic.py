# ============================================================================
# eco1_logic.py : functional patch of release 1.1 on the 1.0 database
# ============================================================================

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

import odb

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEED = 11
CONE_LIMIT = 3000
SCAN_BUFFER = "BUFx2_ASAP7_75t_L"
ISOLATE_BUFFER = "BUFx4f_ASAP7_75t_L"
ISOLATE_LOADS = 4

# The specification's load limit of a flop, counted through buffers and
# inverters as the fanout check counts it
LOAD_LIMIT = 32
COPY_LOADS = 28
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINVDC)x")

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
SUPPLY = {"VDD", "VSS"}


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def smt_expression(text, operand):
    """Liberty function text as an SMT-LIB term; operand maps a pin name."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*",) or (peek() not in (None, "+", "^", ")", "*")):
            if peek() == "*":
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(not " + parse_not() + ")"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        else:
            result = operand(token)
        while peek() == "'":
            take()
            result = "(not " + result + ")"
        return result

    return parse_or()


def read_function_texts(paths):
    texts = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    texts.setdefault(cell, {})[pin] = match.group(1)
    return texts


# ----------------------------------------------------------------------------
# Yosys netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|(\d+'[bh][0-9a-fA-FxXzZ]+)|([(){}.,;:\[\]])")


def net_list(text):
    """Bits of a connection, most significant first, as plain names."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for part in split_top(text):
        part = part.strip()
        if not part:
            continue
        if part.startswith("\\"):
            bits.append(part[1:].strip())
        elif "'" in part:
            width, value = part.split("'")
            base = value[0]
            digits = value[1:]
            number = int(digits, 2 if base == "b" else 16)
            for index in reversed(range(int(width))):
                bits.append(f"1'b{(number >> index) & 1}")
        else:
            bits.append(re.sub(r"\s+", "", part))
    return bits


def split_top(text):
    parts = []
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current += char
            continue
        if char == ",":
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (master, {pin: [bits]})
        self.ports = {}          # bit name -> direction
        self.driver = {}         # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.assigns = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        vectors = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{index}]"] = direction
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
            left = net_list(match.group(1))
            right = net_list(match.group(2))
            for target, source in zip(left, right):
                self.assigns[target] = source
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:].strip() if name.startswith("\\") else name
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                bits = net_list(pin.group(2))
                connections[pin.group(1)] = bits
            self.cells[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net


def pin_bits(master, pin, bits):
    """(pin name with bit, net) pairs; buses name their bits as pin[index]."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]


# ----------------------------------------------------------------------------
# Random simulation of the combinational logic
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, netlist, functions, leaf_value):
        self.netlist = netlist
        self.functions = functions
        self.leaf_value = leaf_value
        self.driver = {}
        self.outputs = {}
        for name, (master, connections) in netlist.cells.items():
            cell_functions = functions.get(master, {})
            for pin, bits in connections.items():
                for pin_name, net in pin_bits(master, pin, bits):
                    if TIE.match(master) or not is_input(master, pin, functions):
                        self.driver[net] = (name, pin_name)
        self.values = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.netlist.ports and self.netlist.ports[current] == "input":
                self.values[current] = self.leaf_value(("port", current))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"eco1_logic.py: net {current} has no driver")
            name, pin = source
            master, connections = self.netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.values[current] = self.leaf_value(("cell", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                self.values[current] = MASK if "HI" in master else 0
                stack.pop()
                continue
            inputs = {}
            pending = []
            for input_pin, bits in connections.items():
                if input_pin == pin or input_pin in SUPPLY:
                    continue
                source_net = self.netlist.resolve(bits[0])
                if source_net in self.values:
                    inputs[input_pin] = self.values[source_net]
                else:
                    pending.append(source_net)
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[master][pin]
            self.values[current] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.values[net]


class Structure:
    """Structural hash and cone of each net, and its SMT-LIB definition."""

    def __init__(self, netlist, simulator, prefix):
        self.netlist = netlist
        self.simulator = simulator
        self.prefix = prefix
        self.memo = {}

    def source(self, net):
        """None for a port, ('leaf', key) for a register, macro or tie output,
        else (cell, output pin, [(input pin, net)])."""
        netlist = self.netlist
        if net in netlist.ports or net in ("1'b0", "1'b1"):
            return None
        name, pin = self.simulator.driver[net]
        master, connections = netlist.cells[name]
        if SEQUENTIAL.match(master) or TIE.match(master):
            return ("leaf", (name, pin))
        inputs = [(input_pin, netlist.resolve(bits[0])) for input_pin, bits in sorted(connections.items())
                  if input_pin != pin and input_pin not in SUPPLY]
        return (name, pin, inputs)

    def hash(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is None:
                self.memo[current] = hash(("port", current))
                stack.pop()
                continue
            if source[0] == "leaf":
                master = self.netlist.cells[source[1][0]][0]
                self.memo[current] = hash(("leaf", source[1], master if TIE.match(master) else ""))
                stack.pop()
                continue
            name, pin, inputs = source
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            self.memo[current] = hash((master, pin, tuple((input_pin, self.memo[input_net])
                                                          for input_pin, input_net in inputs)))
            stack.pop()
        return self.memo[net]

    def cone(self, net, limit):
        """Cells of the combinational cone, or None past the limit."""
        seen = set()
        cells = set()
        pending = [self.netlist.resolve(net)]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source is None or source[0] == "leaf":
                continue
            cells.add(source[0])
            if len(cells) > limit:
                return None
            pending += [input_net for _, input_net in source[2]]
        return cells

    def smt(self, nets, texts, declared, lines, names):
        """Definitions of the nets and their cones, in order."""
        order = []
        done = set(names)
        stack = [self.netlist.resolve(net) for net in nets]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            source = self.source(current)
            if source is None or source[0] == "leaf":
                key = ("port", current) if source is None else source[1]
                if current == "1'b0" or current == "1'b1":
                    names[current] = "false" if current == "1'b0" else "true"
                elif source is not None and TIE.match(self.netlist.cells[key[0]][0]):
                    names[current] = "true" if "HI" in self.netlist.cells[key[0]][0] else "false"
                else:
                    if key not in declared:
                        declared[key] = f"l{len(declared)}"
                        lines.append(f"(declare-const {declared[key]} Bool)")
                    names[current] = declared[key]
                done.add(current)
                stack.pop()
                continue
            name, pin, inputs = source
            pending = [input_net for _, input_net in inputs if input_net not in done]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            operands = dict((input_pin, names[input_net]) for input_pin, input_net in inputs)
            term = smt_expression(texts[master][pin], lambda token: operands[token])
            names[current] = f"{self.prefix}{len(names)}"
            lines.append(f"(define-fun {names[current]} () Bool {term})")
            done.add(current)
            stack.pop()


def prove(old_structure, new_structure, pairs, texts, solver="z3"):
    """SAT check of each (old net, new net) pair; True where they differ."""
    declared = {}
    lines = []
    old_names = {}
    new_names = {}
    old_structure.smt([old for old, _ in pairs], texts, declared, lines, old_names)
    new_structure.smt([new for _, new in pairs], texts, declared, lines, new_names)
    for old, new in pairs:
        first = old_names[old_structure.netlist.resolve(old)]
        second = new_names[new_structure.netlist.resolve(new)]
        lines.append(f"(push 1) (assert (distinct {first} {second})) (check-sat) (pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        raise SystemExit(f"eco1_logic.py: solver answered {answers[:4]} for {len(pairs)} checks: "
                         f"{result.stderr[:300]}")
    return [answer == "sat" for answer in answers]


def is_input(master, pin, functions):
    if TIE.match(master):
        return False
    cell_functions = functions.get(master, {})
    if pin in cell_functions:
        return False
    if master.startswith("fakeram"):
        return pin != "rd_out"
    if master.startswith("ICG"):
        return pin != "GCLK"
    if SEQUENTIAL.match(master):
        return pin not in ("Q", "QN")
    return True


def compare_points(netlist, functions):
    """Inputs of sequential cells and macros, and output ports."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, bits in connections.items():
            if pin in SUPPLY or pin in ("CLK", "clk") or not is_input(master, pin, functions):
                continue
            for pin_name, net in pin_bits(master, pin, bits):
                points[(name, pin_name)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# ----------------------------------------------------------------------------
# Database names
# ----------------------------------------------------------------------------

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    return "{" + name + "}"


def is_logic(master):
    name = master.getName()
    if SEQUENTIAL.match(name) or master.isBlock() or master.getType() != "CORE":
        return False
    return not re.match(r"^(TAPCELL|FILLER|DECAP)", name)


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Patch:
    """Edits of the 1.0 database, kept as a list and written as Tcl."""

    def __init__(self, block, database, functions, scan_flop):
        self.block = block
        self.database = database
        self.functions = functions
        self.scan_flop = scan_flop
        self.new_insts = {}       # name -> [master, {pin: net}]
        self.new_nets = []
        self.net_of = {}          # 1.1 netlist net -> database net name
        self.reconnect = []       # (database inst, pin, net)
        self.disconnected = set() # database nets that lost a load
        self.removed = []
        self.touched = set()
        self.count = 0
        self.copies = defaultdict(list)
        for inst in block.getInsts():
            match = re.fullmatch(r"(.*)_copy\d+", inst.getName())
            if match:
                self.copies[match.group(1)].append(inst)

    def new_net(self):
        self.count += 1
        name = f"eco1_n{self.count}"
        self.new_nets.append(name)
        self.touched.add(name)
        return name

    def database_net(self, inst_name, pin):
        inst = self.block.findInst(db_name(inst_name))
        if inst is None:
            raise SystemExit(f"eco1_logic.py: {inst_name} is not in the database")
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            raise SystemExit(f"eco1_logic.py: {inst_name}/{pin} has no net in the database")
        return iterm.getNet().getName()

    def port_net(self, port):
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"eco1_logic.py: port {port} not in the database")
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        # Through the port's own buffer (an input buffer, or a repair buffer
        # of a long port wire), so the port keeps one load
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            buffer = loads[0].getInst()
            outputs = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()]
            return outputs[0].getNet().getName()
        return net.getName()

    def map_net(self, netlist, simulator, net, new_registers, cone_set):
        net = netlist.resolve(net)
        if net in self.net_of:
            return self.net_of[net]
        if net in netlist.ports:
            result = self.port_net(net)
        else:
            source = simulator.driver.get(net)
            if source is None:
                raise SystemExit(f"eco1_logic.py: 1.1 net {net} has no driver")
            name, pin = source
            if name in cone_set or name in new_registers:
                result = self.new_net()
            else:
                result = self.database_net(name, pin)
        self.net_of[net] = result
        return result

    def build(self, netlist, simulator, changed, new_registers, cone):
        cone_set = set(cone)
        register_set = set(new_registers)
        for index, name in enumerate(cone):
            master, connections = netlist.cells[name]
            pins = {}
            for pin, bits in connections.items():
                if pin in SUPPLY:
                    continue
                pins[pin] = self.map_net(netlist, simulator, bits[0], register_set, cone_set)
            self.new_insts[f"eco1_g{index + 1}"] = [master, pins, name]
        for name in new_registers:
            master, connections = netlist.cells[name]
            if master != "DFFHQNx1_ASAP7_75t_L":
                raise SystemExit(f"eco1_logic.py: new {master} {name} is not a plain flop")
            pins = {"QN": self.map_net(netlist, simulator, connections["QN"][0], register_set, cone_set)}
            self.new_insts[db_name(name)] = [self.scan_flop, pins, name]
        self.clock_net = {}
        for name in new_registers:
            self.clock_net[name] = netlist.resolve(netlist.cells[name][1]["CLK"][0])
        self.netlist = netlist
        for name, pin in changed:
            if name == "port":
                raise SystemExit(f"eco1_logic.py: output port {pin} changed")
            net = self.map_net(netlist, simulator, new_points_net(netlist, name, pin), register_set, cone_set)
            if name in register_set:
                self.new_insts[db_name(name)][1][pin] = net
                continue
            targets = [self.block.findInst(db_name(name))] + self.copies.get(db_name(name), [])
            if targets[0] is None:
                raise SystemExit(f"eco1_logic.py: {name} is not in the database")
            for inst in targets:
                iterm = inst.findITerm(pin)
                old_net = iterm.getNet()
                if old_net is not None:
                    self.disconnected.add(old_net.getName())
                    self.touched.add(old_net.getName())
                self.reconnect.append((inst.getName(), pin, net))
        for master, pins, _ in self.new_insts.values():
            for net in pins.values():
                self.touched.add(net)

    def sweep(self):
        """Gates left without loads once the changed pins take their new cones."""
        reconnected = {(inst, pin) for inst, pin, _ in self.reconnect}
        gone = set()
        queue = deque(sorted(self.disconnected))
        used = {net for _, pins, _ in self.new_insts.values() for net in pins.values()}
        while queue:
            net = self.block.findNet(queue.popleft())
            if net is None or net.getBTerms() or net.getName() in used:
                continue
            loads = [iterm for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getInst().getName() not in gone
                     and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in reconnected]
            if loads:
                continue
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            for iterm in drivers:
                inst = iterm.getInst()
                if inst.getName() in gone or not is_logic(inst.getMaster()):
                    continue
                others = [other for other in inst.getITerms()
                          if other.isOutputSignal() and other.getNet() is not None
                          and other.getNet().getName() != net.getName()]
                if others:
                    continue
                gone.add(inst.getName())
                self.removed.append(inst.getName())
                for other in inst.getITerms():
                    if other.isInputSignal() and other.getNet() is not None:
                        self.touched.add(other.getNet().getName())
                        queue.append(other.getNet().getName())
        self.gone = gone
        self.dead_nets = set()
        for name in self.disconnected | {net for net in self.touched if not net.startswith("eco1_n")}:
            net = self.block.findNet(name)
            if net is None:
                continue
            alive = [iterm for iterm in net.getITerms()
                     if iterm.getInst().getName() not in gone
                     and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in reconnected]
            if not alive and not net.getBTerms() and name not in used:
                self.dead_nets.add(name)
        self.touched -= self.dead_nets

    def place(self):
        """Target points: the mean of each new cell's connected pins."""
        position = {}
        fixed = defaultdict(list)
        for inst_name, pin, net in self.reconnect:
            fixed[net].append(location(self.block.findInst(inst_name)))
        for name in self.touched:
            net = self.block.findNet(name)
            if net is None:
                continue
            for iterm in net.getITerms():
                if iterm.getInst().getName() in self.gone:
                    continue
                fixed[name].append(location(iterm.getInst()))
        members = defaultdict(list)
        for inst, (master, pins, _) in self.new_insts.items():
            for net in pins.values():
                members[net].append(inst)
        die = self.block.getCoreArea()
        centre = ((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2)
        for inst in self.new_insts:
            points = [point for net in self.new_insts[inst][1].values() for point in fixed.get(net, [])]
            position[inst] = mean(points) if points else centre
        for _ in range(30):
            for inst, (master, pins, _) in self.new_insts.items():
                points = []
                for net in pins.values():
                    points += fixed.get(net, [])
                    points += [position[other] for other in members[net] if other != inst]
                if points:
                    position[inst] = mean(points)
        self.position = position

    def isolate(self):
        """A 1.0 net that takes several new loads drives them through a
        buffer of its own, so its slew stays near the 1.0 value and the
        repair, which may not touch its 1.0 loads, can size the new side.
        Where the net is a flop's output and the new loads would take the
        flop over its load limit, a new copy of the flop drives them."""
        new_loads = defaultdict(list)
        for inst, (master, pins, _) in self.new_insts.items():
            for pin, net in pins.items():
                if pin in ("QN", "Y", "CLK", "SE", "SI") or net.startswith("eco1_n"):
                    continue
                new_loads[net].append((inst, pin))
        # Loads of each new net, for the leaf count through new buffers
        self.net_loads = defaultdict(list)
        for inst, (master, pins, _) in self.new_insts.items():
            for pin, net in pins.items():
                if pin not in ("QN", "Y"):
                    self.net_loads[net].append(inst)
        for inst, pin, net in self.reconnect:
            self.net_loads[net].append(inst)
        buffers = 0
        self.register_copies = []
        self.copy_of = {}
        for net, loads in sorted(new_loads.items()):
            if len(loads) < ISOLATE_LOADS:
                continue
            register = self.register_driver(net)
            weights = [self.leaf_weight(inst) for inst, _ in loads]
            if register is not None and leaf_loads(self.block.findNet(net)) + sum(weights) > LOAD_LIMIT:
                # A new buffer or inverter heavier than COPY_LOADS is split
                # into parts first, so that no copy passes the limit
                for load, weight in list(zip(loads, weights)):
                    if weight > COPY_LOADS:
                        loads.extend(self.split_driver(load[0], weight))
                weights = [self.leaf_weight(inst) for inst, _ in loads]
                # Copies share the loads, heaviest first, each within
                # COPY_LOADS
                groups = []
                for load, weight in sorted(zip(loads, weights), key=lambda item: (-item[1], item[0])):
                    for group in groups:
                        if group[0] + weight <= COPY_LOADS:
                            group[0] += weight
                            group[1].append(load)
                            break
                    else:
                        groups.append([weight, [load]])
                groups = [members for _, members in groups]
                for group in groups:
                    output = self.new_net()
                    name = self.copy_register(register, output)
                    self.position[name] = mean([self.position[inst] for inst, _ in group])
                    for inst, pin in group:
                        self.new_insts[inst][1][pin] = output
                continue
            output = self.new_net()
            buffers += 1
            name = f"eco1_b{buffers}"
            self.new_insts[name] = [ISOLATE_BUFFER, {"A": net, "Y": output}, name]
            self.position[name] = mean([self.position[inst] for inst, _ in loads])
            for inst, pin in loads:
                self.new_insts[inst][1][pin] = output
        print(f"eco1_logic.py: {buffers} buffers between 1.0 nets and their new loads, "
              f"{len(self.register_copies)} register copies")

    def split_driver(self, inst, weight):
        """Parts of a new buffer or inverter, each with its own output net
        and a share of the loads; the added parts, with their input pin."""
        master, pins, netlist_name = self.new_insts[inst]
        output = pins["Y"]
        input_pin = [pin for pin in pins if pin != "Y"][0]
        sinks = [(other, pin) for other, (_, other_pins, _) in self.new_insts.items()
                 for pin, net in other_pins.items() if net == output and pin not in ("QN", "Y")]
        sinks += [(other, pin) for other, pin, net in self.reconnect if net == output]
        parts = -(-weight // COPY_LOADS)
        share = -(-len(sinks) // parts)
        sinks.sort(key=lambda sink: self.position.get(sink[0]) or location(self.block.findInst(sink[0])))
        added = []
        for index in range(1, parts):
            moved = sinks[index * share:(index + 1) * share]
            if not moved:
                break
            name = f"{inst}_part{index}"
            net = self.new_net()
            self.new_insts[name] = [master, {input_pin: pins[input_pin], "Y": net}, netlist_name]
            points = [self.position.get(other) or location(self.block.findInst(other)) for other, _ in moved]
            self.position[name] = mean(points)
            moved_set = set(moved)
            for other, pin in moved:
                if other in self.new_insts and self.new_insts[other][1].get(pin) == output:
                    self.new_insts[other][1][pin] = net
            self.reconnect = [(other, pin, net if (other, pin) in moved_set and old == output else old)
                              for other, pin, old in self.reconnect]
            self.net_loads[net] = [other for other, _ in moved]
            self.net_loads[output] = [other for other in self.net_loads[output] if other not in {o for o, _ in moved}]
            added.append((name, input_pin))
        print(f"eco1_logic.py: {inst} split into {len(added) + 1} parts for {weight} loads")
        return added

    def leaf_weight(self, inst, depth=0):
        """Loads that a new cell stands for: one, or through a buffer or an
        inverter the loads of its output."""
        if inst not in self.new_insts:
            return 1
        master, pins, _ = self.new_insts[inst]
        if not TRANSPARENT.match(master) or "Y" not in pins or depth > 16:
            return 1
        return max(1, sum(self.leaf_weight(load, depth + 1) for load in self.net_loads.get(pins["Y"], [])))

    def register_driver(self, net):
        """The 1.0 scan flop whose output is the net, if any."""
        for iterm in self.block.findNet(net).getITerms():
            if iterm.isOutputSignal() and iterm.getInst().getMaster().getName() == self.scan_flop:
                return iterm.getInst()
        return None

    def copy_register(self, register, output):
        """A new flop beside the 1.0 copies of a register, on the same data
        and clock; the stitch gives it a clock leaf and a chain place."""
        base = re.sub(r"_copy\d+$", "", register.getName())
        names = [inst if isinstance(inst, str) else inst.getName() for inst in self.copies.get(base, [])]
        numbers = [int(re.search(r"(\d+)$", other).group(1)) for other in names]
        name = f"{base}_copy{max(numbers, default=0) + 1}"
        self.copies[base].append(name)
        plain = base.replace("\\[", "[").replace("\\]", "]")
        if plain not in self.netlist.cells:
            raise SystemExit(f"eco1_logic.py: register {plain} is not in the 1.1 netlist")
        copy = plain + name[len(base):]
        # The data net as the patch leaves it, if the register's D changed
        data = register.findITerm("D").getNet().getName()
        for inst, pin, net in self.reconnect:
            if inst == register.getName() and pin == "D":
                data = net
        self.touched.add(data)
        self.new_insts[name] = [self.scan_flop, {"D": data, "QN": output}, copy]
        self.copy_of[name] = self.block.findInst(base)
        self.clock_net[copy] = self.netlist.resolve(self.netlist.cells[plain][1]["CLK"][0])
        self.register_copies.append(copy)
        print(f"eco1_logic.py: {copy} drives the new loads of {register.getName()}")
        return name

    def stitch(self):
        """New flops at the head of the clk chains, which stay within one flop."""
        scan_master = self.database.findMaster(self.scan_flop)
        self.chain_edits = []
        new_flops = [inst for inst, (master, _, _) in self.new_insts.items() if master == self.scan_flop]

        # Clock and scan-enable leaves of the flops on the same netlist clock.
        # A leaf takes new flops only up to the largest load that the tree
        # stage gave any leaf, so its slew and delay stay those of the tree.
        leaves = {}
        for flop in sorted(new_flops, key=lambda flop: self.position[flop]):
            netlist_name = self.new_insts[flop][2]
            clock = self.clock_net[netlist_name]
            if clock not in leaves:
                peers = [self.block.findInst(db_name(name)) for name, (master, connections) in self.netlist.cells.items()
                         if master.startswith("DFF") and name not in self.new_insts
                         and self.netlist.resolve(connections["CLK"][0]) == clock]
                peers = [peer for peer in peers if peer is not None and peer.getMaster() == scan_master]
                leaves[clock] = {pin: self.leaf_table([peer.findITerm(pin).getNet() for peer in peers])
                                 for pin in ("CLK", "SE")}
            point = self.position[flop]
            if flop in self.copy_of:
                # A register copy takes its original's clock and scan-enable
                # leaves, so that it is clocked as the original is
                for pin in ("CLK", "SE"):
                    leaf = self.copy_of[flop].findITerm(pin).getNet().getName()
                    self.new_insts[flop][1][pin] = leaf
                    self.touched.add(leaf)
                print(f"eco1_logic.py: {flop} clock {self.new_insts[flop][1]['CLK']}, "
                      f"scan enable {self.new_insts[flop][1]['SE']}, as its original")
                continue
            for pin in ("CLK", "SE"):
                table = leaves[clock][pin]
                open_leaves = [name for name, (count, points) in table["nets"].items() if count < table["cap"]]
                if not open_leaves:
                    raise SystemExit(f"eco1_logic.py: no {pin} leaf with room for {flop}")
                chosen = min(open_leaves, key=lambda name: min(distance(other, point) for other in table["nets"][name][1]))
                table["nets"][chosen][0] += 1
                self.new_insts[flop][1][pin] = chosen
                self.touched.add(chosen)
            print(f"eco1_logic.py: {flop} clock {self.new_insts[flop][1]['CLK']}, "
                  f"scan enable {self.new_insts[flop][1]['SE']}")
        chains = []
        members_of = {}
        for index in range(16):
            net = self.block.findBTerm(f"scan_in[{index}]").getNet()
            first = None
            length = 0
            while True:
                following = follow(net, scan_master)
                if following is None:
                    break
                if first is None:
                    first = following
                length += 1
                members_of[following.getInst().getName()] = index
                net = following.getInst().findITerm("QN").getNet()
            chains.append([index, length, first])

        # Copies of apb_pclk registers go at the head of chain 15, the rest
        # are spread over the clk chains 0 to 14 to keep them balanced
        apb_flops = [flop for flop in new_flops
                     if flop in self.copy_of and members_of.get(self.copy_of[flop].getName()) == 15]
        core_flops = [flop for flop in new_flops if flop not in apb_flops]
        core_chains = chains[:15]
        total = sum(length for _, length, _ in core_chains) + len(core_flops)
        base, extra = divmod(total, len(core_chains))
        ordered = sorted(core_chains, key=lambda chain: -chain[1])
        finals = {chain[0]: base + (1 if position < extra else 0) for position, chain in enumerate(ordered)}
        finals[15] = chains[15][1] + len(apb_flops)
        queues = {index: [] for index in range(16)}
        queues[15] = sorted(apb_flops, key=lambda flop: self.position[flop])
        queue = sorted(core_flops, key=lambda flop: self.position[flop])
        for index, length, first in sorted(core_chains, key=lambda chain: location(chain[2].getInst())):
            count = finals[index] - length
            if count < 0:
                raise SystemExit(f"eco1_logic.py: chain {index} would need {count} flops")
            queues[index] = [queue.pop(0) for _ in range(count)]
        if queue:
            raise SystemExit(f"eco1_logic.py: {len(queue)} new flops left without a chain")
        for index, length, first in chains:
            members = queues[index]
            if not members:
                continue
            head_net = first.getNet().getName()
            self.touched.add(head_net)
            self.new_insts[members[0]][1]["SI"] = head_net
            for before, after in zip(members, members[1:]):
                self.new_insts[after][1]["SI"] = self.new_insts[before][1]["QN"]
            # The chain's old head may lie far from the new flops, so a buffer
            # beside it drives its scan input. Repair can then buffer the long
            # scan net between new cells without touching a 1.0 cell.
            buffer = f"eco1_s{index}"
            net = self.new_net()
            self.new_insts[buffer] = [SCAN_BUFFER, {"A": self.new_insts[members[-1]][1]["QN"], "Y": net}, buffer]
            self.position[buffer] = location(first.getInst())
            self.chain_edits.append((first.getInst().getName(), net))
            print(f"eco1_logic.py: chain {index} {length} + {len(members)} flops, head {first.getInst().getName()}")
        self.chain_lengths = {index: finals[index] for index, _, _ in chains}

    def leaf_table(self, nets):
        """Sink count and sink points of each leaf net, and the largest count."""
        table = {}
        for net in nets:
            if net is None or net.getName() in table:
                continue
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            table[net.getName()] = [len(sinks), [location(iterm.getInst()) for iterm in sinks]]
        return {"nets": table, "cap": max(count for count, _ in table.values())}

    def write(self, path):
        lines = ["# Generated by flow/eco1_logic.py: release 1.1 functional patch of the 1.0 database",
                 "set block [ord::get_db_block]",
                 "set db [ord::get_db]",
                 ""]
        lines.append("# Nets")
        for net in self.new_nets:
            lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
        lines.append("")
        lines.append("# Old pins off their nets")
        for inst, pin, _ in self.reconnect:
            lines.append(f"[[$block findInst {tcl_word(inst)}] findITerm {tcl_word(pin)}] disconnect")
        for inst, _ in self.chain_edits:
            lines.append(f"[[$block findInst {tcl_word(inst)}] findITerm SI] disconnect")
        lines.append("")
        lines.append("# Swept gates")
        for inst in self.removed:
            lines.append(f"odb::dbInst_destroy [$block findInst {tcl_word(inst)}]")
        for net in sorted(self.dead_nets):
            lines.append(f"odb::dbNet_destroy [$block findNet {tcl_word(net)}]")
        lines.append("")
        lines.append("# New cells at their target points")
        for inst, (master, pins, _) in self.new_insts.items():
            x, y = self.position[inst]
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(inst)}]")
            lines.append(f"$inst setLocation {int(x)} {int(y)}")
            lines.append("$inst setPlacementStatus PLACED")
            for pin, net in sorted(pins.items()):
                lines.append(f"[$inst findITerm {tcl_word(pin)}] connect [$block findNet {tcl_word(net)}]")
            lines.append(f"lappend ::eco_new_insts {tcl_word(inst)}")
        lines.append("")
        lines.append("# Changed pins onto their new cones, chain heads onto the new flops")
        for inst, pin, net in self.reconnect:
            lines.append(f"[[$block findInst {tcl_word(inst)}] findITerm {tcl_word(pin)}] connect "
                         f"[$block findNet {tcl_word(net)}]")
        for inst, net in self.chain_edits:
            lines.append(f"[[$block findInst {tcl_word(inst)}] findITerm SI] connect [$block findNet {tcl_word(net)}]")
        lines.append("")
        lines.append("# Nets to route again")
        for net in sorted(self.touched):
            lines.append(f"lappend ::eco_touched_nets {tcl_word(net)}")
        lines.append("global_connect")
        open(path, "w").write("\n".join(lines) + "\n")

    def summary(self, changed, new_registers, cone):
        added = {}
        for inst, (master, _, _) in self.new_insts.items():
            added[master] = added.get(master, 0) + 1
        removed = defaultdict(int)
        for inst in self.removed:
            removed[self.block.findInst(inst).getMaster().getName()] += 1
        return {
            "changed_points": [f"{name}/{pin}" for name, pin in changed],
            "new_flops": len(new_registers),
            "new_flop_names": new_registers,
            "cells_added": len(self.new_insts),
            "cells_removed": len(self.removed),
            "cells_resized": 0,
            "added_by_master": dict(sorted(added.items())),
            "removed_by_master": dict(sorted(removed.items())),
            "removed_names": self.removed,
            "nets_touched": len(self.touched),
            "nets_new": len(self.new_nets),
            "nets_destroyed": len(self.dead_nets),
            "chain_lengths": self.chain_lengths,
            "cone_cells": len(cone),
            "reconnected_pins": [f"{inst}/{pin}" for inst, pin, _ in self.reconnect],
        }


def write_except(path, patch, new_registers):
    """Names for the [frozen] table: the cells that the patch adds or removes."""
    plain = [name.replace("\\[", "[").replace("\\]", "]") for name in patch.removed]
    lines = ["# Generated by flow/eco1_logic.py: the cells that the release 1.1 patch",
             "# removes, and the new flops and register copies that join the clock",
             "# tree. Other added",
             "# cells change nothing that [frozen] keeps.",
             "[frozen]",
             "except = ["]
    names = sorted(new_registers) + sorted(patch.register_copies) + sorted(plain)
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    open(path, "w").write("\n".join(lines) + "\n")


def leaf_loads(net):
    """Signal loads that a net reaches through buffers and inverters."""
    loads = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        loads += sum(1 for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if TRANSPARENT.match(master.getName()):
                pending += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal()]
            elif iterm.getMTerm().getSigType() != "CLOCK" and iterm.getMTerm().getName() not in ("SI", "SE") \
                    and not (master.isBlock() and iterm.getMTerm().getName() == "clk"):
                loads += 1
    return loads


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def follow(net, scan_master):
    """The one scan input that a chain net reaches, through buffers,
    inverters and hold delay cells."""
    found = []
    pending = [net]
    steps = 0
    while pending and steps < 64:
        current = pending.pop()
        steps += 1
        if current is None:
            continue
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster() == scan_master:
                found.append(iterm)
            elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found[0] if len(found) == 1 else None


def new_points_net(netlist, name, pin):
    master, connections = netlist.cells[name]
    for pin_name, bits in connections.items():
        for bit_name, net in pin_bits(master, pin_name, bits):
            if bit_name == pin:
                return net
    raise SystemExit(f"eco1_logic.py: {name}/{pin} not in the 1.1 netlist")


def main():
    parser = argparse.ArgumentParser(description="functional patch of release 1.1")
    parser.add_argument("--start", required=True)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--except-list", required=True)
    parser.add_argument("--proof-cache")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.old_synth)
    new = Netlist(args.new_synth)
    print(f"eco1_logic.py: 1.0 synthesis {len(old.cells)} cells, 1.1 synthesis {len(new.cells)} cells")

    # Changed compare points, by random simulation of both netlists from the
    # same register, port and macro values
    leaves = {}
    generator = random.Random(SEED)

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(WIDTH)
        return leaves[key]

    old_sim = Simulator(old, functions, leaf_value)
    new_sim = Simulator(new, functions, leaf_value)
    old_points = compare_points(old, functions)
    new_points = compare_points(new, functions)
    # Points that differ in a random pattern are changed. The rest that
    # differ in structure are proved by SAT where their cones are small; a
    # rare decode (one APB offset) escapes random patterns. Larger cones
    # rest on the random patterns, and sign-off's equivalence check of the
    # patched netlist covers every point.
    texts = read_function_texts(args.liberty)
    old_structure = Structure(old, old_sim, "o")
    new_structure = Structure(new, new_sim, "n")
    changed = []
    candidates = []
    random_only = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
            continue
        if new_sim.value(net) != old_sim.value(old_points[key]):
            changed.append(key)
            continue
        if new_structure.hash(net) == old_structure.hash(old_points[key]):
            continue
        old_cone = old_structure.cone(old_points[key], CONE_LIMIT)
        new_cone = new_structure.cone(net, CONE_LIMIT)
        if old_cone is None or new_cone is None:
            random_only.append(key)
        else:
            candidates.append(key)
    print(f"eco1_logic.py: {len(candidates)} points to prove, {len(random_only)} with cones over "
          f"{CONE_LIMIT} cells left to random patterns")
    # The proof's answers are kept beside the patch for the same two
    # netlists, so a later change of the physical part does not repeat it
    digest = hashlib.sha256(open(args.old_synth, "rb").read() + open(args.new_synth, "rb").read()).hexdigest()
    cache = {}
    if args.proof_cache and os.path.exists(args.proof_cache):
        cache = json.load(open(args.proof_cache))
    if cache.get("digest") == digest and cache.get("candidates") == [list(key) for key in candidates]:
        differs = cache["differs"]
        print(f"eco1_logic.py: proof answers from {args.proof_cache}")
    else:
        differs = prove(old_structure, new_structure,
                        [(old_points[key], new_points[key]) for key in candidates], texts)
        if args.proof_cache:
            json.dump({"digest": digest, "candidates": [list(key) for key in candidates], "differs": differs},
                      open(args.proof_cache, "w"))
    changed += [tuple(key) for key, differ in zip(candidates, differs) if differ]
    changed.sort()
    removed_points = sorted(set(old_points) - set(new_points))
    new_registers = sorted({name for name, _ in changed if name != "port" and name not in old.cells})
    print(f"eco1_logic.py: {len(changed)} changed points, {len(new_registers)} new sequential cells, "
          f"{len(removed_points)} points gone")
    if removed_points:
        raise SystemExit(f"eco1_logic.py: points only in 1.0: {removed_points[:8]}")
    for key in changed:
        print(f"eco1_logic.py: changed {key[0]}/{key[1]}")

    # Cones of the changed points in the 1.1 netlist, back to sequential
    # cells, ports and ties
    cone = []
    seen = set()
    queue = deque(new.resolve(new_points[key]) for key in changed)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = new_sim.driver.get(net)
        if source is None:
            continue
        name, _ = source
        master, connections = new.cells[name]
        if SEQUENTIAL.match(master):
            continue
        if name not in cone:
            cone.append(name)
        for pin, bits in connections.items():
            if pin in SUPPLY or not is_input(master, pin, functions):
                continue
            queue.append(new.resolve(bits[0]))
    print(f"eco1_logic.py: cone of {len(cone)} cells")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.start)
    block = database.getChip().getBlock()
    patch = Patch(block, database, functions, args.scan_flop)
    patch.build(new, new_sim, changed, new_registers, cone)
    patch.sweep()
    patch.place()
    patch.isolate()
    patch.stitch()
    patch.write(args.patch)
    summary = patch.summary(changed, new_registers, cone)
    summary["points_proved"] = len(candidates)
    summary["points_random_only"] = len(random_only)
    write_except(args.except_list, patch, new_registers)
    json.dump(summary, open(args.report, "w"), indent=1)
    for key in ("cells_added", "cells_removed", "cells_resized", "new_flops", "nets_touched"):
        print(f"eco1_logic.py: {key} {summary[key]}")


if __name__ == "__main__":
    main()
