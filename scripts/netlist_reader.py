"""Structural Verilog netlists and ASAP7 cell functions, read for the netlist checks"""

import glob
import gzip
import os
import re


class NetlistError(Exception):
    pass


# tokens
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            if match.group() == "`":
                raise NetlistError("compiler directive in netlist: %r" % text[match.start():match.start() + 40])
            raise NetlistError("unexpected character %r" % match.group())
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        tokens.append((kind, value))
    return tokens


def const_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, rest = text.split("'")
    base = rest[-len(rest.lstrip("sS")):][0].lower() if rest else "d"
    digits = rest.lstrip("sS")[1:]
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xX" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().replace("?", "z")
    if len(bits) < width:
        bits = ("x" if bits[0] == "x" else "0") * (width - len(bits)) + bits
    return [("const", bit) for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name, index=None, low=None):
        declared = self.ranges.get(name)
        if index is None:
            if declared is None:
                return [name]
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        if low is None:
            return ["%s[%d]" % (name, index)]
        step = -1 if index >= low else 1
        return ["%s[%d]" % (name, i) for i in range(index, low + step, step)]

    def port_bits(self, port):
        return self.bits_of(port)


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset]
        return (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("%s: unexpected end of file" % self.source)
        if value is not None and token[1] != value:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.source, value, token[1], self.position))
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError("%s: expected a number, found %r" % (self.source, value))
        return int(value)

    def range_spec(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return const_bits(value)
        if kind == "number":
            self.take()
            return const_bits("32'd" + value)
        if kind == "ident":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                index = self.number()
                low = None
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                self.take("]")
                return module.bits_of(value, index, low)
            return module.bits_of(value)
        raise NetlistError("%s: cannot read expression at %r" % (self.source, value))

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()[1]
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            declared = None
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.take()
                    direction = value
                    declared = None
                elif value in ("logic", "wire", "reg", "signed"):
                    self.take()
                elif value == "[":
                    declared = self.range_spec()
                elif value == ",":
                    self.take()
                else:
                    self.take()
                    module.port_order.append(value)
                    if direction is not None:
                        module.ports[value] = direction
                        if declared is not None:
                            module.ranges[value] = declared
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                declared = None
                if self.peek()[1] == "[":
                    declared = self.range_spec()
                while True:
                    name = self.take()[1]
                    if declared is not None:
                        module.ranges[name] = declared
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if value == "assign":
                self.take()
                while True:
                    lhs = self.expression(module)
                    self.take("=")
                    rhs = self.expression(module)
                    if len(lhs) != len(rhs):
                        rhs = ([("const", "0")] * len(lhs) + rhs)[-len(lhs):]
                    module.assigns.append((lhs, rhs))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
                continue
            if kind == "ident":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        token = self.take()[1]
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = self.take()[1]
                if self.peek()[1] == "[":
                    raise NetlistError("%s: instance arrays are not read (%s)" % (self.source, name))
                self.take("(")
                connections = {}
                ordered = []
                while self.peek()[1] != ")":
                    if self.peek()[1] == ".":
                        self.take(".")
                        pin = self.take()[1]
                        self.take("(")
                        if self.peek()[1] == ")":
                            bits = []
                        else:
                            bits = self.expression(module)
                        self.take(")")
                        connections[pin] = bits
                    else:
                        ordered.append(self.expression(module))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if ordered:
                    raise NetlistError("%s: ordered connections on %s are not read" % (self.source, name))
                module.instances.append((cell, name, connections))
                continue
            raise NetlistError("%s: cannot read statement at %r (token %d)" % (self.source, value, self.position))


def read_modules(path):
    if not os.path.isfile(path):
        raise NetlistError("no netlist at %s" % path)
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text), path)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError("%s: text outside a module: %r" % (path, parser.peek()[1]))
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError("%s holds no module" % path)
    return modules


# Liberty functions

class CellLibrary:
    def __init__(self, cells):
        self.cells = cells

    def lookup(self, name):
        if name in self.cells:
            return self.cells[name]
        base = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "_ASAP7_75t_R", name)
        return self.cells.get(base)


def liberty_files():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pattern = os.path.join(home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if not files:
        raise NetlistError("no ASAP7 Liberty under %s" % pattern)
    return files


def macro_liberty_files(names):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = [os.path.join(home, "platforms/asap7/lib/NLDM/%s.lib" % name) for name in names]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError("no Liberty at %s" % path)
    return files


def read_liberty(paths=None):
    cells = {}
    for path in paths or liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell_depth is None:
                    cell = {"pins": {}, "state": None, "latch": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match and pin_depth is None:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(1)] = pin
                        pin_depth = depth
                    match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                    if match:
                        cell["state"] = (match.group(2), match.group(3))
                        cell["latch"] = match.group(1) == "latch"
                    match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["next_state"] = match.group(1)
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
                if cell_depth is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = None
    if not cells:
        raise NetlistError("no cell read from Liberty")
    return CellLibrary(cells)


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError("cannot read Liberty function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    items = tokens
    index = [0]

    def peek():
        return items[index[0]] if index[0] < len(items) else None

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise NetlistError("unbalanced Liberty function %r" % text)
        else:
            token = take()
            if token is None or not re.match(r"[A-Za-z_01]", token):
                raise NetlistError("cannot read Liberty function %r" % text)
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek() is not None:
        raise NetlistError("cannot read Liberty function %r" % text)
    return tree


def evaluate(tree, values):
    """Three-valued evaluation, None standing for an unknown."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def support(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(support(node) for node in tree[1:]))


class Design:
    """One module flattened to bit nets, with the drivers and loads of every net."""

    def __init__(self, module, library, definitions):
        self.module = module
        self.library = library
        self.definitions = definitions
        self.parent = {}
        tied = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                if isinstance(right, tuple):
                    tied[left] = right[1]
                else:
                    self.union(left, right)
        self.constants = {self.find(net): value for net, value in tied.items()}

        self.drivers = {}
        self.loads = {}
        self.cells = {}
        for cell, name, connections in module.instances:
            if not connections:
                continue
            directions = self.pin_directions(cell, name, connections)
            pins = {}
            for pin, bits in connections.items():
                pin_bits = self.pin_bit_names(cell, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    if isinstance(bit, tuple):
                        pins[pin_bit] = bit
                        continue
                    net = self.find(bit)
                    pins[pin_bit] = net
                    direction = directions.get(pin)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        raise NetlistError("pin %s of %s (%s) has no known direction" % (pin, name, cell))
            self.cells[name] = (cell, pins)
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("<port>", bit))
                else:
                    self.loads.setdefault(net, []).append(("<port>", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_directions(self, cell, name, connections):
        if cell in self.definitions:
            return dict(self.definitions[cell].ports)
        entry = self.library.lookup(cell)
        if entry is None:
            raise NetlistError("cell %s of %s is in neither the Liberty nor the given modules" % (cell, name))
        return {pin: data["direction"] for pin, data in entry["pins"].items()}

    def pin_bit_names(self, cell, pin, width):
        if cell in self.definitions:
            bits = self.definitions[cell].port_bits(pin)
            if len(bits) != width:
                raise NetlistError("%s.%s has %d bits, connected to %d" % (cell, pin, len(bits), width))
            return bits
        if width != 1:
            return ["%s[%d]" % (pin, i) for i in range(width - 1, -1, -1)]
        return [pin]

    def net_of(self, bit):
        return self.find(bit)


def flatten(modules, top, keep=()):
    """Inlines every module defined in the file into the top, except those in keep."""
    flat = Module(top)
    source = modules[top]
    flat.port_order = list(source.port_order)
    flat.ports = dict(source.ports)
    flat.ranges = dict(source.ranges)

    def inline(module, prefix, binding):
        def rename(bit):
            if isinstance(bit, tuple):
                return bit
            if bit in binding:
                return binding[bit]
            return prefix + bit

        for lhs, rhs in module.assigns:
            flat.assigns.append(([rename(bit) for bit in lhs], [rename(bit) for bit in rhs]))
        for cell, name, connections in module.instances:
            renamed = {pin: [rename(bit) for bit in bits] for pin, bits in connections.items()}
            if cell in modules and cell not in keep:
                child = modules[cell]
                child_binding = {}
                for pin, bits in renamed.items():
                    pin_bits = child.port_bits(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError("%s.%s has %d bits, connected to %d" % (cell, pin, len(pin_bits), len(bits)))
                    for pin_bit, bit in zip(pin_bits, bits):
                        if isinstance(bit, tuple):
                            flat.assigns.append(([prefix + name + "/" + pin_bit], [bit]))
                            child_binding[pin_bit] = prefix + name + "/" + pin_bit
                        else:
                            child_binding[pin_bit] = bit
                inline(child, prefix + name + "/", child_binding)
            else:
                flat.instances.append((cell, prefix + name, renamed))

    inline(source, "", {bit: bit for port in source.ports for bit in source.port_bits(port)})
    return flat
