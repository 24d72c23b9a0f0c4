import re
from dataclasses import dataclass, field

from .errors import InputError
from .liberty import parse_function
from .netlist import PORT
from .scan import data_loads, trace_clock

REGISTER_KINDS = ("flop", "latch", "sequential", "clock_gate")
NOT_MATCHED = "end not matched"
NOT_ELEMENT = "end no longer a scan element"
GROUPS_DIFFER = "clock groups differ"
SEGMENT_BOUNDARY = "synchronizer segment boundary"
LONGER = "longer than the fresh order's links"
MORE_WIRE = "more wire than the fresh order"
BALANCE = "chain balance"
EPSILON = 1e-9

# a bus bit or array index, also in a name whose brackets are escaped
_INDEX = re.compile(r"\[(\d+)\\?\]")


def index_tuple(name):
    """Every bracketed number of a name, in order."""
    return tuple(int(text) for text in _INDEX.findall(name))


class Side:
    """One netlist of a drop as the matching sees it: its scan elements, its
    macros and the register-stage boundaries of its combinational cones."""

    def __init__(self, netlist, library, design, config):
        self.netlist = netlist
        self.library = library
        self.design = design
        self.prefix = config.prefix
        self.quiet_ports = (set(config.scan_in) | set(config.scan_out)
                            | {config.scan_enable, config.test_mode, config.scan_clock})
        self.macros = {}
        for name in sorted(netlist.instances):
            cell = library.cell(netlist.instances[name].master)
            if cell is not None and cell.kind == "macro":
                self.macros[name] = netlist.instances[name].master
        self._cells = {}
        self._skipped = {}
        self._backward = {}
        self._forward = {}
        self._sets = {}
        self._functions = {}

    def cell(self, instance):
        if instance.startswith(self.prefix):
            return None
        master = self.netlist.instances[instance].master
        if master not in self._cells:
            self._cells[master] = self.library.cell(master)
        return self._cells[master]

    def skipped_pins(self, cell):
        """Pins of a register or macro that are not functional: clock, SI and
        SE pins."""
        if cell.name not in self._skipped:
            pins = set(clock_pins(cell))
            if cell.flop is not None and cell.flop.scan is not None:
                pins.update((cell.flop.scan.scan_in_pin, cell.flop.scan.enable_pin))
            if cell.gate is not None and cell.gate.test_pin:
                pins.add(cell.gate.test_pin)
            self._skipped[cell.name] = pins
        return self._skipped[cell.name]

    # one step of a cone

    def _back_step(self, net_name):
        objects, upstream = [], []
        net = self.netlist.nets.get(net_name)
        for instance, pin in net.drivers if net is not None else ():
            if instance == PORT:
                if pin not in self.quiet_ports:
                    objects.append(("port", pin))
                continue
            cell = self.cell(instance)
            if cell is None or cell.kind == "tie":
                continue
            if cell.kind == "macro":
                objects.append(("pin", instance, pin))
            elif cell.kind in REGISTER_KINDS:
                objects.append(("instance", instance))
            else:
                pins = self.netlist.instances[instance].pins
                upstream.extend(pins[name] for name in cell.inputs if pins.get(name) is not None)
        return objects, upstream

    def _forward_step(self, net_name):
        objects, downstream = [], []
        net = self.netlist.nets.get(net_name)
        for instance, pin in net.loads if net is not None else ():
            if instance == PORT:
                if pin not in self.quiet_ports:
                    objects.append(("port", pin))
                continue
            cell = self.cell(instance)
            if cell is None or cell.kind == "tie":
                continue
            if cell.kind == "macro" or cell.kind in REGISTER_KINDS:
                if pin in self.skipped_pins(cell):
                    continue
                objects.append(("pin", instance, pin) if cell.kind == "macro" else ("instance", instance))
            else:
                pins = self.netlist.instances[instance].pins
                downstream.extend(pins[name] for name in cell.outputs if pins.get(name) is not None)
        return objects, downstream

    def _closure(self, start, memo, step):
        """Register-stage objects reached from a net, memoized per net, so
        that shared logic is traced once. A net met again while its own
        cone is open lies on a combinational loop and adds nothing there."""
        if start in memo:
            return memo[start]
        open_nets = set()
        stack = [(start, None)]
        while stack:
            net, found = stack.pop()
            if net in memo:
                continue
            if found is None:
                if net in open_nets:
                    continue
                found = step(net)
                open_nets.add(net)
                stack.append((net, found))
                stack.extend((other, None) for other in found[1] if other not in memo and other not in open_nets)
                continue
            objects, following = found
            result = set(objects)
            for other in following:
                result.update(memo.get(other, ()))
            memo[net] = frozenset(result)
            open_nets.discard(net)
        return memo[start]

    def fan_in(self, net_name):
        return self._closure(net_name, self._backward, self._back_step) if net_name else frozenset()

    def fan_out(self, net_name):
        return self._closure(net_name, self._forward, self._forward_step) if net_name else frozenset()

    def sets(self, name):
        """Raw fan-in and fan-out objects of an element or a macro."""
        if name not in self._sets:
            instance = self.netlist.instances[name]
            cell = self.cell(name)
            if name in self.design.elements:
                inputs = [self.design.elements[name].data_pin]
            else:
                skipped = self.skipped_pins(cell)
                inputs = [pin for pin in instance.pins if pin not in skipped
                          and self.library.pin_direction(instance.master, pin) == "input"]
            outputs = [pin for pin in instance.pins
                       if self.library.pin_direction(instance.master, pin) in ("output", "inout")]
            fan_in = set()
            for pin in inputs:
                fan_in.update(self.fan_in(instance.pins.get(pin)))
            fan_out = set()
            for pin in outputs:
                fan_out.update(self.fan_out(instance.pins.get(pin)))
            self._sets[name] = (frozenset(fan_in), frozenset(fan_out))
        return self._sets[name]

    def function(self, name):
        """Clock group, edge, Liberty ff function over the pins' roles and
        polarity of an element."""
        element = self.design.elements[name]
        if element.master not in self._functions:
            self._functions[element.master] = ff_function(self.library, element.master)
        return (element.group, element.effective_edge, self._functions[element.master], element.polarity)


def ff_function(library, master):
    """next_state over the scan roles, the clock edge, and the shape of the
    clear and preset functions, so that drive strength and Vt flavor do not
    tell two masters apart."""
    cell = library.cell(master)
    flop = cell.flop
    scan = flop.scan
    function = parse_function(flop.next_state)
    order = [scan.enable_pin, scan.scan_in_pin, scan.data_pin]
    order += sorted(name for name in function.variables if name not in order)
    shape = [flop.edge, function.table(order)]
    group = library.group(master)
    ff = (group.first("ff") or group.first("ff_bank")) if group is not None else None
    for attribute in ("clear", "preset"):
        text = ff.get(attribute) if ff is not None else None
        if text:
            async_function = parse_function(text)
            shape.append((attribute, async_function.table(sorted(async_function.variables))))
    return tuple(shape)


# matching

@dataclass
class Matching:
    elements: dict
    macros: dict
    by_name: int = 0
    by_connection: int = 0
    macros_by_name: int = 0
    macros_by_connection: int = 0
    rounds: list = field(default_factory=list)


def match(new, earlier):
    """Match the elements and macros of the new side to those of the earlier
    one, first by name and then in rounds by their connections."""
    elements = {name: name for name in new.design.elements if name in earlier.design.elements}
    macros = {name: name for name in new.macros if name in earlier.macros}
    result = Matching(elements, macros, len(elements), 0, len(macros), 0)
    while True:
        found = _connection_round(new, earlier, elements, macros)
        if not found:
            break
        counts = {"elements": 0, "macros": 0}
        for kind, new_name, earlier_name in found:
            if kind == "element":
                elements[new_name] = earlier_name
                counts["elements"] += 1
            else:
                macros[new_name] = earlier_name
                counts["macros"] += 1
        result.by_connection += counts["elements"]
        result.macros_by_connection += counts["macros"]
        result.rounds.append(counts)
    return result


def _connection_round(new, earlier, elements, macros):
    earlier_elements = set(elements.values())
    earlier_macros = set(macros.values())

    # the objects of each side, written as the earlier netlist names them
    def new_name(item):
        if item[0] == "port":
            return item
        if item[0] == "pin":
            other = macros.get(item[1])
            return ("pin", other, item[2]) if other is not None else None
        name = item[1]
        if name in new.design.elements:
            other = elements.get(name)
            return ("instance", other) if other is not None else None
        return item if name in earlier.netlist.instances else None

    def earlier_name(item):
        if item[0] == "port":
            return item
        if item[0] == "pin":
            return item if item[1] in earlier_macros else None
        name = item[1]
        if name in earlier.design.elements:
            return item if name in earlier_elements else None
        return item if name in new.netlist.instances else None

    def written(objects, name_of):
        named = set()
        unmatched = 0
        for item in objects:
            name = name_of(item)
            if name is None:
                unmatched += 1
            else:
                named.add(name)
        return frozenset(named), unmatched

    classes = {}

    def add(side, kind, name, shape, objects, name_of):
        fan_in, fan_in_unmatched = written(objects[0], name_of)
        fan_out, fan_out_unmatched = written(objects[1], name_of)
        if not fan_in and not fan_out:
            return
        key = (kind, shape, fan_in, fan_in_unmatched, fan_out, fan_out_unmatched)
        classes.setdefault(key, ([], []))[side].append(name)

    for name in sorted(new.design.elements):
        if name not in elements:
            add(0, "element", name, new.function(name), new.sets(name), new_name)
    for name in sorted(earlier.design.elements):
        if name not in earlier_elements:
            add(1, "element", name, earlier.function(name), earlier.sets(name), earlier_name)
    for name in sorted(new.macros):
        if name not in macros:
            add(0, "macro", name, new.macros[name], new.sets(name), new_name)
    for name in sorted(earlier.macros):
        if name not in earlier_macros:
            add(1, "macro", name, earlier.macros[name], earlier.sets(name), earlier_name)

    found = []
    for key, (news, olds) in classes.items():
        if not news or not olds:
            continue
        if len(news) == 1 and len(olds) == 1:
            found.append((key[0], news[0], olds[0]))
            continue
        new_tuples = {}
        for name in news:
            new_tuples.setdefault(index_tuple(name), []).append(name)
        old_tuples = {}
        for name in olds:
            old_tuples.setdefault(index_tuple(name), []).append(name)
        for tuple_, names in new_tuples.items():
            others = old_tuples.get(tuple_, [])
            if len(names) == 1 and len(others) == 1:
                found.append((key[0], names[0], others[0]))
    found.sort()
    return found


# earlier synchronizer segments

def clock_pins(cell):
    pins = [name for name, pin in cell.pins.items() if pin.is_clock]
    for pin in (cell.flop and cell.flop.clock_pin, cell.latch and cell.latch.enable_pin,
                cell.gate and cell.gate.clock_pin):
        if pin and pin not in pins:
            pins.append(pin)
    return pins


def drives_as_stage(side, source, sink):
    """True when the source element's output drives the sink's data pin,
    directly or through at most four buffers and inverters."""
    elements = side.design.elements
    net = side.netlist.instances[source].pins.get(elements[source].output_pin)
    if net is None:
        return False
    return (sink, elements[sink].data_pin) in data_loads(side.netlist, side.library, net)


def _driven_from_outside(side, name):
    """True when an element's data pin is driven, through buffers and
    inverters only, by a register of another clock group, a port or a
    constant."""
    element = side.design.elements[name]
    net_name = side.netlist.instances[name].pins.get(element.data_pin)
    for _ in range(5):
        net = side.netlist.nets.get(net_name) if net_name else None
        if net is None or not net.drivers:
            return True
        driver = net.drivers[0][0]
        if driver == PORT:
            return True
        cell = side.library.cell(side.netlist.instances[driver].master)
        if cell is None:
            return False
        if cell.kind == "tie":
            return True
        if cell.kind in ("buffer", "inverter"):
            net_name = side.netlist.instances[driver].pins.get(cell.input_pin)
            continue
        if driver in side.design.elements:
            return side.design.elements[driver].group != element.group
        if cell.kind in REGISTER_KINDS or cell.kind == "macro":
            for clock_pin in clock_pins(cell):
                clock_net = side.netlist.instances[driver].pins.get(clock_pin)
                if clock_net is not None:
                    return trace_clock(side.netlist, side.library, clock_net).root_net != element.root_net
            return True
        return False
    return False


def earlier_segments(chains, side):
    """ORDERED lists of the earlier SCANDEF that form a stage chain whose
    first stage takes its data from outside its clock group."""
    segments = []
    for index in sorted(chains):
        for piece in chains[index]:
            names = [entry.instance for entry in piece.ordered]
            if len(names) < 2:
                continue
            if not all(drives_as_stage(side, first, second) for first, second in zip(names, names[1:])):
                continue
            if _driven_from_outside(side, names[0]):
                segments.append(names)
    return segments


def check_synchronizers(segments, matching, new):
    """A new element matched to an earlier synchronizer stage that still
    drives, or is driven by, the next matched stage as a stage does must be
    a synchronizer stage now, or the configuration missed a renamed one."""
    new_of = {earlier: name for name, earlier in matching.elements.items()}
    for stages in segments:
        for first, second in zip(stages, stages[1:]):
            source, sink = new_of.get(first), new_of.get(second)
            if source is None or sink is None or not drives_as_stage(new, source, sink):
                continue
            for name in (source, sink):
                if new.design.elements[name].segment is None:
                    raise InputError(name, "matched to an earlier synchronizer stage but is not one")


# kept links

@dataclass
class EarlierLink:
    source: str
    sink: str
    new_source: str | None
    new_sink: str | None
    reason: str | None = None


def earlier_links(chains, matching, new, segments=()):
    """Every link of the earlier SCANDEF, with the reason why it cannot be
    kept where one applies."""
    new_of = {earlier: name for name, earlier in matching.elements.items()}
    earlier_stages = {name for stages in segments for name in stages}
    elements = new.design.elements
    links = []
    for index in sorted(chains):
        names = [entry.instance for piece in chains[index] for entry in piece.entries]
        for source, sink in zip(names, names[1:]):
            link = EarlierLink(source, sink, new_of.get(source), new_of.get(sink))
            for earlier_name, name in ((source, link.new_source), (sink, link.new_sink)):
                if name is None and link.reason is None:
                    gone = earlier_name in new.netlist.instances and earlier_name not in elements
                    link.reason = NOT_ELEMENT if gone else NOT_MATCHED
            if link.reason is None and elements[link.new_source].group != elements[link.new_sink].group:
                link.reason = GROUPS_DIFFER
            if link.reason is None and (elements[link.new_source].segment is not None
                                        or elements[link.new_sink].segment is not None
                                        or source in earlier_stages or sink in earlier_stages):
                link.reason = SEGMENT_BOUNDARY
            links.append(link)
    return links


def cut_links(links, cost, fresh_cost, medians, group_of, multiple, fraction):
    """Cut the eligible links by the fresh order and return the pieces of
    two or more new elements that remain, in the earlier order. cost gives
    the cost of a link between two new elements, fresh_cost the fresh
    order's cost of the link into an element, medians the fresh order's
    median link cost in each group."""
    for link in links:
        if link.reason is not None:
            continue
        median = medians.get(group_of(link.new_source))
        if median is not None and cost(link.new_source, link.new_sink) > multiple * median + EPSILON:
            link.reason = LONGER

    runs = []
    previous = None
    for link in links:
        if link.reason is not None:
            previous = None
            continue
        if previous is not None and previous.new_sink == link.new_source:
            runs[-1][1].append(link)
        else:
            runs.append(([link.new_source], [link]))
        runs[-1][0].append(link.new_sink)
        previous = link

    pieces = []

    def judge(names, own):
        if len(names) < 2:
            return
        costs = [cost(first, second) for first, second in zip(names, names[1:])]
        kept = sum(costs)
        fresh = sum(fresh_cost[name] for name in names[1:])
        if kept <= (1 + fraction) * fresh + EPSILON:
            pieces.append(names)
            return
        worst = costs.index(max(costs))
        own[worst].reason = MORE_WIRE
        judge(names[:worst + 1], own[:worst])
        judge(names[worst + 1:], own[worst + 1:])

    for names, own in runs:
        judge(names, own)
    return pieces


def median(values):
    values = sorted(values)
    if not values:
        return None
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
