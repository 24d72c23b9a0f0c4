import itertools
from dataclasses import dataclass, field

from .config import matches_any, pattern_regex
from .errors import InputError
from .netlist import PORT

MAX_TRACE = 256
MAX_CONE_CELLS = 24
MAX_CONE_INPUTS = 10


@dataclass
class ClockTrace:
    leaf_net: str
    root_net: str
    root: tuple | None
    inversions: int
    nets: list


@dataclass
class ClockRoot:
    net: str
    driver: tuple | None
    kind: str
    functional_port: str | None


@dataclass
class ScanElement:
    name: str
    master: str
    clock_pin: str
    scan_in_pin: str
    enable_pin: str
    data_pin: str
    output_pin: str
    polarity: int
    edge: str
    effective_edge: str
    group: str
    root_net: str
    leaf_net: str
    leaf_polarity: int
    dont_touch: bool = False
    synchronizer: bool = False
    segment: int | None = None
    location: tuple | None = None


@dataclass
class ClockGroup:
    name: str
    root_net: str
    edge: str
    port: str | None
    elements: list = field(default_factory=list)


@dataclass
class Segment:
    index: int
    stages: list
    group: str


@dataclass
class Excluded:
    name: str
    master: str
    reason: str


@dataclass
class ScanDesign:
    elements: dict
    groups: dict
    segments: list
    excluded: list
    dont_touch: set

    def group_order(self):
        falling = sorted(name for name, group in self.groups.items() if group.edge == "fall")
        rising = sorted(name for name, group in self.groups.items() if group.edge == "rise")
        return falling + rising


def ensure_connected(netlist, library):
    if not any(net.drivers or net.loads for net in netlist.nets.values()):
        netlist.connect_terminals(library)


def _driver(netlist, net_name):
    net = netlist.nets.get(net_name)
    if net is None or len(net.drivers) != 1:
        return None
    return net.drivers[0]


def trace_clock(netlist, library, net_name):
    """Follow a clock net back through buffers, inverters and clock gates to
    its root net, counting inversions."""
    inversions = 0
    nets = [net_name]
    current = net_name
    for _ in range(MAX_TRACE):
        driver = _driver(netlist, current)
        if driver is None or driver[0] == PORT:
            return ClockTrace(net_name, current, driver, inversions, nets)
        instance = netlist.instances[driver[0]]
        cell = library.cell(instance.master)
        if cell is None or cell.kind not in ("buffer", "inverter", "clock_gate") or driver[1] != cell.output_pin:
            return ClockTrace(net_name, current, driver, inversions, nets)
        if cell.kind == "inverter":
            inversions += 1
        upstream = instance.pins.get(cell.input_pin)
        if upstream is None:
            return ClockTrace(net_name, current, driver, inversions, nets)
        current = upstream
        nets.append(current)
    raise InputError(net_name, "clock trace does not end (a loop of buffers or inverters)")


def net_polarity(netlist, library, net_name):
    return trace_clock(netlist, library, net_name).inversions % 2


class _Cone:
    """The fan-in cone of a net through combinational cells, as a function of
    the ports and opaque nets that it reaches."""

    def __init__(self, netlist, library, net_name):
        self.netlist = netlist
        self.library = library
        self.variables = []
        self.cells = 0
        self.too_large = False
        self.root = self._build(net_name, set())

    def _variable(self, name):
        if name not in self.variables:
            self.variables.append(name)
        return ("var", name)

    def _build(self, net_name, visiting):
        driver = _driver(self.netlist, net_name)
        if driver is None:
            return self._variable(f"net:{net_name}")
        if driver[0] == PORT:
            return self._variable(driver[1])
        instance = self.netlist.instances[driver[0]]
        cell = self.library.cell(instance.master)
        pin = cell.pins.get(driver[1]) if cell else None
        if (cell is None or cell.is_sequential or cell.kind in ("macro", "clock_gate")
                or pin is None or not pin.function or net_name in visiting):
            return self._variable(f"net:{net_name}")
        self.cells += 1
        if self.cells > MAX_CONE_CELLS:
            self.too_large = True
            return self._variable(f"net:{net_name}")
        from .liberty import parse_function
        function = parse_function(pin.function)
        visiting = visiting | {net_name}
        inputs = []
        for name in function.variables:
            upstream = instance.pins.get(name)
            if upstream is None:
                inputs.append(("const", 0))
            else:
                inputs.append(self._build(upstream, visiting))
        return ("gate", function, inputs)

    def evaluate(self, values, node=None):
        node = self.root if node is None else node
        if node[0] == "var":
            return values[node[1]]
        if node[0] == "const":
            return node[1]
        function, inputs = node[1], node[2]
        return function.evaluate({name: self.evaluate(values, item) for name, item in zip(function.variables, inputs)})


def _follows(cone, fixed, variable):
    """0 or 1 when the cone equals variable (or its complement) for every
    assignment of the other inputs with fixed applied, else None."""
    free = [name for name in cone.variables if name not in fixed]
    senses = set()
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, bits))
        values.update(fixed)
        senses.add(cone.evaluate(values) ^ values[variable])
        if len(senses) > 1:
            return None
    return senses.pop() if senses else None


def classify_root(netlist, library, trace, scan_clock, test_mode):
    """A clock root is the scan clock port, or a clock mux: a cell whose
    output follows the scan clock with test mode at 1 and one functional
    clock port with test mode at 0."""
    driver = trace.root
    if driver is not None and driver[0] == PORT:
        if driver[1] == scan_clock:
            return ClockRoot(trace.root_net, driver, "port", scan_clock)
        return ClockRoot(trace.root_net, driver, "other", driver[1])
    if driver is None:
        return ClockRoot(trace.root_net, None, "other", None)
    cone = _Cone(netlist, library, trace.root_net)
    if cone.too_large or len(cone.variables) > MAX_CONE_INPUTS:
        return ClockRoot(trace.root_net, driver, "other", None)
    if scan_clock not in cone.variables or test_mode not in cone.variables:
        return ClockRoot(trace.root_net, driver, "other", None)
    if _follows(cone, {test_mode: 1}, scan_clock) is None:
        return ClockRoot(trace.root_net, driver, "other", None)
    candidates = [name for name in cone.variables
                  if name not in (scan_clock, test_mode) and not name.startswith("net:")
                  and name in netlist.ports
                  and _follows(cone, {test_mode: 0}, name) is not None]
    if len(candidates) != 1:
        return ClockRoot(trace.root_net, driver, "other", None)
    return ClockRoot(trace.root_net, driver, "mux", candidates[0])


def dont_touch_set(netlist, config):
    return {name for name, instance in netlist.instances.items()
            if instance.dont_touch or matches_any(config.dont_touch, name)}


def _flip(edge):
    return "fall" if edge == "rise" else "rise"


def check_patterns(netlist, config):
    """Every instance pattern of the configuration must match an instance,
    because a pattern left behind by a rename would silently turn
    synchronizer stages into free elements."""
    names = list(netlist.instances)
    for key, pattern in config.patterns():
        regex = pattern_regex(pattern)
        if not any(regex.fullmatch(name) for name in names):
            raise InputError(f"{key} pattern {pattern}", "configuration pattern matches no instance")


def find_scan_design(netlist, library, config, earlier=False):
    """The scan elements, clock groups and segments of a netlist. An earlier
    netlist of a drop takes none of the configuration's instance patterns,
    which name the new netlist's instances, and a sequential instance there
    that cannot shift is simply no element."""
    ensure_connected(netlist, library)
    if not earlier:
        check_patterns(netlist, config)
    dont_touch = set() if earlier else dont_touch_set(netlist, config)
    elements = {}
    excluded = []
    roots = {}

    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        cell = library.cell(instance.master)
        if cell is None:
            if instance.pins:
                raise InputError(name, f"master {instance.master} has no Liberty model")
            continue
        if cell.kind not in ("flop", "sequential"):
            continue
        rule = None if earlier else config.exclusion(name)
        scan = cell.flop.scan if cell.flop else None
        if rule is not None:
            excluded.append(Excluded(name, instance.master, rule.reason))
            continue
        if scan is None:
            if earlier:
                continue
            reason = "an asynchronous set or clear" if cell.flop and cell.flop.has_async else "no scan form"
            raise InputError(name, f"sequential instance with {reason} is not excluded by rules.exclude")

        clock_net = instance.pins.get(cell.flop.clock_pin)
        if clock_net is None:
            if earlier:
                continue
            raise InputError(name, "clock pin is not connected, so it cannot be traced to a clock root")
        trace = trace_clock(netlist, library, clock_net)
        if trace.root_net not in roots:
            roots[trace.root_net] = classify_root(netlist, library, trace, config.scan_clock, config.test_mode)
        root = roots[trace.root_net]
        if root.kind == "other":
            if earlier:
                continue
            raise InputError(name, f"clock root {trace.root_net} is neither a clock mux nor the scan clock port")
        effective = cell.flop.edge if trace.inversions % 2 == 0 else _flip(cell.flop.edge)
        elements[name] = ScanElement(
            name=name, master=instance.master, clock_pin=cell.flop.clock_pin,
            scan_in_pin=scan.scan_in_pin, enable_pin=scan.enable_pin, data_pin=scan.data_pin,
            output_pin=scan.output_pin, polarity=scan.polarity, edge=cell.flop.edge,
            effective_edge=effective, group="", root_net=trace.root_net, leaf_net=clock_net,
            leaf_polarity=trace.inversions % 2, dont_touch=name in dont_touch,
            synchronizer=not earlier and matches_any(config.synchronizer, name), location=instance.center(),
        )

    groups = _name_groups(elements, roots)
    segments = find_segments(netlist, library, elements)
    return ScanDesign(elements, groups, segments, excluded, dont_touch)


def _name_groups(elements, roots):
    keys = sorted({(element.root_net, element.effective_edge) for element in elements.values()})
    by_base = {}
    for root_net, edge in keys:
        base = f"{roots[root_net].functional_port}_{edge}"
        by_base.setdefault(base, []).append((root_net, edge))
    names = {}
    for base, members in by_base.items():
        # two roots of one functional port are two trees and stay apart
        for index, key in enumerate(sorted(members)):
            names[key] = base if index == 0 else f"{base}_{index}"
    groups = {}
    for (root_net, edge), name in names.items():
        groups[name] = ClockGroup(name, root_net, edge, roots[root_net].functional_port)
    for element in sorted(elements.values(), key=lambda item: item.name):
        element.group = names[(element.root_net, element.effective_edge)]
        groups[element.group].elements.append(element.name)
    return groups


def data_loads(netlist, library, net_name, depth=4):
    """(instance, pin) loads of a net, looking through buffers and inverters,
    because a QN-only kit puts an inverter between two stages."""
    loads = []
    for instance, pin in netlist.nets[net_name].loads:
        if instance == PORT:
            continue
        loads.append((instance, pin))
        cell = library.cell(netlist.instances[instance].master)
        if depth > 0 and cell is not None and cell.kind in ("buffer", "inverter") and pin == cell.input_pin:
            output = netlist.instances[instance].pins.get(cell.output_pin)
            if output is not None:
                loads.extend(data_loads(netlist, library, output, depth - 1))
    return loads


def find_segments(netlist, library, elements):
    """Synchronizer stages whose output drives the next stage's data pin,
    as ordered segments."""
    stages = {name for name, element in elements.items() if element.synchronizer}
    following = {}
    preceding = {}
    for name in sorted(stages):
        element = elements[name]
        output_net = netlist.instances[name].pins.get(element.output_pin)
        if output_net is None:
            continue
        for instance, pin in data_loads(netlist, library, output_net):
            if instance in stages and instance != name and pin == elements[instance].data_pin:
                if name in following or instance in preceding:
                    raise InputError(name, "synchronizer stages do not form a single chain")
                following[name] = instance
                preceding[instance] = name
    segments = []
    placed = set()
    for name in sorted(stages):
        if name in preceding:
            continue
        chain = [name]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        segments.append(chain)
        placed.update(chain)
    if placed != stages:
        raise InputError(sorted(stages - placed)[0], "synchronizer stages form a loop")
    result = []
    for index, chain in enumerate(sorted(segments, key=lambda item: item[0])):
        groups = {elements[name].group for name in chain}
        if len(groups) != 1:
            raise InputError(chain[0], "synchronizer stages in two clock groups")
        for name in chain:
            elements[name].segment = index
        result.append(Segment(index, chain, groups.pop()))
    return result
