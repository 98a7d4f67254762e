import re

# Output pins of the kit's cells and macros. Every other pin is read as an
# input, which is all that tracing chains and clocks needs.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

BUFFER = re.compile(r"(BUF|HB\d|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#]|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match.group(1):
            raise NetlistError(f"unexpected '{match.group(1)}' in a netlist")
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def _expression(tokens, position, module):
    """The bits of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if tokens[position + 1:position + 2] == ["["]:
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return module.bits(token), position + 1


def _parse_module(statement, body):
    module = Module(statement[1])
    module.ports = [token for token in statement[2:] if token not in "(),"]
    for tokens in body:
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            if names and names[0] == "[":
                module_range = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                module_range = None
            for name in names:
                if name == ",":
                    continue
                if module_range:
                    module.ranges[name] = module_range
                if keyword != "wire":
                    module.direction[name] = keyword
        elif keyword == "assign":
            split = tokens.index("=")
            left, _ = _expression(tokens[1:split] + [";"], 0, module)
            right, _ = _expression(tokens[split + 1:] + [";"], 0, module)
            module.assigns.extend(zip(left, right))
        elif len(tokens) > 2 and tokens[2] == "(":
            connections = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                bits, position = _expression(tokens, position + 3, module)
                connections[pin] = bits
                position += 1
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module.instances.append((tokens[0], tokens[1], connections))
        else:
            raise NetlistError(f"module {module.name}: cannot read the statement {' '.join(tokens[:8])}")
    return module


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            statements = list(_statements(_tokens(stream.read())))
        header, body = None, []
        for statement in statements:
            if statement and statement[0] == "module":
                header, body = statement, []
            elif statement == ["endmodule"]:
                if header is None:
                    raise NetlistError(f"{path}: endmodule without module")
                try:
                    module = _parse_module(header, body)
                except (IndexError, ValueError, KeyError) as error:
                    raise NetlistError(f"{path}: cannot read module {header[1]}: {error}")
                modules[module.name] = module
                header = None
            elif header is not None and statement:
                body.append(statement)
    return modules


class Cell:
    __slots__ = ("path", "type", "pins")

    def __init__(self, path, cell_type):
        self.path = path
        self.type = cell_type
        self.pins = {}


class Design:
    """A flat view of a hierarchy of netlists: leaf cells and the nets between them."""

    def __init__(self, paths, top):
        self.modules = read_modules(paths)
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {', '.join(paths)}")
        self.top = self.modules[top]
        self.parent = {}
        self.cells = []
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = self._find(("", bit))
        self._flatten(self.top, "", {})
        self.loads = {}
        self.driver = {}
        for cell in self.cells:
            for pin, net in cell.pins.items():
                net = self._find(net)
                cell.pins[pin] = net
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.ports = {bit: self._find(net) for bit, net in self.ports.items()}
        self.port_of = {}
        for bit, net in self.ports.items():
            self.port_of.setdefault(net, []).append(bit)

    def _find(self, net):
        chain = []
        while self.parent.get(net, net) != net:
            chain.append(net)
            net = self.parent[net]
        for member in chain:
            self.parent[member] = net
        return net

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            # Constants stay the name of the set they join.
            if second[1].startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _net(self, prefix, bit):
        return ("", bit) if bit.startswith("1'b") else (prefix, bit)

    def _flatten(self, module, prefix, outside):
        for port, net in outside.items():
            self._join(net, self._net(prefix, port))
        for left, right in module.assigns:
            self._join(self._net(prefix, left), self._net(prefix, right))
        for cell_type, name, connections in module.instances:
            path = prefix + name
            child = self.modules.get(cell_type)
            if child is None:
                cell = Cell(path, cell_type)
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        cell.pins[pin] = self._net(prefix, bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            cell.pins[f"{pin}[{index}]"] = self._net(prefix, bit)
                self.cells.append(cell)
                continue
            mapping = {}
            for pin, bits in connections.items():
                inner = child.bits(pin)
                if len(inner) != len(bits):
                    raise NetlistError(f"{path}: {len(bits)} bits on port {pin} of {cell_type}, which has {len(inner)}")
                mapping.update({inner_bit: self._net(prefix, bit) for inner_bit, bit in zip(inner, bits)})
            self._flatten(child, path + "/", mapping)

    def source(self, net):
        """The cell and pin, or the input port, that drives a net."""
        if net in self.driver:
            return self.driver[net]
        for bit in self.port_of.get(net, []):
            if self.top.direction.get(bit.split("[")[0]) == "input":
                return None, bit
        return None, None

    def _links(self, net, parity, seen):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        for cell, pin in self.loads.get(net, []):
            if SCAN_FLOP.match(cell.type) and pin == "SI":
                found.append((cell, parity))
            elif BUFFER.match(cell.type) and pin == "A" and cell.path not in seen:
                seen.add(cell.path)
                inverted = parity ^ bool(INVERTER.match(cell.type))
                found.extend(self._links(cell.pins.get("Y"), inverted, seen))
        for bit in self.port_of.get(net, []):
            if self.top.direction.get(bit.split("[")[0]) == "output":
                found.append((bit, parity))
        return found

    def chain(self, scan_in, scan_out="scan_out"):
        """The flops from an input port to the output port where the chain
        ends, with the chain's inversion: 1 where scan_out shows the
        complement of what scan_in gave. A flop's output may also drive
        functional ports, so only ports named scan_out end a chain."""
        if scan_in not in self.ports:
            raise NetlistError(f"no port {scan_in}")
        flops, parity, seen = [], 0, set()
        links = self._links(self.ports[scan_in], 0, set())
        while True:
            where = flops[-1].path if flops else scan_in
            following = [(link, inverted) for link, inverted in links if isinstance(link, Cell)]
            ends = [(link, inverted) for link, inverted in links
                    if not isinstance(link, Cell) and link.startswith(scan_out)]
            if len(following) > 1:
                raise NetlistError(f"the chain from {scan_in} forks after {where} to "
                                   f"{', '.join(link.path for link, _ in following)}")
            if not following:
                if len(ends) != 1:
                    raise NetlistError(f"the chain from {scan_in} ends after {where} at "
                                       f"{', '.join(link for link, _ in ends) or 'no scan output'}")
                return flops, ends[0][1], ends[0][0]
            link, parity = following[0]
            if link.path in seen:
                raise NetlistError(f"the chain from {scan_in} reaches {link.path} twice")
            seen.add(link.path)
            flops.append(link)
            links = self._links(link.pins.get("QN"), parity ^ 1, set())

    def clock_root(self, net, roots, memo):
        """The first of roots (ports or clock gate instances) above a clock net,
        or the cell pin or port where the trace ends."""
        if net in memo:
            return memo[net]
        cell, pin = self.source(net)
        if cell is None:
            root = pin or "an undriven net"
        elif cell.path in roots:
            root = cell.path
        elif BUFFER.match(cell.type):
            root = self.clock_root(cell.pins.get("A"), roots, memo)
        elif CLOCK_GATE.match(cell.type):
            root = self.clock_root(cell.pins.get("CLK"), roots, memo)
        else:
            root = f"{cell.path}/{pin}"
        memo[net] = root
        return root
