#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_patch.py  Functional patch from two netlists, as layout edits
# ----------------------------------------------------------------
"""Functional patch of a routed layout from a new synthesized netlist.

Usage: eco_patch.py --liberty LIB [--liberty LIB ...] --old OLD.v --new NEW.v
                    --layout LAYOUT.v --edits EDITS.tcl --report REPORT.rpt
                    [--words N] [--max-fanout N] [--buffer CELL] [--spare PATTERN ...]

Every net of the three netlists is simulated on the same random patterns,
with the register outputs, macro and pad outputs and clock gates as free
inputs matched by instance name. An input pin of a register, macro, pad
or clock gate whose net differs between the new netlist and the layout
is a changed endpoint; a register of the new netlist that the layout
lacks is a new one. The old netlist must differ from the new one at
exactly the same endpoints, or the layout is not the old netlist's. A
register of the layout that the new netlist lacks stays where it is,
unused: the endpoints that read it change, and its own cone and scan
link are left as they are.

Each changed endpoint takes the cone of its new net. The cone stops at
register, macro and pad outputs, and at a net that equals a layout net
on every pattern and then on every value of the inputs of both cones;
its other gates are copied. EDITS.tcl lists the new nets, cells and
registers and the pins that change, for eco_edit.tcl.

The registers so found, and the new ones, then drive all ones and all
zeros on a third of the patterns each, and the comparison is repeated
until it finds no more. An endpoint whose change shows on none of the
patterns is taken as unchanged. Only the equivalence check of the final netlist rules that
out.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

import numpy as np

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# ================================================================
# Liberty
# ================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.state = False
        self.register = False
        self.pad = False
        self.buses = {}

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or base in self.outputs:
            return "output"
        if pin in self.inputs or base in self.inputs:
            return "input"
        return None


def liberty_expression(text, pins):
    """Python expression over numpy words for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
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
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONE"
        else:
            if token not in pins:
                raise KeyError(token)
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result


def read_liberty(paths, cells):
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = None
        pin = None
        pin_depth = None
        for match in re.finditer(r"(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text):
            if match.group(0) == "}":
                depth -= 1
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
                continue
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                depth += 1
                if group == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                elif cell is not None and group in ("pin", "bus") and pin is None:
                    pin = name
                    pin_depth = depth
                elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.state = True
                    cell.register = cell.register or group in ("ff", "ff_bank")
                continue
            key, value = match.group(3), match.group(4).strip()
            if cell is None:
                continue
            if key == "pad_cell" and value == "true":
                cell.pad = True
            elif key == "clock_gating_integrated_cell":
                cell.state = True
            elif pin is not None and key == "direction":
                if value == "output":
                    cell.outputs.append(pin)
                elif value in ("input", "inout"):
                    cell.inputs.append(pin)
                if value == "inout":
                    cell.pad = True
            elif pin is not None and key == "function":
                cell.functions[pin] = value
            elif pin is not None and key == "clock" and value == "true":
                cell.clock_pins.add(pin)
    for cell in cells.values():
        cell.combinational = (not cell.state and not cell.pad and cell.outputs
                              and all(p in cell.functions for p in cell.outputs))
        cell.models = {}
        if cell.combinational:
            try:
                for pin in cell.outputs:
                    expression = liberty_expression(cell.functions[pin], set(cell.inputs))
                    cell.models[pin] = eval(f"lambda v: {expression}", {"ZERO": 0, "ONE": ~np.uint64(0)})
            except (KeyError, ValueError):
                cell.combinational = False
                cell.models = {}
    return cells


# ================================================================
# Netlist
# ================================================================
def net_name(token):
    """Netlist reference as a plain name; escaped names keep brackets."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip(), True
    return token, False


def layout_name(name, escaped):
    """The database's name for a netlist name."""
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.insts = {}
        self.escaped = {}
        self.ports_in = []
        self.ports_out = []
        self.net_escaped = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            cell = match.group(1)
            name, escaped = net_name(match.group(2))
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3), re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [p for p in re.split(r"\s*,\s*", value[1:-1].strip())]
                    width = len(parts)
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{width - 1 - index}]"] = self.reference(part)
                else:
                    pins[pin] = self.reference(value)
            self.insts[name] = (cell, pins)
            self.escaped[name] = escaped

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            if token.group(0) == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group(0))

    def reference(self, token):
        token = token.strip()
        if re.fullmatch(r"1'b[01]", token):
            return token
        name, escaped = net_name(token)
        self.net_escaped[name] = escaped
        return name

    def declare(self, kind, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = match.group(3) if match else text
        for token in re.findall(r"\\\S+|[^\s,]+", names):
            name, escaped = net_name(token)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.net_escaped.setdefault(bit, escaped)
                if kind == "input":
                    self.ports_in.append(bit)
                elif kind == "output":
                    self.ports_out.append(bit)

    def build(self, cells):
        self.driver = {}
        self.loads = {}
        self.boundary = set()
        for name, (cell_name, pins) in self.insts.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                direction = cell.direction(pin) if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None or not cell.combinational:
                self.boundary.add(name)

    def layout_net(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        return layout_name(net, self.net_escaped.get(net, False))

    def layout_inst(self, name):
        return layout_name(name, self.escaped.get(name, False))


def instance_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ================================================================
# Simulation
# ================================================================
# Registers whose function changed, or that are new, drive their loads
# with all ones in the first third of the patterns and all zeros in the
# second, every one of them at once, so that a change downstream that
# shows only where a whole changed count is 1,023, say, is seen too
HOT = set()


def source_words(key, words):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    out = np.random.default_rng(seed).integers(0, 2**64, words, dtype=np.uint64, endpoint=False)
    if key.rsplit("/", 1)[0] in HOT:
        third = words // 3
        out[:third] = ~np.uint64(0)
        out[third:2 * third] = 0
    return out


def simulate(netlist, cells, words):
    ones = np.full(words, ~np.uint64(0), dtype=np.uint64)
    zeros = np.zeros(words, dtype=np.uint64)
    values = {"1'b0": zeros, "1'b1": ones}
    pending = {}
    waiting = {}
    order = []
    for name, (cell_name, pins) in netlist.insts.items():
        cell = cells.get(cell_name)
        if name in netlist.boundary:
            if cell is None:
                continue
            for pin in pins:
                if cell.direction(pin) == "output":
                    values[pins[pin]] = source_words(f"{instance_key(name)}/{pin}", words)
            continue
        inputs = [net for pin, net in pins.items() if cell.direction(pin) == "input"]
        pending[name] = len(inputs)
        for net in inputs:
            waiting.setdefault(net, []).append(name)
    ready = []

    def settle(net):
        for name in waiting.get(net, ()):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)

    # Nets without a driver are free inputs by name (ports, open nets)
    for net in (set(waiting) | set(netlist.loads)) - set(values):
        if net not in netlist.driver:
            values[net] = source_words(f"net:{net}", words)
    for net in list(values):
        settle(net)
    for name, count in pending.items():
        if count == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        cell_name, pins = netlist.insts[name]
        cell = cells[cell_name]
        inputs = {pin: values[net] for pin, net in pins.items() if cell.direction(pin) == "input"}
        for pin in cell.outputs:
            if pin in pins:
                result = cell.models[pin](inputs)
                if not isinstance(result, np.ndarray):
                    result = ones if result else zeros
                values[pins[pin]] = result
                settle(pins[pin])
        order.append(name)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"eco_patch: {netlist.path}: {len(stuck)} gates in a loop, first {stuck[0]}")
    return values


def digest(words):
    return hashlib.blake2b(words.tobytes(), digest_size=16).digest()


def informative(words, least):
    ones = int(np.unpackbits(words.view(np.uint8)).sum())
    return least <= ones <= words.size * 64 - least


# ================================================================
# Exact comparison
# ================================================================
# A match found on random patterns is taken only when the two nets agree
# on every value of the free inputs that their cones read, which bounds
# those inputs to MAX_SUPPORT.
MAX_SUPPORT = 22
MAX_CONE = 5000


def source_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return f"net:{net}"
    return f"{instance_key(driver[0])}/{driver[1]}"


def cone(netlist, cells, net):
    """Gates from the free inputs to net, in order, and the free inputs."""
    order = []
    support = {}
    done = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in done or current in ("1'b0", "1'b1"):
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] in netlist.boundary:
            support[source_key(netlist, current)] = current
            done.add(current)
            continue
        name = driver[0]
        cell_name, pins = netlist.insts[name]
        inputs = [n for p, n in pins.items() if cells[cell_name].direction(p) == "input"]
        if expanded:
            order.append(name)
            for p in cells[cell_name].outputs:
                if p in pins:
                    done.add(pins[p])
            continue
        if len(order) > MAX_CONE:
            return None, None
        stack.append((current, True))
        for input_net in inputs:
            if input_net not in done:
                stack.append((input_net, False))
    return order, support


def evaluate(netlist, cells, order, inputs, words):
    ones = np.full(words, ~np.uint64(0), dtype=np.uint64)
    zeros = np.zeros(words, dtype=np.uint64)
    values = dict(inputs)
    values["1'b0"] = zeros
    values["1'b1"] = ones
    for name in order:
        cell_name, pins = netlist.insts[name]
        cell = cells[cell_name]
        pin_values = {p: values[n] for p, n in pins.items() if cell.direction(p) == "input"}
        for p in cell.outputs:
            if p in pins:
                result = cell.models[p](pin_values)
                values[pins[p]] = result if isinstance(result, np.ndarray) else (ones if result else zeros)
    return values


def truth_tables(count):
    """Words that give each of count inputs every combination with the others."""
    rows = 1 << count
    index = np.arange(max(rows, 64), dtype=np.uint64) % np.uint64(rows)
    tables = []
    for bit in range(count):
        column = ((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)
        tables.append(np.packbits(column, bitorder="little").view(np.uint64))
    return tables


def same_function(first, first_net, second, second_net, cells):
    first_order, first_support = cone(first, cells, first_net)
    second_order, second_support = cone(second, cells, second_net)
    if first_order is None or second_order is None:
        return False
    keys = sorted(set(first_support) | set(second_support))
    if len(keys) > MAX_SUPPORT:
        return False
    tables = dict(zip(keys, truth_tables(len(keys))))
    words = max(1, (1 << len(keys)) // 64)
    first_values = evaluate(first, cells, first_order,
                            {net: tables[key] for key, net in first_support.items()}, words)
    second_values = evaluate(second, cells, second_order,
                             {net: tables[key] for key, net in second_support.items()}, words)
    return np.array_equal(first_values[first_net], second_values[second_net])


# ================================================================
# Endpoints
# ================================================================
def endpoints(netlist, cells):
    """Input pins of boundary cells, by instance key and pin."""
    found = {}
    for name in netlist.boundary:
        cell_name, pins = netlist.insts[name]
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell.direction(pin) == "input":
                found[(instance_key(name), pin)] = (name, net)
    return found


def is_register(cell):
    return cell is not None and cell.register


def changed_endpoints(new, new_values, other, other_values, cells):
    other_points = endpoints(other, cells)
    other_keys = {instance_key(name) for name in other.boundary}
    changed = []
    added = set()
    for key, (name, net) in sorted(endpoints(new, cells).items()):
        if key[0] not in other_keys:
            added.add(name)
            continue
        if key not in other_points:
            changed.append((key, "pin is new"))
            continue
        if not np.array_equal(new_values[net], other_values[other_points[key][1]]):
            changed.append((key, "function differs"))
    new_keys = {instance_key(n) for n in new.boundary}
    removed = sorted(instance_key(n) for n in other.boundary
                     if is_register(cells.get(other.insts[n][0])) and instance_key(n) not in new_keys)
    return changed, added, removed


# ================================================================
# Patch
# ================================================================
class Patch:
    def __init__(self, new, new_values, layout, layout_values, cells, least, max_fanout, buffer_cell):
        self.new = new
        self.max_fanout = max_fanout
        self.buffer_cell = buffer_cell
        self.extra = {}
        self.fanout_buffers = {}
        self.dead_loads = set()
        self.copies = {}
        self.full_copies = set()
        self.values = new_values
        self.layout = layout
        self.cells = cells
        self.least = least
        self.memo = {}
        self.nets = []
        self.gates = []
        self.registers = []
        self.connections = []
        self.matched = {}
        self.refuted = 0
        self.layout_keys = {instance_key(name): name for name in layout.boundary}

        # Layout nets by function; clock nets serve clock pins only
        clock = set()
        for net, loads in layout.loads.items():
            for name, pin in loads:
                cell = cells.get(layout.insts[name][0])
                if cell is not None and pin in cell.clock_pins:
                    clock.add(net)
                    break
        grown = True
        while grown:
            grown = False
            for net in list(clock):
                driver = layout.driver.get(net)
                if driver is None or driver[0] in layout.boundary:
                    continue
                cell_name, pins = layout.insts[driver[0]]
                for pin, input_net in pins.items():
                    if cells[cell_name].direction(pin) == "input" and input_net not in clock:
                        clock.add(input_net)
                        grown = True
        self.clock_nets = clock
        self.by_function = {}
        for net, words in layout_values.items():
            if net in ("1'b0", "1'b1") or (net not in layout.driver):
                continue
            self.by_function.setdefault(digest(words), []).append(net)

    def layout_match(self, net, clock=False):
        """Layout nets that carry the same function as net, best first."""
        words = self.values[net]
        if not informative(words, self.least):
            return []
        candidates = [n for n in self.by_function.get(digest(words), ())
                      if (n in self.clock_nets) == clock]
        found = []
        for candidate in sorted(candidates, key=lambda c: self.rank(c, net)):
            if same_function(self.new, net, self.layout, candidate, self.cells):
                found.append(candidate)
            else:
                self.refuted += 1
        return found

    # Nets that feed no macro or pad pin first, whose limits are tighter,
    # then the same name, then a net that no buffer drives, then the one
    # with the fewest loads
    def rank(self, candidate, net):
        driver = self.layout.driver.get(candidate)
        buffered = driver is not None and re.search(
            r"_(buf|dlygate4sd\d)_", self.layout.insts[driver[0]][0]) is not None
        return (self.feeds_boundary(candidate), candidate != net, buffered,
                len(self.layout.loads.get(candidate, ())), candidate)

    def feeds_boundary(self, net):
        for name, _ in self.layout.loads.get(net, ()):
            cell = self.cells.get(self.layout.insts[name][0])
            if cell is None or cell.pad or not (cell.combinational or cell.state):
                return True
        return False

    def live_loads(self, net):
        return [load for load in self.layout.loads.get(net, ()) if load not in self.dead_loads]

    def load_count(self, net):
        return len(self.live_loads(net)) + self.extra.get(net, 0)

    def sweep_loads(self, pins):
        """Load pins that the patch takes away: the changed endpoints and the
        inputs of the gates that are left driving nothing, as eco_edit.tcl
        sweeps them."""
        dead = set(pins)
        nets = [self.layout.insts[inst][1][pin] for inst, pin in pins]
        while nets:
            net = nets.pop()
            if any(load not in dead for load in self.layout.loads.get(net, ())):
                continue
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] in self.layout.boundary:
                continue
            cell_name, gate_pins = self.layout.insts[driver[0]]
            cell = self.cells[cell_name]
            outputs = [gate_pins[p] for p in cell.outputs if p in gate_pins]
            if any(load not in dead for output in outputs for load in self.layout.loads.get(output, ())):
                continue
            for pin, input_net in gate_pins.items():
                if cell.direction(pin) == "input" and (driver[0], pin) not in dead:
                    dead.add((driver[0], pin))
                    nets.append(input_net)
        return dead

    def new_net(self, net):
        name = f"eco_net_{len(self.nets)}"
        if net in self.new.driver:
            driver = self.new.driver[net]
            if driver[0] in self.new.boundary and net not in self.layout.driver and net not in self.layout.loads:
                name = net
        layout = layout_name(name, self.new.net_escaped.get(net, False) and name == net)
        self.nets.append(layout)
        return layout

    def resolve(self, net):
        """The layout's nets for the new netlist's net: ("new", NAME) for a
        net that the patch makes, ("layout", NETS, NET, SOURCE) for layout
        nets that carry it, best first."""
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_patch: constant {net} in a cone; synthesis ties constants with cells")
        driver = self.new.driver.get(net)
        if driver is None:
            if net in self.layout.loads or net in self.layout.driver:
                result = ("layout", [net], net, True)
                self.memo[net] = result
                return result
            raise SystemExit(f"eco_patch: {net} has no driver in the new netlist or the layout")
        name, pin = driver
        if name in self.new.boundary:
            key = instance_key(name)
            if key in self.layout_keys:
                layout_inst = self.layout_keys[key]
                layout_net = self.layout.insts[layout_inst][1].get(pin)
                if layout_net is None:
                    raise SystemExit(f"eco_patch: layout {layout_inst} has no net on {pin}")
                copies = [n for n in self.layout_match(net) if n != layout_net]
                nets = sorted([layout_net] + copies, key=lambda c: self.rank(c, net))
                result = ("layout", nets, net, True)
            else:
                result = ("new", self.new_net(net))
            self.memo[net] = result
            return result
        matches = self.layout_match(net)
        if matches:
            result = ("layout", matches, net, False)
            self.matched[net] = matches[0]
        else:
            result = ("new", self.copy_gate(net))
        self.memo[net] = result
        return result

    def copy_gate(self, net):
        """The new netlist's gate that drives net, copied into the layout."""
        if net in self.copies:
            return self.copies[net]
        result = self.new_net(net)
        self.copies[net] = result
        name, _ = self.new.driver[net]
        cell_name, pins = self.new.insts[name]
        cell = self.cells[cell_name]
        connections = []
        for gate_pin, gate_net in sorted(pins.items()):
            if cell.direction(gate_pin) == "input":
                connections.append((gate_pin, self.use(self.resolve(gate_net))))
            elif gate_net == net:
                connections.append((gate_pin, result))
        self.gates.append((f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')}", cell_name, connections))
        return result

    def use(self, binding):
        """One more load on the nets of a binding: the first layout net with
        room under the fan-out limit. Where none has room, a gate's net is
        copied, and a register's or a port's gets a new buffer, which takes
        over enough of its loads, scan inputs first."""
        if binding[0] == "new":
            return binding[1]
        _, nets, net, source = binding
        for candidate in nets:
            if self.load_count(candidate) < self.max_fanout:
                self.extra[candidate] = self.extra.get(candidate, 0) + 1
                return self.layout.layout_net(candidate)
        if not source:
            self.full_copies.add(net)
            return self.copy_gate(net)
        first = nets[0]
        buffer = self.fanout_buffers.get(first)
        if buffer is not None and buffer[1] < self.max_fanout:
            buffer[1] += 1
            return buffer[0]
        output = f"eco_net_{len(self.nets)}"
        self.nets.append(output)
        name = f"eco_fanout_{len(self.fanout_buffers)}"
        self.gates.append((name, self.buffer_cell, [("A", self.layout.layout_net(first)), ("X", output)]))
        moved = max(0, self.load_count(first) + 1 - self.max_fanout)
        loads = sorted(self.live_loads(first), key=lambda load: (load[1] != "SCD", load))
        for inst, pin in loads[:moved]:
            self.connections.append((self.layout.layout_inst(inst), pin, output))
        self.extra[first] = self.extra.get(first, 0) + 1 - moved
        self.fanout_buffers[first] = [output, moved + 1]
        return output

    def pins_by_function(self, net, kind):
        """Layout nets that equal net and reach pins of this kind on registers."""
        words = self.values[net]
        found = []
        for candidate in self.by_function.get(digest(words), ()):
            for name, pin in self.layout.loads.get(candidate, ()):
                if pin == kind and is_register(self.cells.get(self.layout.insts[name][0])):
                    if same_function(self.new, net, self.layout, candidate, self.cells):
                        found.append(self.layout.layout_net(candidate))
                    break
        return sorted(set(found))

    def add_register(self, name):
        cell_name, pins = self.new.insts[name]
        cell = self.cells[cell_name]
        data = {}
        clock_nets = []
        reset_nets = []
        for pin, net in sorted(pins.items()):
            if cell.direction(pin) == "output":
                data[pin] = self.resolve(net)[1]
            elif pin in cell.clock_pins:
                clock_nets = self.pins_by_function(net, pin)
                if not clock_nets:
                    raise SystemExit(f"eco_patch: no layout register shares the clock of {name}")
            elif pin == "RESET_B":
                reset_nets = self.pins_by_function(net, pin)
                if not reset_nets:
                    raise SystemExit(f"eco_patch: no layout register shares the reset of {name}")
            else:
                data[pin] = None
        self.registers.append([self.new.layout_inst(name), cell_name, data, clock_nets, reset_nets, pins])

    def finish_registers(self):
        for register in self.registers:
            for pin, net in register[5].items():
                if register[2].get(pin, "") is None:
                    register[2][pin] = self.use(self.resolve(net))

    def change(self, key, pin):
        name, net = endpoints(self.new, self.cells)[key]
        layout_inst = self.layout_keys[key[0]]
        cell = self.cells[self.new.insts[name][0]]
        if pin in cell.clock_pins:
            clocks = self.layout_match(net, clock=True)
            if not clocks:
                raise SystemExit(f"eco_patch: the new clock of {name} is no layout clock")
            target = self.layout.layout_net(clocks[0])
        else:
            target = self.use(self.resolve(net))
        self.connections.append((self.layout.layout_inst(layout_inst), pin, target))


# ================================================================
# Output
# ================================================================
def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, patch):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the new and layout netlists\n")
        for net in patch.nets:
            out.write(f"eco_net {tcl_word(net)}\n")
        for name, master, pins, clock_nets, reset_nets, _ in patch.registers:
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"eco_register {tcl_word(name)} {master} {{{pin_list}}} \\\n"
                      f"    {{{' '.join(tcl_word(n) for n in clock_nets)}}} \\\n"
                      f"    {{{' '.join(tcl_word(n) for n in reset_nets)}}}\n")
        for name, master, pins in patch.gates:
            pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            out.write(f"eco_cell {tcl_word(name)} {master} {{{pin_list}}}\n")
        for inst, pin, net in patch.connections:
            out.write(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--words", type=int, default=384)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--changed", help="file of registers to take as changed, a name pattern a line")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of the layout's spare cells, which no netlist holds")
    args = parser.parse_args()
    args.changed_list = []
    if args.changed:
        for line in open(args.changed):
            line = line.split("#", 1)[0].strip()
            if line:
                args.changed_list.append(line.split()[0])

    cells = read_liberty(args.liberty, {})
    netlists = {}
    for role in ("old", "new", "layout"):
        netlist = Netlist(getattr(args, role))
        netlist.build(cells)
        netlists[role] = netlist
    new, old, layout = netlists["new"], netlists["old"], netlists["layout"]

    # Until no more endpoints change: each round makes the registers
    # found so far hot and simulates again
    rounds = 0
    while True:
        rounds += 1
        values = {role: simulate(netlist, cells, args.words) for role, netlist in netlists.items()}
        changed, added, removed = changed_endpoints(new, values["new"], layout, values["layout"], cells)
        old_changed, old_added, old_removed = changed_endpoints(new, values["new"], old, values["old"], cells)
        hot = {key[0] for key, _ in changed + old_changed} | {instance_key(name) for name in added | old_added}
        if hot <= HOT:
            break
        HOT.update(hot)
    # Registers that the RTL change reaches only where many bits agree,
    # listed with their reason, are taken as changed whatever the
    # patterns gave; a pattern that matches no register fails
    listed = []
    for pattern in args.changed_list:
        keys = sorted(key for key in endpoints(new, cells) if key[1] == "D" and fnmatch.fnmatchcase(key[0], pattern))
        if not keys:
            raise SystemExit(f"eco_patch: the listed register {pattern} matches no register of the new netlist")
        listed += [(key, "listed") for key in keys]
    for key, reason in listed:
        if key not in {k for k, _ in changed}:
            changed.append((key, reason))
        if key not in {k for k, _ in old_changed}:
            old_changed.append((key, reason))
    report = []
    removed = [name for name in removed if not any(fnmatch.fnmatchcase(name, spare) for spare in args.spare)]
    if sorted(removed) != sorted(old_removed):
        raise SystemExit("eco_patch: the new netlist lacks other registers of the layout than of the old netlist")
    if sorted(changed) != sorted(old_changed) or added != old_added:
        only_layout = sorted(set(changed) - set(old_changed))
        only_old = sorted(set(old_changed) - set(changed))
        raise SystemExit("eco_patch: the layout and the old netlist differ from the new one at other "
                         f"endpoints: layout only {only_layout[:5]}, old only {only_old[:5]}")
    unknown = [name for name in added if not is_register(cells.get(new.insts[name][0]))]
    if unknown:
        raise SystemExit(f"eco_patch: new cells that are no registers need a place of their own: {unknown[:5]}")

    least = max(8, args.words)
    patch = Patch(new, values["new"], layout, values["layout"], cells, least, args.max_fanout, args.buffer)
    patch.dead_loads = patch.sweep_loads([(patch.layout_keys[key[0]], key[1]) for key, _ in changed])
    for name in sorted(added):
        patch.add_register(name)
    for key, reason in changed:
        patch.change(key, key[1])
    patch.finish_registers()
    write_edits(args.edits, patch)

    patterns = args.words * 64
    report.append(f"patterns            {patterns}")
    report.append(f"rounds              {rounds}")
    report.append(f"new registers       {len(added)}")
    report.append(f"unused registers    {len(removed)}")
    report.append(f"changed endpoints   {len(changed)}")
    report.append(f"listed endpoints    {len(listed)}")
    report.append(f"copied gates        {len(patch.gates)}")
    report.append(f"new nets            {len(patch.nets)}")
    report.append(f"matched nets        {len(patch.matched)}")
    report.append(f"refuted matches     {patch.refuted}")
    report.append(f"copies of full nets {len(patch.full_copies)}")
    report.append(f"fan-out buffers     {len(patch.fanout_buffers)}")
    report.append(f"reconnected pins    {len(patch.connections)}")
    report.append("")
    report.append("new registers")
    for name in sorted(added):
        report.append(f"  {name}")
    report.append("unused registers")
    for name in removed:
        report.append(f"  {name}")
    report.append("changed endpoints")
    for key, reason in changed:
        report.append(f"  {key[0]}/{key[1]}  {reason}")
    report.append("copied gates by cell")
    counts = {}
    for _, master, _ in patch.gates:
        counts[master] = counts.get(master, 0) + 1
    for master in sorted(counts):
        report.append(f"  {master:24s} {counts[master]}")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:11]))


if __name__ == "__main__":
    main()
