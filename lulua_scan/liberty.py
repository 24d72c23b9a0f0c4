import glob
import gzip
import hashlib
import itertools
import os
import pickle
import re
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError

PARSER_VERSION = 1

# groups that hold only timing and power tables
TABLE_GROUPS = frozenset({
    "timing", "internal_power", "leakage_power", "lu_table_template",
    "power_lut_template", "output_current_template", "normalized_driver_waveform",
    "receiver_capacitance", "output_ccb", "input_ccb", "ccsn_first_stage",
    "ccsn_last_stage", "dynamic_current", "intrinsic_parasitic",
})


@dataclass
class Group:
    name: str
    args: list
    attributes: dict = field(default_factory=dict)
    complex: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def find(self, name):
        return [group for group in self.groups if group.name == name]

    def first(self, name):
        for group in self.groups:
            if group.name == name:
                return group
        return None

    def get(self, name, default=None):
        return self.attributes.get(name, default)


# parser

_SPACE = re.compile(r'(?:\s+|/\*.*?\*/|//[^\n]*|\\\r?\n)*', re.S)
_WORD = re.compile(r'[^\s{}();:,"]+')
_BRACE = re.compile(r'[{}"]')
_STRING = re.compile(r'"(?:[^"\\]|\\.)*"', re.S)


class _Parser:
    def __init__(self, text, source, skip):
        self.text = text
        self.source = source
        self.skip = skip
        self.pos = 0

    def error(self, message):
        line = self.text.count("\n", 0, self.pos) + 1
        raise InputError(f"{self.source}:{line}", message)

    def space(self):
        self.pos = _SPACE.match(self.text, self.pos).end()

    def peek(self):
        self.space()
        return self.text[self.pos:self.pos + 1]

    def word(self):
        self.space()
        match = _WORD.match(self.text, self.pos)
        if not match:
            self.error("expected a name")
        self.pos = match.end()
        return match.group(0)

    def args(self):
        end = self.pos
        text = self.text
        while True:
            close = text.find(")", end)
            quote = text.find('"', end)
            if close < 0:
                self.error("unterminated argument list")
            if 0 <= quote < close:
                match = _STRING.match(text, quote)
                if not match:
                    self.error("unterminated string")
                end = match.end()
                continue
            break
        raw = text[self.pos:close]
        self.pos = close + 1
        raw = re.sub(r'\\\r?\n', ' ', raw)
        values = []
        for match in re.finditer(r'"((?:[^"\\]|\\.)*)"|([^,"]+)', raw):
            if match.group(1) is not None:
                values.append(match.group(1))
            else:
                item = match.group(2).strip()
                if item:
                    values.append(item)
        return values

    def simple_value(self):
        self.space()
        text = self.text
        if text.startswith('"', self.pos):
            match = _STRING.match(text, self.pos)
            if not match:
                self.error("unterminated string")
            value = match.group(0)[1:-1]
            self.pos = match.end()
        else:
            ends = [index for index in (text.find(";", self.pos), text.find("\n", self.pos), text.find("}", self.pos)) if index >= 0]
            end = min(ends) if ends else len(text)
            value = text[self.pos:end].strip()
            self.pos = end
        self.space()
        if text.startswith(";", self.pos):
            self.pos += 1
        return value

    def skip_group(self):
        depth = 1
        text = self.text
        while depth:
            match = _BRACE.search(text, self.pos)
            if not match:
                self.error("unterminated group")
            if match.group(0) == '"':
                string = _STRING.match(text, match.start())
                if not string:
                    self.error("unterminated string")
                self.pos = string.end()
                continue
            depth += 1 if match.group(0) == "{" else -1
            self.pos = match.end()

    def body(self, group):
        while True:
            char = self.peek()
            if char == "}":
                self.pos += 1
                return
            if char == "":
                self.error(f"group {group.name} is not closed")
            if char == ";":
                self.pos += 1
                continue
            name = self.word()
            char = self.peek()
            if char == ":":
                self.pos += 1
                group.attributes[name] = self.simple_value()
            elif char == "(":
                self.pos += 1
                args = self.args()
                char = self.peek()
                if char == "{":
                    self.pos += 1
                    if name in self.skip:
                        self.skip_group()
                        continue
                    child = Group(name, args)
                    self.body(child)
                    group.groups.append(child)
                else:
                    if char == ";":
                        self.pos += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                self.error(f"unexpected text after {name}")

    def top(self):
        name = self.word()
        if self.peek() != "(":
            self.error("expected a group")
        self.pos += 1
        args = self.args()
        if self.peek() != "{":
            self.error("expected '{'")
        self.pos += 1
        group = Group(name, args)
        self.body(group)
        return group


def parse(text, source="<text>", skip=frozenset()):
    return _Parser(text, source, skip).top()


def default_cache_dir():
    if os.environ.get("LULUA_SCAN_CACHE"):
        return Path(os.environ["LULUA_SCAN_CACHE"])
    return Path(os.environ.get("XDG_CACHE_HOME", Path.home() / ".cache")) / "lulua-scan"


def read_file(path, cache_dir=None):
    path = Path(path)
    try:
        raw = path.read_bytes()
    except OSError as error:
        raise InputError(str(path), f"cannot be read ({error.strerror})")
    key = hashlib.sha256(raw).hexdigest()
    cache_file = None
    if cache_dir is not None:
        cache_file = Path(cache_dir) / f"liberty-{PARSER_VERSION}-{key}.pickle"
        if cache_file.exists():
            try:
                return pickle.loads(cache_file.read_bytes())
            except Exception:
                pass
    if raw[:2] == b"\x1f\x8b":
        try:
            raw = gzip.decompress(raw)
        except (OSError, EOFError):
            raise InputError(str(path), "is not a readable gzip file")
    library = parse(raw.decode("utf-8", errors="replace"), str(path), TABLE_GROUPS)
    if library.name != "library":
        raise InputError(str(path), "is not a Liberty library")
    if cache_file is not None:
        # write then rename, so that concurrent runs never read half a file
        cache_file.parent.mkdir(parents=True, exist_ok=True)
        temporary = cache_file.with_suffix(f".{os.getpid()}.tmp")
        temporary.write_bytes(pickle.dumps(library, protocol=pickle.HIGHEST_PROTOCOL))
        os.replace(temporary, cache_file)
    return library


# boolean functions

_FUNCTION_TOKEN = re.compile(r"\s*(?:([!'()&*|+^])|([A-Za-z_][A-Za-z0-9_.\[\]]*)|([01])\b)")


class Function:

    def __init__(self, text):
        self.text = text
        self.variables = []
        self._tokens = self._tokenize(text)
        self._index = 0
        code = self._or()
        if self._index != len(self._tokens):
            raise ValueError(f"cannot parse function {text!r}")
        arguments = ", ".join(f"v{index}" for index in range(len(self.variables)))
        self._code = code
        self._callable = eval(f"lambda {arguments}: int({code})")

    def _tokenize(self, text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = _FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                raise ValueError(f"cannot parse function {text!r}")
            position = match.end()
            if match.group(1):
                tokens.append(("op", match.group(1)))
            elif match.group(2):
                tokens.append(("name", match.group(2)))
            else:
                tokens.append(("const", match.group(3)))
        return tokens

    def _next(self):
        if self._index < len(self._tokens):
            return self._tokens[self._index]
        return (None, None)

    def _or(self):
        terms = [self._and()]
        while self._next() in (("op", "|"), ("op", "+")):
            self._index += 1
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else "(" + " or ".join(terms) + ")"

    def _and(self):
        terms = [self._xor()]
        while True:
            kind, value = self._next()
            if (kind, value) in (("op", "&"), ("op", "*")):
                self._index += 1
                terms.append(self._xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                terms.append(self._xor())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " and ".join(terms) + ")"

    def _xor(self):
        terms = [self._unary()]
        while self._next() == ("op", "^"):
            self._index += 1
            terms.append(self._unary())
        if len(terms) == 1:
            return terms[0]
        return "(" + " ^ ".join(f"bool({term})" for term in terms) + ")"

    def _unary(self):
        if self._next() == ("op", "!"):
            self._index += 1
            return f"(not {self._unary()})"
        term = self._primary()
        while self._next() == ("op", "'"):
            self._index += 1
            term = f"(not {term})"
        return term

    def _primary(self):
        kind, value = self._next()
        self._index += 1
        if (kind, value) == ("op", "("):
            inner = self._or()
            if self._next() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
            self._index += 1
            return inner
        if kind == "const":
            return "True" if value == "1" else "False"
        if kind == "name":
            if value not in self.variables:
                self.variables.append(value)
            return f"bool(v{self.variables.index(value)})"
        raise ValueError(f"cannot parse function {self.text!r}")

    def evaluate(self, values):
        return self._callable(*(values[name] for name in self.variables))

    def table(self, order):
        """Output for every assignment of the variables in order, counting up."""
        missing = [name for name in self.variables if name not in order]
        if missing:
            raise ValueError(f"{self.text!r} uses {missing}")
        positions = [order.index(name) for name in self.variables]
        result = []
        for bits in itertools.product((0, 1), repeat=len(order)):
            result.append(self._callable(*(bits[position] for position in positions)))
        return tuple(result)

    def __repr__(self):
        return f"Function({self.text!r})"


def parse_function(text):
    try:
        return Function(text)
    except (ValueError, SyntaxError) as error:
        raise InputError(repr(text), f"is not a Liberty boolean function ({error})")


# cell classification

@dataclass
class Pin:
    name: str
    direction: str
    function: str | None = None
    is_clock: bool = False
    capacitance: float | None = None


@dataclass
class ScanForm:
    enable_pin: str
    scan_in_pin: str
    data_pin: str
    output_pin: str
    polarity: int


@dataclass
class FlopInfo:
    clock_pin: str | None
    edge: str | None
    state: str
    state_inverse: str | None
    next_state: str
    scan: ScanForm | None
    async_pins: list
    outputs: dict

    @property
    def has_async(self):
        return bool(self.async_pins)


@dataclass
class LatchInfo:
    data_pin: str | None
    enable_pin: str | None
    transparent: str | None
    output_pin: str | None
    polarity: int


@dataclass
class GateInfo:
    clock_pin: str | None
    output_pin: str | None
    enable_pin: str | None
    test_pin: str | None


@dataclass
class Cell:
    name: str
    kind: str
    area: float
    pins: dict
    input_pin: str | None = None
    output_pin: str | None = None
    flop: FlopInfo | None = None
    latch: LatchInfo | None = None
    gate: GateInfo | None = None
    tie_value: int | None = None
    dont_use: bool = False

    @property
    def inputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin.name for pin in self.pins.values() if pin.direction in ("output", "inout")]

    @property
    def is_sequential(self):
        return self.kind in ("flop", "latch", "sequential")


def _bus_width(library, type_name):
    for group in library.find("type"):
        if group.args and group.args[0] == type_name:
            start = int(float(group.get("bit_from", "0")))
            end = int(float(group.get("bit_to", "0")))
            step = 1 if end >= start else -1
            return list(range(start, end + step, step))
    return None


def _collect_pins(library, group):
    pins = {}
    for child in group.groups:
        if child.name == "pin":
            for name in child.args:
                pins[name] = Pin(
                    name=name,
                    direction=child.get("direction", "input"),
                    function=child.get("function"),
                    is_clock=child.get("clock", "false") == "true",
                    capacitance=float(child.get("capacitance")) if child.get("capacitance") else None,
                )
        elif child.name == "bus" and child.args:
            bits = _bus_width(library, child.get("bus_type", "")) or []
            direction = child.get("direction", "input")
            for bit in bits:
                name = f"{child.args[0]}[{bit}]"
                pins[name] = Pin(name=name, direction=direction, is_clock=child.get("clock", "false") == "true")
            for sub in child.find("pin"):
                for name in sub.args:
                    pins[name] = Pin(name=name, direction=sub.get("direction", direction),
                                     function=sub.get("function"))
    return pins


def _single_variable_sense(text):
    """(pin, 1) for "CLK", (pin, 0) for "!CLK", None otherwise."""
    if not text:
        return None
    function = parse_function(text)
    if len(function.variables) != 1:
        return None
    name = function.variables[0]
    table = function.table([name])
    if table == (0, 1):
        return name, 1
    if table == (1, 0):
        return name, 0
    return None


def derive_scan_form(next_state, inputs):
    """The (enable, scan_in, data, inversion) for which next_state equals
    enable ? scan_in : data, or its complement, over the whole truth table."""
    function = parse_function(next_state)
    names = [name for name in function.variables]
    if any(name not in inputs for name in names):
        return None
    found = []
    for select in names:
        for scan_in in names:
            for data in names:
                if len({select, scan_in, data}) < 3:
                    continue
                order = list(names)
                actual = function.table(order)
                index_select = order.index(select)
                index_scan = order.index(scan_in)
                index_data = order.index(data)
                expected = tuple(
                    bits[index_scan] if bits[index_select] else bits[index_data]
                    for bits in itertools.product((0, 1), repeat=len(order))
                )
                if actual == expected:
                    found.append((select, scan_in, data, 0))
                elif actual == tuple(1 - bit for bit in expected):
                    found.append((select, scan_in, data, 1))
    if len(found) != 1:
        return None
    return found[0]


def _output_sense(function_text, state, state_inverse):
    """0 when the function is the state, 1 when its complement, else None."""
    if not function_text:
        return None
    function = parse_function(function_text)
    if len(function.variables) != 1:
        return None
    name = function.variables[0]
    table = function.table([name])
    if name == state:
        return {(0, 1): 0, (1, 0): 1}.get(table)
    if state_inverse and name == state_inverse:
        return {(0, 1): 1, (1, 0): 0}.get(table)
    return None


def _test_cell_check(cell_name, group, scan):
    test_cell = group.first("test_cell")
    if test_cell is None:
        return
    roles = {}
    for pin in test_cell.find("pin"):
        for name in pin.args:
            signal = pin.get("signal_type")
            if signal:
                roles[signal] = name
    expected = {
        "test_scan_in": scan.scan_in_pin if scan else None,
        "test_scan_enable": scan.enable_pin if scan else None,
    }
    for signal, pin in expected.items():
        if signal in roles and roles[signal] != pin:
            raise InputError(cell_name, f"test_cell gives {signal} on {roles[signal]} but next_state gives {pin}")
    for signal, polarity in (("test_scan_out", 0), ("test_scan_out_inverted", 1)):
        if signal in roles and scan and roles[signal] == scan.output_pin and scan.polarity != polarity:
            raise InputError(cell_name, f"test_cell polarity of {scan.output_pin} disagrees with next_state")
    if scan is None and ("test_scan_in" in roles or "test_scan_enable" in roles):
        raise InputError(cell_name, "test_cell describes a scan form that next_state does not have")


def classify(library, group):
    name = group.args[0] if group.args else ""
    pins = _collect_pins(library, group)
    area = float(group.get("area", "0") or 0)
    cell = Cell(name=name, kind="combinational", area=area, pins=pins,
                dont_use=group.get("dont_use", "false") == "true")
    inputs = [pin.name for pin in pins.values() if pin.direction == "input"]
    outputs = [pin.name for pin in pins.values() if pin.direction in ("output", "inout")]

    if group.first("memory") is not None or group.get("is_macro_cell") == "true":
        cell.kind = "macro"
        return cell

    if group.get("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
        roles = {}
        for pin_group in group.find("pin"):
            for attribute in ("clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin_group.get(attribute) == "true":
                    roles[attribute] = pin_group.args[0]
        cell.gate = GateInfo(roles.get("clock_gate_clock_pin"), roles.get("clock_gate_out_pin"),
                             roles.get("clock_gate_enable_pin"), roles.get("clock_gate_test_pin"))
        cell.input_pin = cell.gate.clock_pin
        cell.output_pin = cell.gate.output_pin
        return cell

    ff = group.first("ff") or group.first("ff_bank")
    if ff is not None:
        cell.kind = "flop"
        state = ff.args[0] if ff.args else "IQ"
        state_inverse = ff.args[1] if len(ff.args) > 1 else None
        clock = _single_variable_sense(ff.get("clocked_on"))
        async_pins = []
        for attribute in ("clear", "preset"):
            if ff.get(attribute):
                async_pins.extend(parse_function(ff.get(attribute)).variables)
        next_state = ff.get("next_state", "")
        output_senses = {}
        for pin in pins.values():
            if pin.direction in ("output", "inout"):
                sense = _output_sense(pin.function, state, state_inverse)
                if sense is not None:
                    output_senses[pin.name] = sense
        scan = None
        form = derive_scan_form(next_state, inputs) if next_state else None
        if form and clock and output_senses:
            select, scan_in, data, inversion = form
            output = next(iter(output_senses))
            scan = ScanForm(select, scan_in, data, output, inversion ^ output_senses[output])
        _test_cell_check(name, group, scan)
        cell.flop = FlopInfo(
            clock_pin=clock[0] if clock else None,
            edge=("rise" if clock[1] else "fall") if clock else None,
            state=state, state_inverse=state_inverse, next_state=next_state,
            scan=scan, async_pins=sorted(set(async_pins)), outputs=output_senses,
        )
        return cell

    latch = group.first("latch") or group.first("latch_bank")
    if latch is not None:
        cell.kind = "latch"
        state = latch.args[0] if latch.args else "IQ"
        state_inverse = latch.args[1] if len(latch.args) > 1 else None
        data = _single_variable_sense(latch.get("data_in"))
        enable = _single_variable_sense(latch.get("enable"))
        output, polarity = None, 0
        for pin in pins.values():
            if pin.direction in ("output", "inout"):
                sense = _output_sense(pin.function, state, state_inverse)
                if sense is not None:
                    output, polarity = pin.name, sense
                    break
        if data and data[1] == 0:
            polarity ^= 1
        cell.latch = LatchInfo(
            data_pin=data[0] if data else None,
            enable_pin=enable[0] if enable else None,
            transparent=("high" if enable[1] else "low") if enable else None,
            output_pin=output, polarity=polarity,
        )
        return cell

    if group.first("statetable") is not None:
        cell.kind = "sequential"
        return cell

    if len(outputs) == 1 and not inputs:
        function = pins[outputs[0]].function
        if function and function.strip() in ("0", "1"):
            cell.kind = "tie"
            cell.output_pin = outputs[0]
            cell.tie_value = int(function.strip())
            return cell

    if len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]].function:
        function = parse_function(pins[outputs[0]].function)
        if function.variables == [inputs[0]]:
            table = function.table(inputs)
            if table in ((0, 1), (1, 0)):
                cell.kind = "buffer" if table == (0, 1) else "inverter"
                cell.input_pin = inputs[0]
                cell.output_pin = outputs[0]
    return cell


class Library:

    def __init__(self, groups=None, sources=None):
        self._groups = {}
        self._headers = {}
        self._cells = {}
        self.sources = list(sources or [])
        for library in groups or []:
            self.add(library)

    def add(self, library):
        for group in library.find("cell"):
            if group.args and group.args[0] not in self._groups:
                self._groups[group.args[0]] = group
                self._headers[group.args[0]] = library

    @classmethod
    def load(cls, files, cache_dir=None):
        libraries = [read_file(path, cache_dir) for path in files]
        return cls(libraries, files)

    def __contains__(self, name):
        return name in self._groups

    def names(self):
        return list(self._groups)

    def cell(self, name):
        """The classified cell, or None for a master with no Liberty model."""
        if name not in self._groups:
            return None
        if name not in self._cells:
            self._cells[name] = classify(self._headers[name], self._groups[name])
        return self._cells[name]

    def pin_direction(self, master, pin):
        cell = self.cell(master)
        if cell is None or pin not in cell.pins:
            return None
        return cell.pins[pin].direction

    def group(self, name):
        return self._groups.get(name)


def expand_patterns(patterns):
    files = []
    for pattern in patterns:
        expanded = os.path.expandvars(os.path.expanduser(pattern))
        unset = re.search(r"\$\{?([A-Za-z_][A-Za-z0-9_]*)", expanded)
        if unset:
            raise InputError(pattern, f"environment variable {unset.group(1)} is not set")
        matches = sorted(glob.glob(expanded)) if glob.has_magic(expanded) else [expanded]
        if not matches:
            raise InputError(pattern, "matches no Liberty file")
        for path in matches:
            if not os.path.isfile(path):
                raise InputError(path, "Liberty file is missing")
            if path not in files:
                files.append(path)
    return files


def load_corner(patterns, cache_dir=None):
    return Library.load(expand_patterns(patterns), cache_dir)
