import re
from pathlib import Path

from .errors import InputError
from .netlist import Instance, Netlist, Port

# constant bits become these two nets. An x or z bit leaves the pin
# unconnected.
CONST0 = "1'b0"
CONST1 = "1'b1"
CONSTANTS = {CONST0: 0, CONST1: 1}

_TOKEN = re.compile(
    r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)*"
    r"(\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+"
    r"|\d+"
    r"|\"(?:[^\"\\]|\\.)*\""
    r"|\S)",
    re.S,
)
_SIZED = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ?_]+)")
_ESCAPED = str.maketrans({ch: "\\" + ch for ch in "[]/\\"})
_UNESCAPE = re.compile(r"\\(.)")
_PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
_DIGIT_BITS = {"b": 1, "o": 3, "h": 4}
_DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"}
_SKIPPED = {"parameter", "localparam", "defparam", "specparam", "genvar", "timeunit", "timeprecision"}


def database_name(identifier):
    """Name of an identifier as OpenROAD stores it. An escaped identifier
    loses its backslash and trailing space, and its brackets, slashes and
    backslashes are escaped, so that it cannot be read as a bus bit."""
    if identifier[0] != "\\":
        return identifier
    return identifier[1:].translate(_ESCAPED)


def verilog_identifier(name):
    """A database name written back as a Verilog identifier."""
    raw = _UNESCAPE.sub(r"\1", name)
    if _PLAIN.fullmatch(raw):
        return raw
    return "\\" + raw + " "


def constant_bits(text):
    """Bits of a Verilog number, most significant first, as CONST0, CONST1 or None."""
    match = _SIZED.fullmatch(text)
    if match is None:
        width, base, digits = 32, "d", text
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base, digits = match.group(2).lower(), match.group(3).replace("_", "")
    if base == "d":
        if any(ch in "xXzZ?" for ch in digits):
            return [None] * width
        value = int(digits)
        return [CONST1 if (value >> i) & 1 else CONST0 for i in reversed(range(width))]
    step = _DIGIT_BITS[base]
    bits = []
    for ch in digits:
        if ch in "xXzZ?":
            bits.extend([None] * step)
        else:
            value = int(ch, 16 if base == "h" else 8 if base == "o" else 2)
            bits.extend(CONST1 if (value >> i) & 1 else CONST0 for i in reversed(range(step)))
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] is None else CONST0
        bits = [pad] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class _Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.wires = []


class _Parser:
    def __init__(self, text, source):
        self.tokens = _TOKEN.findall(text)
        self.pos = 0
        self.source = source

    def fail(self, rule):
        near = " ".join(self.tokens[max(0, self.pos - 3):self.pos + 3])
        raise InputError(self.source, f"{rule} (near '{near}')")

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self):
        if self.pos >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.pos]
        self.pos += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.pos -= 1
            self.fail(f"expected '{token}'")

    def skip_to(self, token):
        depth = 0
        while True:
            current = self.take()
            if current in "([{":
                depth += 1
            elif current in ")]}":
                depth -= 1
            elif current == token and depth == 0:
                return

    def skip_parens(self):
        self.expect("(")
        depth = 1
        while depth:
            current = self.take()
            if current == "(":
                depth += 1
            elif current == ")":
                depth -= 1

    def identifier(self):
        token = self.take()
        if not (token[0].isalpha() or token[0] in "_\\"):
            self.pos -= 1
            self.fail("expected an identifier")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.pos -= 1
            self.fail("expected a constant index")
        return int(token)

    def range(self):
        self.expect("[")
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        else:
            lsb = msb
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                self.skip_to_word("endprimitive")
            else:
                self.pos -= 1
                self.fail("expected 'module'")
        return found

    def skip_to_word(self, word):
        while self.take() != word:
            pass

    def module(self):
        module = _Module(database_name(self.identifier()))
        if self.peek() == "#":
            self.take()
            self.skip_parens()
        if self.peek() == "(":
            self.take()
            self.port_list(module)
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in _DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif token in _SKIPPED:
                self.skip_to(";")
            elif token in ("specify", "generate", "initial", "always", "function", "task"):
                self.fail(f"'{token}' is not supported in a structural netlist")
            elif token == ";":
                continue
            else:
                self.pos -= 1
                self.instance_statement(module)

    def port_list(self, module):
        direction = None
        vector = None
        while True:
            token = self.peek()
            if token == ")":
                self.take()
                return
            if token == ",":
                self.take()
                continue
            if token in ("input", "output", "inout"):
                direction = self.take()
                vector = None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    vector = self.range()
            name = database_name(self.identifier())
            module.port_order.append(name)
            if direction is not None:
                module.directions[name] = direction
                if vector is not None:
                    module.ranges[name] = vector

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        vector = self.range() if self.peek() == "[" else None
        while True:
            name = database_name(self.identifier())
            if vector is not None:
                module.ranges[name] = vector
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            else:
                module.wires.append(name)
            if kind in ("supply0", "supply1"):
                for bit in self.expand(module, name):
                    module.assigns.append(([bit], [CONST0 if kind == "supply0" else CONST1]))
            if self.peek() == "=":
                self.take()
                module.assigns.append((self.expand(module, name), self.expression(module)))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.pos -= 1
                self.fail("expected ',' or ';' in a declaration")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.pos -= 1
                self.fail("expected ',' or ';' after an assignment")

    def expand(self, module, name):
        return _bits(module, name)

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.pos + 1] == "{":
                count = int(self.take())
                self.take()
                inner = self.concatenation(module)
                self.expect("}")
                return inner * count
            return self.concatenation(module)
        first = token[0]
        if first.isdigit() or first == "'":
            return constant_bits(token)
        if not (first.isalpha() or first in "_\\"):
            self.pos -= 1
            self.fail("expected a net, a constant or a concatenation")
        name = database_name(token)
        if self.peek() != "[":
            return self.expand(module, name)
        msb, lsb = self.range()
        if name not in module.ranges and msb == lsb:
            return [f"{name}[{msb}]"]
        if name not in module.ranges:
            self.fail(f"part select of undeclared vector {name}")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                self.pos -= 1
                self.fail("expected ',' or '}' in a concatenation")

    def instance_statement(self, module):
        master = database_name(self.identifier())
        if self.peek() == "#":
            self.take()
            self.skip_parens()
        tokens = self.tokens
        ranges = module.ranges
        while True:
            name = database_name(self.identifier())
            if self.peek() == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            connections = {}
            if self.peek() != ")":
                while True:
                    if self.take() != ".":
                        self.pos -= 1
                        self.fail(f"instance {name}: only named port connections are supported")
                    pin = database_name(self.identifier())
                    self.expect("(")
                    pos = self.pos
                    token = tokens[pos]
                    following = tokens[pos + 1]
                    # plain scalar net, the usual case
                    if following == ")" and token[0] not in "{'0123456789)" and token not in ranges:
                        connections[pin] = [database_name(token)]
                        self.pos = pos + 1
                    elif token == ")":
                        connections[pin] = []
                    else:
                        connections[pin] = self.expression(module)
                    self.expect(")")
                    if self.peek() == ",":
                        self.pos += 1
                        continue
                    break
            self.expect(")")
            module.instances.append((name, master, connections))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.pos -= 1
                self.fail("expected ',' or ';' after an instance")


class _Aliases:
    """Nets merged by assign statements. The right-hand name is kept,
    as OpenROAD does when it links the netlist."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent
        root = name
        while root in parent:
            root = parent[root]
        while name != root:
            following = parent[name]
            parent[name] = root
            name = following
        return root

    def merge(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root == right_root:
            return
        if left_root in CONSTANTS:
            if right_root in CONSTANTS:
                raise InputError(left, "is assigned both constants")
            self.parent[right_root] = left_root
        else:
            self.parent[left_root] = right_root


def _bus_bits(library, master, pin, width):
    """Pin names of a bus pin, most significant bit first, in the order the
    library declares them (bit_from to bit_to)."""
    cell = library.cell(master) if library is not None else None
    if cell is not None:
        prefix = pin + "["
        bits = [name for name in cell.pins if name.startswith(prefix)]
        if bits:
            if len(bits) != width:
                raise InputError(master, f"bus pin {pin} has {len(bits)} bits, connected to {width}")
            return bits
    return [f"{pin}[{i}]" for i in reversed(range(width))]


def read_verilog(paths, library=None, top=None):
    """Read flat structural Verilog into a Netlist. With a library, pin
    directions are taken from it and every master must be known."""
    if isinstance(paths, (str, Path)):
        paths = [paths]
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(str(path), f"cannot be read ({error.strerror})")
        modules.update(_Parser(text, str(path)).modules())
    if not modules:
        raise InputError(str(paths[0]), "holds no module")

    if top is None:
        used = {master for module in modules.values() for _, master, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(str(paths[0]), f"top module is ambiguous ({', '.join(sorted(tops))})")
        top = tops[0]
    if top not in modules:
        raise InputError(str(paths[0]), f"has no module {top}")
    module = modules[top]

    # flat netlists only
    for name, master, _ in module.instances:
        if master in modules:
            raise InputError(name, f"instantiates module {master}; the netlist must be flat")

    aliases = _Aliases()
    for left, right in module.assigns:
        if len(right) < len(left):
            right = [CONST0] * (len(left) - len(right)) + right
        for left_bit, right_bit in zip(reversed(left), reversed(right)):
            if left_bit is None or left_bit in CONSTANTS:
                raise InputError(top, "an assignment drives a constant")
            if right_bit is not None:
                aliases.merge(left_bit, right_bit)

    find = aliases.find
    netlist = Netlist(top=top)
    nets = netlist.nets
    netlist.verilog_ports = [(name, module.directions.get(name), module.ranges.get(name)) for name in module.port_order]

    for name in module.port_order:
        direction = module.directions.get(name)
        if direction is None:
            raise InputError(name, "port has no direction")
        for bit in _bits(module, name):
            net = find(bit)
            netlist.ports[bit] = Port(bit, direction, net)
            netlist.net(net)

    for name in module.wires:
        for bit in _bits(module, name):
            netlist.net(find(bit))

    instances = netlist.instances
    for name, master, connections in module.instances:
        if name in instances:
            raise InputError(name, "instance is declared twice")
        pins = {}
        for pin, bits in connections.items():
            if not bits:
                pins[pin] = None
                continue
            if len(bits) == 1:
                names = [pin]
            else:
                names = _bus_bits(library, master, pin, len(bits))
            for pin_name, bit in zip(names, bits):
                if bit is None:
                    pins[pin_name] = None
                    continue
                net = find(bit)
                pins[pin_name] = net
                if net not in nets:
                    netlist.net(net)
        instances[name] = Instance(name=name, master=master, pins=pins)

    if library is not None:
        netlist.connect_terminals(_Directions(library, netlist))
    else:
        netlist.connect_terminals(None)
    return netlist


def _bits(module, name):
    vector = module.ranges.get(name)
    if vector is None:
        return [name]
    msb, lsb = vector
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class _Directions:
    """Pin directions for connect_terminals, with bus bits looked up by
    their bus when the library knows only the bus."""

    def __init__(self, library, netlist):
        self.library = library
        self.cache = {}
        # tap, filler and decap cells have no Liberty model and no connection
        for inst in netlist.instances.values():
            if inst.master not in self.cache and any(net is not None for net in inst.pins.values()):
                if not _has_cell(library, inst.master):
                    raise InputError(inst.name, f"master {inst.master} is in no Liberty file")
                self.cache[inst.master] = {}

    def pin_direction(self, master, pin):
        known = self.cache[master]
        if pin in known:
            return known[pin]
        direction = _direction(self.library, master, pin)
        if direction is None and pin.endswith("]") and "[" in pin:
            direction = _direction(self.library, master, pin[:pin.rindex("[")])
        if direction is None:
            raise InputError(master, f"has no pin {pin}")
        known[pin] = direction
        return direction


def _has_cell(library, master):
    try:
        return library.cell(master) is not None
    except (KeyError, InputError):
        return False


def _direction(library, master, pin):
    try:
        return library.pin_direction(master, pin)
    except (KeyError, InputError):
        return None
