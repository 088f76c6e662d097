#!/usr/bin/env python3
# ============================================================
# eco_patch.py  Functional patch from a resynthesized netlist
# ============================================================
"""Compares the routed netlist with the netlist of the changed RTL, end
point by end point, and writes the cells that make the routed design take
on the new logic.

Registers, macros and ports are the cut points and pair by name. Every net
gets a signature from random simulation with these as inputs. An end point
(register data pin, macro input, output port) whose signature differs in the
two netlists is changed. The new cone behind it is copied from the new
netlist, down to nets whose signature some net of the routed design already
has, which are then reused. The equivalence check of the result against the
new netlist is the proof; the signatures only pick the cells.

With --spares the change is to be built from the base's spare cells in
the metal layers alone: registers that only the new netlist has are
copied too (each becomes a spare flop, clocked from the leaf clock net of
a register that shares its clock in the new netlist), an input of the
gate that drives a changed end point may be moved to another net where
that alone gives the new function, constants come from the spares' tie
cells, and cells that the change leaves unread stay where they are. Each
cell to build is then named by its kind, which the layout stage maps to a
free spare of that kind.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# ============================================================
# Liberty
# ============================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            heads = list(re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, head in enumerate(heads):
                segment = body[head.end():heads[number + 1].start() if number + 1 < len(heads) else len(body)]
                direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", segment)
                if head.group(2) in pins and head.group(1) == "pin":
                    continue
                pins[head.group(2)] = (direction.group(1) if direction else "input",
                                       function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential or any(
                head.group(1) == "bus" for head in heads), "pins": pins}
    return cells


class Expression:
    """Liberty function on big integers, one bit a pattern"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"function not parsed: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1:]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

# ============================================================
# Netlist
# ============================================================

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = split_statements(module)
    ports = {}
    instances = {}
    aliases = []
    for statement in statements:
        head = statement.split(None, 1)
        if not head:
            continue
        keyword = head[0]
        if keyword in ("input", "output", "inout"):
            rest = head[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in split_names(names):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
            else:
                for name in split_names(rest):
                    ports[name] = keyword
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((clean(left), clean(right)))
        elif statement.startswith("("):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for position, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{position}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            instances[clean(name)] = (master, connections)
    return ports, instances, aliases


def split_statements(text):
    # An escaped name may hold a semicolon, which would cut a statement
    if re.search(r"\\\S*;\S*\s", text):
        raise SystemExit("eco_patch: an escaped name holds a semicolon")
    return [statement.strip() for statement in text.split(";")]


def split_names(text):
    return [clean(name) for name in re.split(r",", text) if name.strip()]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def pin_direction(cell, pin):
    if cell is None:
        return "input"
    return cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), ("input", None))[0]


def register_key(name):
    """Register names carry a suffix for the kind of flop, which may change"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

# ============================================================
# Simulation
# ============================================================

class Design:
    def __init__(self, path, cells, constants):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                net = self.resolve(net)
                if pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[self.resolve(port)].append(("port", port))
        self.constants = constants
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_cut(self, instance):
        master = self.instances[instance][0]
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven",)
        instance, pin = source
        if instance == "port":
            return ("port", pin)
        if self.is_cut(instance):
            return ("cell", register_key(instance), pin)
        return None

    def value(self, net, leaves, mask):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "undriven":
                    self.values[current] = 0
                elif key[0] == "port" and key[1] in self.constants:
                    self.values[current] = mask if self.constants[key[1]] else 0
                else:
                    self.values[current] = leaves(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.instances[instance]
            expression = self.cells[master]["expression"][pin]
            missing = [self.resolve(connections[name]) for name in expression.inputs()
                       if name in connections and self.resolve(connections[name]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: (self.values[self.resolve(connections[name])] if name in connections else 0)
                      for name in expression.inputs()}
            self.values[current] = expression.evaluate(inputs, mask)
            stack.pop()
        return self.values[net]

# ============================================================
# Patch
# ============================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in both")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--spares", action="store_true",
                        help="build the change from spare cells: new registers, input moves, no removal")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True, help="summary in JSON")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for name, cell in cells.items():
        cell["expression"] = {pin: Expression(function) for pin, (direction, function) in cell["pins"].items()
                              if direction == "output" and function and not cell["sequential"]}
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    routed = Design(args.routed, cells, constants)
    new = Design(args.new, cells, constants)
    for design, label in ((routed, "routed"), (new, "new")):
        unknown = sorted({master for master, pins in design.instances.values()
                          if master not in cells and pins})
        if unknown:
            print(f"eco_patch: {label} netlist has cells without Liberty: {unknown[:10]}", file=sys.stderr)

    # Patterns in blocks of different bias, so that wide decodes are met.
    # A bias of 1/2^n is the AND of n random words, 1 - 1/2^n their OR.
    mask = (1 << args.patterns) - 1
    biases = [(1, "and"), (4, "and"), (4, "or"), (2, "and"), (2, "or"), (5, "and"), (5, "or"), (1, "or")]
    block = args.patterns // len(biases)
    leaf_values = {}

    # Each leaf draws from a generator of its own, seeded by its name, so
    # that the patterns do not follow the order of the traversal, which
    # follows the hash order of the cells' pin sets and differs from run to
    # run: drawn from one generator in that order, two runs of the same
    # inputs gave release 1.1 different patches, one of them wrong
    def leaves(key):
        if key not in leaf_values:
            value = 0
            source = random.Random("|".join(str(part) for part in key))
            for index, (words, kind) in enumerate(biases):
                bits = source.getrandbits(block)
                for _ in range(words - 1):
                    other = source.getrandbits(block)
                    bits = bits & other if kind == "and" else bits | other
                value |= bits << (index * block)
            leaf_values[key] = value & mask
        return leaf_values[key]

    # End points: data pins of cut cells, and output ports
    def end_points(design):
        points = {}
        for name, (master, connections) in design.instances.items():
            if not design.is_cut(name):
                continue
            cell = cells.get(master)
            for pin, net in connections.items():
                if pin_direction(cell, pin) != "output":
                    points[(register_key(name), pin)] = design.resolve(net)
        for port, direction in design.ports.items():
            if direction == "output":
                points[("port", port)] = design.resolve(port)
        return points

    routed_points = end_points(routed)
    new_points = end_points(new)

    # Registers of both netlists
    def registers(design):
        return {register_key(name) for name, (master, _) in design.instances.items()
                if master in cells and cells[master]["sequential"]}
    added_registers = sorted(registers(new) - registers(routed))
    removed_registers = sorted(registers(routed) - registers(new))

    # Scan and test pins exist in the routed design only
    skipped_pins = {"SE", "SI", "TE", "SLEEP"}
    changed = []
    compared = 0
    for key, net in sorted(new_points.items()):
        if key[1] in ("CLK", "GCLK") or key not in routed_points or key[1] in skipped_pins:
            continue
        compared += 1
        if new.value(net, leaves, mask) != routed.value(routed_points[key], leaves, mask):
            changed.append(key)

    # Signatures of every routed net, for reuse; with spares every routed
    # net of a signature is kept, so that the layout stage can take the
    # one nearest to the cell it feeds
    by_signature = {}
    all_by_signature = defaultdict(list)
    for net in list(routed.driver):
        if routed.driver[net][0] == "port" and net in constants:
            continue
        try:
            signature = routed.value(net, leaves, mask)
        except KeyError:
            continue
        if signature in (0, mask):
            continue
        instance, pin = routed.driver[net]
        reference = ("port", net) if instance == "port" else ("pin", instance, pin)
        by_signature.setdefault(signature, reference)
        all_by_signature[signature].append(reference)

    # A routed net of a signature; with spares, any of them (at most 200)
    def routed_reference(signature):
        choices = all_by_signature[signature]
        if not args.spares or len(choices) == 1:
            return by_signature[signature]
        return ("near", *(" ".join("{" + str(part) + "}" for part in choice) for choice in choices[:200]))

    # Cone copy from the new netlist
    new_cells = {}
    new_nets = {}
    connections = []
    reused = {}

    def reference_of(net):
        net = new.resolve(net)
        if net in new_nets:
            return ("new", new_nets[net])
        key = new.leaf_key(net)
        if key is not None and key[0] == "cell":
            instance = routed_by_key.get(key[1])
            if instance is None and args.spares and key[1] in new_register_instances:
                return copy_register(net, key)
            if instance is None:
                raise SystemExit(f"eco_patch: leaf {key[1]} is missing in the routed netlist")
            return ("pin", instance, key[2])
        if key is not None and key[0] == "port":
            return ("port", key[1])
        signature = new.value(net, leaves, mask)
        if signature in by_signature:
            reused[net] = by_signature[signature]
            return routed_reference(signature)
        if args.spares and signature in (0, mask) and new.driver.get(net, ("", ""))[0] != "port" \
                and new.instances.get(new.driver.get(net, ("", ""))[0], ("",))[0].startswith("TIE"):
            return ("const", 1 if signature else 0)
        # Copy the driving cell
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        cell_name = f"{args.prefix}_cell_{len(new_cells)}"
        net_name = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[net] = net_name
        new_cells[cell_name] = (master, instance)
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            if pin_direction(cells[master], input_pin) == "output":
                continue
            connections.append((cell_name, input_pin, reference_of(input_net)))
        connections.append((cell_name, pin, ("new", net_name)))
        return ("new", net_name)

    routed_by_key = {}
    for name in routed.instances:
        if routed.is_cut(name):
            routed_by_key[register_key(name)] = name

    # Registers of the new netlist alone, by key
    new_register_instances = {}
    for name, (master, _) in new.instances.items():
        if master in cells and cells[master]["sequential"] and register_key(name) not in routed_by_key:
            new_register_instances[register_key(name)] = name

    # A new register is copied as a cell; its clock is the leaf clock net
    # of a routed register on the same clock net of the new netlist, which
    # the layout stage picks by distance
    def copy_register(net, key):
        instance = new_register_instances[key[1]]
        master, pins = new.instances[instance]
        cell_name = f"{args.prefix}_cell_{len(new_cells)}"
        net_name = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[net] = net_name
        new_cells[cell_name] = (master, instance)
        for input_pin, input_net in pins.items():
            if pin_direction(cells[master], input_pin) == "output":
                continue
            if input_pin in ("CLK", "GCLK"):
                clock_net = new.resolve(input_net)
                sharing = sorted(routed_by_key[register_key(load)] for load, load_pin in new.loads[clock_net]
                                 if load_pin == "CLK" and load != instance and register_key(load) in routed_by_key)
                if not sharing:
                    raise SystemExit(f"eco_patch: no routed register shares the clock of {instance}")
                connections.append((cell_name, input_pin, ("clock", *sharing)))
                continue
            connections.append((cell_name, input_pin, reference_of(input_net)))
        connections.append((cell_name, key[2], ("new", net_name)))
        return ("new", net_name)

    # Cells that reference_of would copy for a net, counted without copying
    def copy_cost(net, seen):
        net = new.resolve(net)
        if net in seen or net in new_nets:
            return 0
        seen.add(net)
        key = new.leaf_key(net)
        if key is not None:
            if key[0] == "cell" and key[1] not in routed_by_key:
                instance = new_register_instances.get(key[1])
                if instance is None:
                    return 10 ** 6
                return 1 + sum(copy_cost(pin_net, seen) for pin, pin_net in new.instances[instance][1].items()
                               if pin not in ("CLK", "GCLK") and pin != key[2])
            return 0
        signature = new.value(net, leaves, mask)
        if signature in by_signature:
            return 0
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        return 1 + sum(copy_cost(input_net, seen) for input_pin, input_net in pins.items()
                       if input_pin != pin and pin_direction(cells[master], input_pin) != "output")

    # Nets of the new netlist in the cone of a net, nearest first
    def cone_nets(net, depth):
        found = []
        frontier = [new.resolve(net)]
        seen = set(frontier)
        for _ in range(depth):
            following = []
            for current in frontier:
                source = new.driver.get(current)
                if source is None or source[0] == "port" or new.is_cut(source[0]):
                    continue
                master, pins = new.instances[source[0]]
                for input_pin, input_net in pins.items():
                    input_net = new.resolve(input_net)
                    if input_pin == source[1] or input_net in seen:
                        continue
                    seen.add(input_net)
                    following.append(input_net)
                    found.append(input_net)
            frontier = following
        return found

    # An input of the routed gate in front of an end point moved to another
    # net, where that alone gives the new function: the net whose copy costs
    # fewest cells, a routed net costing none
    def input_move(old_net, target, candidates):
        source = routed.driver.get(old_net)
        if source is None or source[0] == "port" or routed.is_cut(source[0]):
            return None
        master, pins = routed.instances[source[0]]
        expression = cells[master]["expression"].get(source[1])
        if expression is None or len(routed.loads[old_net]) != 1:
            return None
        values = {name: routed.value(pins[name], leaves, mask) if name in pins else 0
                  for name in expression.inputs()}
        best = None
        for name in sorted(expression.inputs()):
            for signature, net in candidates:
                trial = dict(values)
                trial[name] = signature
                if expression.evaluate(trial, mask) != target:
                    continue
                cost = copy_cost(net, set())
                if best is None or cost < best[0]:
                    best = (cost, source[0], name, net)
        return best

    # One gate on the old function where a routed net supplies the rest:
    # new = old & g or old | g for any g that fits, else new = old ^ g or
    # !(old ^ g) with g taken exactly. AND and OR come first, being faster,
    # and every such gate is a strong SLVT cell, since the old cone ahead
    # of it is often the end point's late path.
    def one_gate(old, target):
        for master, fits in (("AND2x2_ASAP7_75t_SL", lambda signature: signature & old == target),
                             ("OR2x2_ASAP7_75t_SL", lambda signature: signature | old == target)):
            for signature, reference in by_signature.items():
                if fits(signature):
                    return master, reference
        for master, needed in (("XOR2x2_ASAP7_75t_SL", target ^ old),
                               ("XNOR2x2_ASAP7_75t_SL", mask ^ target ^ old)):
            if needed in by_signature:
                return master, by_signature[needed]
        return None

    # Buffers in front of an end point (hold and repair buffers) stay, and
    # the new logic drives the first of them
    def rewire_point(instance, pin):
        net = routed.resolve(routed.instances[instance][1][pin])
        point = (instance, pin)
        while True:
            source = routed.driver.get(net)
            if source is None or source[0] == "port" or routed.is_cut(source[0]):
                break
            master, pins = routed.instances[source[0]]
            expression = cells[master]["expression"].get(source[1])
            if expression is None or expression.tree != ("pin", "A") or len(routed.loads[net]) != 1:
                break
            point = (source[0], "A")
            net = routed.resolve(pins["A"])
        return point, net

    # Terms that complete the old function with one kind of gate: for OR,
    # nets within the target, or whose complement is, that together cover
    # what the old net lacks; for AND, nets containing the target, or whose
    # complement does, that together clear what the old net has too much.
    # Greedy, largest cover first, at most three, and only where their
    # cells cost less than the full copy. A complemented term costs an
    # inverter, except where both of two terms are complemented: their
    # NAND (for OR) or NOR (for AND) then stands for the pair.
    def join_terms(old, target, nets, full):
        best = None
        for master, needed, fits, covers in (
                ("OR2x2_ASAP7_75t_SL", target & ~old & mask,
                 lambda signature: signature & ~target & mask == 0, lambda signature: signature),
                ("AND2x2_ASAP7_75t_SL", old & ~target & mask,
                 lambda signature: target & ~signature & mask == 0, lambda signature: ~signature & mask)):
            if needed == 0:
                continue
            choices = []
            for net in nets:
                signature = new.value(net, leaves, mask)
                for inverted, value in ((False, signature), (True, ~signature & mask)):
                    if fits(value) and covers(value) & needed:
                        choices.append((net, inverted, covers(value) & needed, copy_cost(net, set())))
            left = needed
            terms = []
            cost = 1
            while left and len(terms) < 3:
                pick = max(choices, key=lambda choice: (bin(choice[2] & left).count("1"), -choice[3]),
                           default=None)
                if pick is None or pick[2] & left == 0:
                    break
                terms.append((pick[0], pick[1]))
                cost += pick[3]
                left &= ~pick[2]
            if left:
                continue
            pair = len(terms) == 2 and all(inverted for _, inverted in terms)
            cost += 1 if pair else (len(terms) - 1) + sum(1 for _, inverted in terms if inverted)
            if cost < full and (best is None or cost < best[0]):
                best = (cost, master, terms)
        return None if best is None else (best[1], best[2])

    # Cells of joined terms: the single net that joins the old one
    def build_join(key, master, terms):
        def cell(cell_master, inputs):
            cell_name = f"{args.prefix}_cell_{len(new_cells)}"
            net_name = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[("join", key, len(new_cells))] = net_name
            new_cells[cell_name] = (cell_master, "joined terms of " + key[0])
            for pin, reference in zip("AB", inputs):
                connections.append((cell_name, pin, reference))
            connections.append((cell_name, "Y", ("new", net_name)))
            return ("new", net_name)
        if len(terms) == 2 and all(inverted for _, inverted in terms):
            pair_master = "NAND2x1_ASAP7_75t_SL" if master.startswith("OR") else "NOR2x1_ASAP7_75t_SL"
            return cell(pair_master, [reference_of(net) for net, _ in terms])
        references = []
        for net, inverted in terms:
            reference = reference_of(net)
            references.append(cell("INVx1_ASAP7_75t_SL", [reference]) if inverted else reference)
        while len(references) > 1:
            references.append(cell(master, [references.pop(0), references.pop(0)]))
        return references[0]

    rewires = []
    resubstituted = []
    moved_inputs = []
    joined_terms = []
    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"eco_patch: output port {key[1]} changes, which the patch does not handle")
        instance = routed_by_key.get(key[0])
        if instance is None:
            raise SystemExit(f"eco_patch: {key[0]} is missing in the routed netlist")
        (point_instance, point_pin), old_net = rewire_point(instance, key[1])
        if new.value(new_points[key], leaves, mask) in by_signature:
            rewires.append((point_instance, point_pin, reference_of(new_points[key])))
            continue
        target = new.value(new_points[key], leaves, mask)
        if args.spares:
            candidates = [(new.value(net, leaves, mask), net) for net in cone_nets(new_points[key], 6)]
            move = input_move(old_net, target, candidates)
            full = copy_cost(new_points[key], set())
            if one_gate(routed.value(old_net, leaves, mask), target) is not None:
                full = min(full, 1)
            if move is not None and move[0] < full:
                _, gate_instance, gate_pin, net = move
                rewires.append((gate_instance, gate_pin, reference_of(net)))
                moved_inputs.append(f"{key[0]}/{key[1]}: {gate_instance}/{gate_pin}")
                continue
        gate = one_gate(routed.value(old_net, leaves, mask), new.value(new_points[key], leaves, mask))
        # With spares, the old net joined with new terms: where no single
        # routed net completes the old function, up to three nets of the
        # new cone, each within the new function (for OR; containing it for
        # AND), are OR'ed (AND'ed) together and then with the old net, which
        # passes one gate. This comes before a copy of the whole cone, which
        # for a read data bit rebuilds its whole read OR (plan section 17.9).
        if args.spares and gate is None:
            joined = join_terms(routed.value(old_net, leaves, mask), target,
                                cone_nets(new_points[key], 8), full)
            if joined is not None:
                master, terms = joined
                gate = (master, build_join(key, master, terms))
                joined_terms.append(f"{key[0]}/{key[1]}: old {master.split('x')[0]} "
                                    f"{len(terms)} terms, {sum(1 for _, inverted in terms if inverted)} complemented")
        # With spares an AND or OR whose other input is built from the new
        # netlist comes before an XOR or XNOR on a routed net, where it
        # costs at most two more cells: on the end point's late path the
        # AND or OR spare is the faster gate
        if args.spares and (gate is None or gate[0].startswith("X")):
            old_value = routed.value(old_net, leaves, mask)
            best = None
            for signature, net in candidates:
                for master, fits in (("AND2x2_ASAP7_75t_SL", signature & old_value == target),
                                     ("OR2x2_ASAP7_75t_SL", signature | old_value == target)):
                    if fits:
                        cost = 1 + copy_cost(net, set())
                        if best is None or cost < best[0]:
                            best = (cost, master, net)
            if best is not None and (gate is None or best[0] <= 3):
                gate = (best[1], reference_of(best[2]))
        if gate is not None:
            master, other = gate
            cell_name = f"{args.prefix}_cell_{len(new_cells)}"
            net_name = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[("gate", key)] = net_name
            new_cells[cell_name] = (master, "one gate on " + key[0])
            driver = routed.driver[old_net]
            old_reference = ("port", old_net) if driver[0] == "port" else ("pin", driver[0], driver[1])
            connections.append((cell_name, "A", old_reference))
            connections.append((cell_name, "B", other))
            connections.append((cell_name, "Y", ("new", net_name)))
            resubstituted.append(f"{key[0]}/{key[1]}: {master.split('_')[0]}")
            rewires.append((point_instance, point_pin, ("new", net_name)))
            continue
        source = reference_of(new_points[key])
        rewires.append((point_instance, point_pin, source))

    # Cells that the change leaves unread, and the nets whose pins change,
    # as the layout stage will find them
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    touched = set(new_nets.values())
    for _, _, reference in connections:
        if reference[0] in ("pin", "port"):
            net = routed.resolve(routed.instances[reference[1]][1][reference[2]]) \
                if reference[0] == "pin" else reference[1]
            touched.add(net)
            load_count[net] = load_count.get(net, 0) + 1
    queue = []
    for instance, pin, reference in rewires:
        net = routed.resolve(routed.instances[instance][1][pin])
        touched.add(net)
        if reference[0] in ("pin", "port"):
            source_net = routed.resolve(routed.instances[reference[1]][1][reference[2]]) \
                if reference[0] == "pin" else reference[1]
            touched.add(source_net)
            load_count[source_net] = load_count.get(source_net, 0) + 1
        load_count[net] -= 1
        queue.append(net)
    dead_cells = []
    while queue:
        net = queue.pop(0)
        source = routed.driver.get(net)
        if load_count.get(net, 0) > 0 or source is None or source[0] == "port" or routed.is_cut(source[0]):
            continue
        master, pins = routed.instances[source[0]]
        if re.match(r"(ICG|TIE)", master) or any(load[0] == "port" for load in routed.loads[net]):
            continue
        dead_cells.append(source[0])
        for input_pin, input_net in pins.items():
            input_net = routed.resolve(input_net)
            if input_net == net:
                continue
            touched.add(input_net)
            load_count[input_net] -= 1
            queue.append(input_net)

    def tcl_reference(reference):
        return "{" + " ".join("{" + str(part) + "}" for part in reference) + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the routed and the new netlist\n")
        handle.write("set eco_cells {\n")
        for name, (master, origin) in new_cells.items():
            handle.write(f"    {{{name} {master} {{{origin}}}}}\n")
        handle.write("}\nset eco_nets {\n")
        for net, name in new_nets.items():
            handle.write(f"    {name}\n")
        handle.write("}\nset eco_connections {\n")
        for cell_name, pin, reference in connections:
            handle.write(f"    {{{cell_name} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for instance, pin, reference in rewires:
            handle.write(f"    {{{{{instance}}} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\n")

    summary = {
        "end_points_compared": compared,
        "end_points_changed": [f"{key[0]}/{key[1]}" for key in changed],
        "registers_added": added_registers,
        "registers_only_routed": removed_registers,
        "cells_to_add": len(new_cells),
        "cells_to_remove": [] if args.spares else sorted(dead_cells),
        "cells_left_unread": sorted(dead_cells) if args.spares else [],
        "registers_copied": sorted(instance for master, instance in new_cells.values()
                                   if instance in new_register_instances.values()),
        "inputs_moved": moved_inputs,
        "nets_touched": len(touched),
        "nets_reused": len(reused),
        "one_gate_changes": resubstituted,
        "joined_terms": joined_terms,
        "patterns": args.patterns,
    }
    by_master = defaultdict(int)
    for master, _ in new_cells.values():
        by_master[master] += 1
    summary["cells_to_add_by_master"] = dict(sorted(by_master.items()))
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_patch: {compared} end points compared, {len(changed)} changed, "
          f"{len(new_cells)} cells to {'build from spares' if args.spares else 'add'}, "
          f"{len(dead_cells)} {'left unread' if args.spares else 'to remove'}, {len(touched)} nets touched, "
          f"{len(reused)} nets reused, "
          f"registers added {len(added_registers)}, removed {len(removed_registers)}")
    for key in changed:
        print(f"eco_patch: changed {key[0]}/{key[1]}")
    for line in resubstituted:
        print(f"eco_patch: one gate for {line}")
    for line in moved_inputs:
        print(f"eco_patch: input moved for {line}")
    for line in joined_terms:
        print(f"eco_patch: joined for {line}")


if __name__ == "__main__":
    main()
