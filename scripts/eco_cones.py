#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import threading
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
from netlist import NetlistError, read_modules  # noqa: E402

# A register's instance name ends in the kind of flop that synthesis mapped,
# which can change with its enable logic: registers pair by the name before it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
CELL_FAMILY = re.compile(r"^([A-Z0-9]+?)x\w*_ASAP7_75t_\w+$")
KEYS = re.compile(r"\b(direction|function|clock_gating_integrated_cell|is_macro_cell)\s*:")
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;')


class Library:
    """Pin directions and output functions of every cell in the Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                self._read(stream.read())

    def _read(self, text):
        # Only lines with a brace or one of the few attributes read here are
        # parsed: the tables, which are most of a file, have neither.
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            if "{" not in line and "}" not in line and not KEYS.search(line):
                continue
            for match in LIBERTY_ITEM.finditer(line):
                group, argument, close, key, value = match.groups()
                if group:
                    argument = argument.strip().strip('"')
                    stack.append(group)
                    if group == "cell":
                        cell = {"pins": {}, "kind": "logic"}
                        self.cells[argument] = cell
                    elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                        pin = cell["pins"].setdefault(argument, {"direction": None, "function": None})
                    elif cell is not None and group in ("ff", "latch", "statetable") and cell["kind"] != "gate":
                        cell["kind"] = "register"
                    elif cell is not None and group == "memory":
                        cell["kind"] = "macro"
                elif close:
                    if not stack:
                        continue
                    group = stack.pop()
                    if group == "cell":
                        cell = None
                    elif group in ("pin", "bus") and len(stack) == 2:
                        pin = None
                elif cell is not None:
                    value = value.strip().strip('"')
                    if key == "clock_gating_integrated_cell":
                        cell["kind"] = "gate"
                    elif key == "is_macro_cell" and value == "true":
                        cell["kind"] = "macro"
                    elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                        pin[key] = " ".join(value.split())

    def outputs(self, cell_type):
        pins = self.cells[cell_type]["pins"]
        return {name for name, pin in pins.items() if pin["direction"] == "output"}

    def kind(self, cell_type):
        cell = self.cells[cell_type]
        if cell["kind"] != "logic":
            return cell["kind"]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if not outputs or any(not pin["function"] for pin in outputs):
            return "macro"
        if all(pin["function"] in ("0", "1") for pin in outputs):
            return "tie"
        return "logic"


class Graph:
    """An and-inverter graph shared by both netlists. A literal is twice a
    node's number, plus one where it is inverted; node 0 is the constant 0.
    Nodes are hashed by content, and an AND takes the set of its inputs with
    AND inputs of its own merged in, so that pin order, inverter pairs,
    De Morgan forms and the grouping of AND and OR trees give the same
    literal. Equal literals are equal functions."""

    def __init__(self):
        self.nodes = {}
        self.children = [None]
        self.functions = {}

    def _node(self, key, children=None):
        if key not in self.nodes:
            self.nodes[key] = len(self.children)
            self.children.append(children)
        return 2 * self.nodes[key]

    def constant(self, value):
        return 1 if value == "1" else 0

    def leaf(self, leaf):
        return self._node(("leaf",) + tuple(leaf))

    def conjunction(self, literals):
        inputs = set()
        for literal in literals:
            if literal == 0:
                return 0
            if literal == 1:
                continue
            children = self.children[literal >> 1]
            if not literal & 1 and children is not None:
                inputs.update(children)
            else:
                inputs.add(literal)
        if any(literal ^ 1 in inputs for literal in inputs):
            return 0
        if not inputs:
            return 1
        if len(inputs) == 1:
            return next(iter(inputs))
        inputs = frozenset(inputs)
        return self._node(("and", inputs), inputs)

    def disjunction(self, literals):
        return self.conjunction([literal ^ 1 for literal in literals]) ^ 1

    def evaluate(self, function, values):
        if function not in self.functions:
            self.functions[function] = parse_function(function)
        return self._apply(self.functions[function], values)

    def _apply(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return self._apply(tree[1], values) ^ 1
        parts = [self._apply(part, values) for part in tree[1:]]
        if kind == "and":
            return self.conjunction(parts)
        if kind == "or":
            return self.disjunction(parts)
        result = parts[0]
        for part in parts[1:]:
            result = self.disjunction([self.conjunction([result, part ^ 1]), self.conjunction([result ^ 1, part])])
        return result

    def write_aiger(self, path, outputs):
        """A binary AIGER file of the cones of the output literals. An AND of
        several inputs becomes a chain of two-input ANDs."""
        order = []
        seen = set()
        for literal in outputs:
            stack = [literal >> 1]
            while stack:
                node = stack[-1]
                if node in seen:
                    stack.pop()
                    continue
                children = self.children[node]
                waiting = [child >> 1 for child in children or () if child >> 1 not in seen]
                if waiting:
                    stack.extend(waiting)
                    continue
                seen.add(node)
                order.append(node)
                stack.pop()
        inputs = [node for node in order if node and self.children[node] is None]
        variable = {0: 0}
        for node in inputs:
            variable[node] = len(variable)
        ands = []

        def mapped(literal):
            return 2 * variable[literal >> 1] + (literal & 1)

        for node in order:
            children = self.children[node]
            if not node or children is None:
                continue
            parts = sorted(mapped(child) for child in children)
            result = parts[0]
            for part in parts[1:]:
                lhs = 2 * (len(inputs) + len(ands) + 1)
                ands.append((lhs, max(result, part), min(result, part)))
                result = lhs
            variable[node] = result >> 1
        with open(path, "wb") as stream:
            stream.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            for literal in outputs:
                stream.write(f"{mapped(literal)}\n".encode())
            for lhs, first, second in ands:
                stream.write(encode(lhs - first) + encode(first - second))


def encode(number):
    out = bytearray()
    while number & ~0x7F:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


def sweep(graph, literals, abc, path):
    """The literals after a SAT sweep of ABC, which merges the nodes that it
    proves equal: two literals that end equal are equal functions, and two
    that end complementary are complements."""
    if not literals:
        return []
    swept = path.replace(".aig", "_swept.aig")
    graph.write_aiger(path, literals)
    subprocess.run([abc, "-c", f"read_aiger {path}; strash; fraig -C 10000; write_aiger {swept}"],
                   check=True, stdout=subprocess.DEVNULL)
    with open(swept, "rb") as stream:
        header = stream.readline().split()
        return [int(stream.readline()) for _ in range(int(header[4]))]


def proven_equal(graph, pairs, abc, folder):
    """Which pairs of literals the sweep proves equal."""
    literals = sweep(graph, [literal for pair in pairs for literal in pair], abc, os.path.join(folder, "points.aig"))
    return [literals[2 * index] == literals[2 * index + 1] for index in range(len(pairs))]


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!()*&+|^'])")


def parse_function(text):
    """A Liberty function as a tree: or below xor below and below not."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        parts = [exclusive()]
        while peek() in ("+", "|"):
            take()
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else ("or", *parts)

    def exclusive():
        parts = [product()]
        while peek() == "^":
            take()
            parts.append(product())
        return parts[0] if len(parts) == 1 else ("xor", *parts)

    def product():
        parts = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            parts.append(unary())
        return parts[0] if len(parts) == 1 else ("and", *parts)

    def unary():
        token = take()
        if token == "!":
            tree = ("not", unary())
        elif token == "(":
            tree = expression()
            if take() != ")":
                raise NetlistError(f"cannot read the function {text}")
        elif token in ("0", "1"):
            tree = ("const", token)
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    tree = expression()
    if position != len(tokens):
        raise NetlistError(f"cannot read the function {text}")
    return tree


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    """A flat gate netlist of one module, with the driver and loads of each bit."""

    def __init__(self, path, top, library):
        modules = read_modules([path])
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        module = modules[top]
        self.library = library
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = module.direction[port]
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell_type, name, connections in module.instances:
            if cell_type not in library.cells:
                raise NetlistError(f"{path}: no Liberty view of {cell_type} ({name})")
            outputs = library.outputs(cell_type)
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (cell_type, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.kind = {name: library.kind(cell_type) for name, (cell_type, _) in self.cells.items()}
        self.registers = {base_name(name): name for name, kind in self.kind.items() if kind in ("register", "gate")}
        self.clock_nets = set()
        for name, (cell_type, pins) in self.cells.items():
            if self.kind[name] != "logic":
                for pin in ("CLK", "clk"):
                    net = pins.get(pin)
                    while net is not None and net not in self.clock_nets:
                        self.clock_nets.add(net)
                        driver = self.driver.get(net)
                        if driver is None or self.kind[driver[0]] != "logic" or "A" not in self.cells[driver[0]][1]:
                            break
                        net = self.cells[driver[0]][1]["A"]

    def function(self, name, pin):
        cell_type = self.cells[name][0]
        return self.library.cells[cell_type]["pins"][pin]["function"]

    def inputs(self, name):
        cell_type, pins = self.cells[name]
        outputs = self.library.outputs(cell_type)
        return sorted((pin, net) for pin, net in pins.items() if pin.split("[")[0] not in outputs)

    def leaf(self, net):
        """What a net is at the edge of a cone, or None for the output of a gate."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in self.driver:
            name, pin = self.driver[net]
            kind = self.kind[name]
            if kind == "logic":
                return None
            if kind == "tie":
                return ("const", self.function(name, pin))
            if kind in ("register", "gate"):
                return ("register", base_name(name), pin)
            return ("pin", name, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        if net in self.ports:
            raise NetlistError(f"output port {net} is read and not driven")
        return ("undriven", net)

    def literals(self, graph):
        """The literal of the and-inverter graph behind every net."""
        memo = {}

        def visit(start):
            stack = [start]
            entered = set()
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    memo[net] = graph.constant(leaf[1]) if leaf[0] == "const" else graph.leaf(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                inputs = self.inputs(name)
                waiting = [input_net for _, input_net in inputs if input_net not in memo]
                if waiting:
                    if net in entered:
                        raise NetlistError(f"a combinational loop through {name}")
                    entered.add(net)
                    stack.extend(waiting)
                    continue
                values = {input_pin: memo[input_net] for input_pin, input_net in inputs}
                memo[net] = graph.evaluate(self.function(name, pin), values)
                stack.pop()

        for net in list(self.driver) + list(self.ports) + list(self.loads):
            visit(net)
        return memo

    def points(self):
        """Every compare point, by a key that both netlists share, with its net.
        Clock pins go apart: they join the clock tree, not a cone."""
        points = {}
        clocks = {}
        for name, (cell_type, pins) in self.cells.items():
            kind = self.kind[name]
            if kind == "logic" or kind == "tie":
                continue
            outputs = self.library.outputs(cell_type)
            key_name = base_name(name) if kind in ("register", "gate") else name
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    continue
                if kind in ("register", "gate") and pin == "CLK":
                    clocks[key_name] = net
                else:
                    points[("pin", key_name, pin)] = net
        for bit, direction in self.ports.items():
            if direction == "output":
                points[("port", bit)] = bit
        return points, clocks

    def clock_root(self, net):
        """The clock gate or port above a register's clock net, through buffers."""
        seen = 0
        while net in self.driver and seen < 64:
            name, pin = self.driver[net]
            kind = self.kind[name]
            if kind == "gate":
                return ("gate", base_name(name))
            if kind == "logic" and self.function(name, pin) in ("A", "!A") and "A" in self.cells[name][1]:
                net = self.cells[name][1]["A"]
                seen += 1
                continue
            return ("pin", name, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)


def family(cell_type):
    match = CELL_FAMILY.match(cell_type)
    return match.group(1) if match else cell_type


def main():
    parser = argparse.ArgumentParser(description="Compare points whose fan-in differs between two netlists, "
                                     "and the patch that gives the database the new ones.")
    parser.add_argument("--old", required=True, help="the released synthesis netlist")
    parser.add_argument("--new", required=True, help="the synthesis netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="the netlist of the database that takes the patch")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patch", required=True, help="Tcl data for the router's session")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--json", help="the same patch as JSON")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="the cell that inverts a reused net")
    parser.add_argument("--abc", default=shutil.which("yosys-abc") or "abc", help="ABC, for the SAT sweep")
    args = parser.parse_args()

    try:
        library = Library(args.lib)
        old = Netlist(args.old, args.top, library)
        new = Netlist(args.new, args.top, library)
        database = Netlist(args.database, args.top, library)
    except (OSError, NetlistError, KeyError) as error:
        print(f"ECO FAIL: {error}")
        return 1

    graph = Graph()
    old_hash = old.literals(graph)
    new_hash = new.literals(graph)
    database_hash = database.literals(graph)
    old_points, old_clocks = old.points()
    new_points, new_clocks = new.points()

    # REGISTERS
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    refitted = []
    for key in sorted(set(new.registers) & set(old.registers)):
        old_type = old.cells[old.registers[key]][0]
        new_type = new.cells[new.registers[key]][0]
        if family(old_type) != family(new_type):
            refitted.append(key)
    added += refitted
    removed += refitted
    added_set = set(added)

    # CHANGED POINTS
    # Points whose graphs differ go to a SAT sweep, which clears those that
    # synthesis only built another way.
    changed = []
    candidates = []
    for key, net in sorted(new_points.items()):
        if key[0] == "pin" and key[1] in added_set:
            changed.append(key)
            continue
        old_net = old_points.get(key)
        if old_net is None:
            changed.append(key)
        elif old_hash[old_net] != new_hash[net]:
            candidates.append(key)
    equal = proven_equal(graph, [(old_hash[old_points[key]], new_hash[new_points[key]]) for key in candidates],
                         args.abc, os.path.dirname(os.path.abspath(args.patch)))
    changed += [key for key, proven in zip(candidates, equal) if not proven]
    changed.sort()
    removed_set = set(removed)
    missing = [key for key in old_points if key not in new_points and not (key[0] == "pin" and key[1] in removed_set)]
    if missing:
        print(f"ECO FAIL: {len(missing)} compare points of the release have no match, such as {missing[:5]}")
        return 1

    reclocked = []
    for key, net in sorted(new_clocks.items()):
        root = new.clock_root(net)
        if key in added_set:
            reclocked.append((key, root))
        elif key in old_clocks and old.clock_root(old_clocks[key]) != root:
            reclocked.append((key, root))

    # NEW CELLS
    # A net of a new cone that the database already carries, by its graph, is
    # taken from there: a leaf by its driver (register, macro or slice pin,
    # port, tie cell), and logic that the cone shares with unchanged points.
    # The rest is copied from the new netlist. Of several nets with one
    # literal, the one nearest its source serves, never a clock net. Nets
    # behind a register that goes are left alone, even where the register
    # does not count for their function, since they lose their driver.
    doomed = set()
    stack = [net for key in removed if key in database.registers
             for pin, net in database.cells[database.registers[key]][1].items()
             if pin.split("[")[0] in library.outputs(database.cells[database.registers[key]][0])]
    while stack:
        net = stack.pop()
        if net in doomed:
            continue
        doomed.add(net)
        for name, _ in database.loads.get(net, []):
            if database.kind[name] == "logic":
                stack.extend(net for pin, net in database.cells[name][1].items()
                             if pin.split("[")[0] in library.outputs(database.cells[name][0]))
    source_rank = {}
    for net, literal in database_hash.items():
        if net.startswith("1'b") or net in database.clock_nets or net in doomed:
            continue
        driver = database.driver.get(net)
        if driver is None:
            if database.ports.get(net) != "input":
                continue
            rank = 0
        elif database.kind[driver[0]] == "logic":
            rank = 2 if database.function(*driver) == "A" else 1
        else:
            rank = 0
        best = source_rank.get(literal)
        if best is None or (rank, net) < best:
            source_rank[literal] = (rank, net)

    # Nets of the new cones that the graph does not find in the database go
    # to a second sweep with every net of the database. One proven equal is
    # taken from there, one proven complementary through a new inverter.
    cone_nets = set()
    stack = [new_points[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in cone_nets or new_hash[net] in source_rank or new.leaf(net) is not None:
            continue
        cone_nets.add(net)
        stack.extend(input_net for _, input_net in new.inputs(new.driver[net][0]))
    cone_literals = sorted({new_hash[net] for net in cone_nets})
    database_literals = sorted(source_rank)
    swept = sweep(graph, cone_literals + database_literals, args.abc,
                  os.path.join(os.path.dirname(os.path.abspath(args.patch)), "reuse.aig"))
    by_result = {}
    for literal, result in zip(database_literals, swept[len(cone_literals):]):
        by_result.setdefault(result, literal)
    complements = {}
    for literal, result in zip(cone_literals, swept[:len(cone_literals)]):
        if result in by_result:
            source_rank[literal] = source_rank[by_result[result]]
        elif result ^ 1 in by_result:
            complements[literal] = source_rank[by_result[result ^ 1]][1]

    names = {}
    nets = {}
    cells = []
    inverters = {}

    def net_ref(net):
        literal = new_hash[net]
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in added_set:
            return ["register", new.registers[leaf[1]], leaf[2]]
        if literal in source_rank:
            return ["net", source_rank[literal][1]]
        if literal in complements:
            if literal not in inverters:
                inverters[literal] = f"{args.prefix}n{len(nets) + len(inverters)}i"
                cells.append({"name": f"{args.prefix}g{len(names) + len(inverters)}i", "master": args.inverter,
                              "pins": {"A": ["net", complements[literal]], "Y": ["new", inverters[literal]]}})
            return ["new", inverters[literal]]
        if leaf is not None:
            if leaf[0] == "const":
                return ["const", leaf[1]]
            raise NetlistError(f"net {net} of the new netlist ({leaf}) has no source in the database")
        if net not in nets:
            nets[net] = f"{args.prefix}n{len(nets)}"
            name, _ = new.driver[net]
            if name not in names:
                names[name] = f"{args.prefix}g{len(names)}"
                cell_type, pins = new.cells[name]
                cell = {"name": names[name], "master": cell_type, "pins": {}}
                cells.append(cell)
                outputs = library.outputs(cell_type)
                for pin, pin_net in sorted(pins.items()):
                    if pin.split("[")[0] in outputs:
                        if pin_net not in nets:
                            nets[pin_net] = f"{args.prefix}n{len(nets)}"
                        cell["pins"][pin] = ["new", nets[pin_net]]
                    else:
                        cell["pins"][pin] = net_ref(pin_net)
        return ["new", nets[net]]

    try:
        registers = []
        for key in added:
            name = new.registers[key]
            cell_type, pins = new.cells[name]
            registers.append({"name": name, "master": cell_type, "kind": new.kind[name],
                              "replaces": old.registers[key] if key in refitted else "",
                              "outputs": sorted(pin for pin in pins if pin.split("[")[0] in library.outputs(cell_type))})
        points = []
        for key in changed:
            target = ["port", key[1]] if key[0] == "port" else \
                ["pin", new.registers[key[1]] if key[1] in added_set else old.registers.get(key[1], key[1]), key[2]]
            points.append({"point": target, "source": net_ref(new_points[key])})
        clocks = [{"register": new.registers[key] if key in added_set else old.registers[key],
                   "root": [root[0], old.registers.get(root[1], root[1])] if root[0] == "gate" and root[1] not in added_set
                   else ([root[0], new.registers[root[1]]] if root[0] == "gate" else list(root))}
                  for key, root in reclocked]
    except (NetlistError, RecursionError) as error:
        print(f"ECO FAIL: {error}")
        return 1
    patch = {
        "prefix": args.prefix,
        "removed": [old.registers[key] for key in removed],
        "registers": registers,
        "cells": cells,
        "points": points,
        "clocks": clocks,
    }

    # TCL DATA
    def tcl(value):
        if isinstance(value, dict):
            return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        return text if re.fullmatch(r"[\w.:/'-]+", text) else "{" + text + "}"

    with open(args.patch, "w") as stream:
        for key in ("prefix", "removed", "registers", "cells", "points", "clocks"):
            stream.write(f"set eco_{key} {tcl(patch[key])}\n")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(patch, stream, indent=1)

    # SUMMARY
    def module_of(key):
        name = key[1] if key[0] == "pin" else "ports"
        parts = name.split(".")
        return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"

    per_module = Counter(module_of(key) for key in changed)
    lines = [f"compare points: {len(new_points)} in the new netlist, {len(candidates)} built anew, "
             f"{len(changed)} changed",
             f"registers: {len(added) - len(refitted)} added, {len(removed) - len(refitted)} removed, "
             f"{len(refitted)} of another kind, {len(reclocked)} on a new clock net",
             f"cells to add: {len(cells)} gates and {len(registers)} registers and clock gates, "
             f"{len(nets)} nets",
             "changed points by module:"]
    lines += [f"  {count:6d} {module}" for module, count in sorted(per_module.items())]
    by_type = Counter(family(cell["master"]) for cell in cells)
    lines.append(f"nets of the database reused: {sum(1 for point in points if point['source'][0] == 'net')} "
                 f"at changed points, {sum(1 for cell in cells for ref in cell['pins'].values() if ref[0] == 'net')} "
                 "at new gates")
    lines.append("gates by family: " + ", ".join(f"{name} {count}" for name, count in by_type.most_common()))
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"eco cones: {line}" for line in lines))
    return 0


if __name__ == "__main__":
    # Cones are walked by recursion, some thousands of gates deep.
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=lambda: status.append(main()))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
