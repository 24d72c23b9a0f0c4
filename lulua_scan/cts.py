import gzip
import itertools
import json
import math
import os
import random
import re
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from . import changes as change_model
from . import liberty as liberty_model
from . import openroad
from . import report as report_writer
from . import scandef as scandef_model
from .config import load as load_config
from .errors import InputError
from .netlist import PORT, from_design_json
from .place import EPSILON, Geometry, Grid, _before, _beside, _clamp, _compare_netlist, _load_libraries, _to_dbu, _width, lockup_master
from .scan import find_scan_design, trace_clock

# each hold cell that a failing link would need costs as much as this much wire
HOLD_CELL_PENALTY_UM = 25.0
SWAP_ROUNDS = 3
MAX_HOLD_CELLS = 4
HOLD_CELL_SLEW_PS = 20.0
SESSION_THREADS = 1
RC_SCRIPT = "$FLOW_HOME/platforms/asap7/setRC.tcl"
SCRIPT = Path(__file__).resolve().parent / "tcl" / "clock_arrival.tcl"
WITHIN_ERROR = "within the estimation error, left to route"
PORT_NET_SHARED = "port net cannot be split"
ISOLATION_NAME = re.compile(r"chain\d+_iso\d+(_\d+)?")
LINK_BUFFER_NAME = re.compile(r"sync\d+_(entry|exit|link\d+)|chain\d+_link\d+|" + ISOLATION_NAME.pattern)
# added cells keep this far from every dont-touch instance
DONT_TOUCH_CLEARANCE_UM = 0.5


@dataclass(frozen=True)
class Stop:
    kind: str
    name: str

    @property
    def key(self):
        return (self.kind, self.name)


@dataclass
class PieceModel:
    piece: object
    floating: bool
    elements: list


@dataclass
class ChainModel:
    index: int
    name: str
    scan_in: str
    scan_out: str
    pieces: list
    junctions: list

    def stops(self):
        result = [Stop("port_in", self.scan_in)]
        for position, piece in enumerate(self.pieces):
            result.extend(Stop("element", name) for name in piece.elements)
            if position < len(self.junctions) and self.junctions[position] is not None:
                result.append(self.junctions[position])
        result.append(Stop("port_out", self.scan_out))
        return result

    @property
    def bits(self):
        return sum(len(piece.elements) for piece in self.pieces)


@dataclass
class Endpoint:
    """One end of a link as the hold model sees it. point is where the
    wire delay is measured from or to, place where the wire length is."""

    kind: str
    point: tuple | None
    place: tuple | None
    arrival: float = 0.0
    clock: tuple | None = None
    latency: float = 0.0
    hold: float = 0.0
    branch: float = 0.0
    load: float = 0.0


@dataclass
class LinkRecord:
    chain: str
    source: Stop
    sink: Stop
    terminal: tuple
    cells: list
    length: float
    predicted: float
    timed_hold: float | None = None
    timed_setup: float | None = None
    state: str = "ok"
    reason: str | None = None
    hold_cells: list = field(default_factory=list)
    hold_delay: float = 0.0
    index: int = 0
    ends: tuple | None = None
    isolation: object | None = None


@dataclass
class Isolation:
    """A buffer between a link's source net and the rest of the link. load
    is the pin that moves onto net, the buffer's output."""

    name: str
    master: str
    source_net: str
    net: str
    load: tuple
    length: float
    functional: list


@dataclass
class LatchRecord:
    name: str
    master: str
    source: str
    sink: str
    leaf_net: str
    leaf_polarity: int
    phase: str
    transparent: str
    replaces: str | None = None


@dataclass
class CtsResult:
    design: object
    chains: list
    links: list
    latches: list
    changes: object
    scandef: object
    summary: dict
    timings: dict = field(default_factory=dict)
    isolation: dict = field(default_factory=dict)


def _terminal_name(terminal):
    instance, pin = terminal
    return pin if instance == PORT else f"{instance}/{pin}"


def _manhattan(first, second):
    if first is None or second is None:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# the SCANDEF against the design

def build_chains(scandef, design, netlist, library, config):
    elements = design.elements
    chains = scandef.chains()
    for index, scan_in in enumerate(config.scan_in):
        if f"chain{index}" not in chains:
            raise InputError(f"chain{index}", f"SCANDEF has no chain for scan-in port {scan_in}")
    seen = {}
    models = []
    for name, pieces in chains.items():
        match = re.fullmatch(r"chain(\d+)", name)
        if not match or int(match.group(1)) >= len(config.scan_in):
            raise InputError(name, "SCANDEF chain name matches no scan-in port of the configuration")
        index = int(match.group(1))
        if pieces[0].start != (scandef_model.PIN, config.scan_in[index]):
            raise InputError(pieces[0].name, f"SCANDEF chain does not start at scan-in port {config.scan_in[index]}")
        if pieces[-1].stop != (scandef_model.PIN, config.scan_out[index]):
            raise InputError(pieces[-1].name, f"SCANDEF chain does not stop at scan-out port {config.scan_out[index]}")

        piece_models = []
        for piece in pieces:
            if piece.floating and piece.ordered:
                raise InputError(piece.name, "SCANDEF piece holds both FLOATING and ORDERED elements")
            if not piece.entries:
                raise InputError(piece.name, "SCANDEF piece holds no element")
            for entry in piece.entries:
                element = elements.get(entry.instance)
                if element is None:
                    raise InputError(entry.instance, "SCANDEF element is not a scan element of the design")
                if entry.instance in seen:
                    raise InputError(entry.instance, f"SCANDEF lists the element in {seen[entry.instance]} and {piece.name}")
                seen[entry.instance] = piece.name
                if entry.scan_in is not None and entry.scan_in != element.scan_in_pin:
                    raise InputError(entry.instance, f"SCANDEF gives scan-in pin {entry.scan_in}, the cell's is {element.scan_in_pin}")
                if entry.output is not None and entry.output != element.output_pin:
                    raise InputError(entry.instance, f"SCANDEF gives scan output {entry.output}, the cell's is {element.output_pin}")
                if piece.partition is not None and element.group != piece.partition:
                    raise InputError(entry.instance, f"is in group {element.group}, not in PARTITION {piece.partition} of {piece.name}")
            piece_models.append(PieceModel(piece, bool(piece.floating), [entry.instance for entry in piece.entries]))

        junctions = []
        for first, second in zip(pieces, pieces[1:]):
            if first.stop[0] == scandef_model.PIN or first.stop[0] != second.start[0]:
                raise InputError(first.name, "SCANDEF pieces do not join at one instance")
            joint = first.stop[0]
            if joint == first.entries[-1].instance:
                junctions.append(None)
                continue
            instance = netlist.instances.get(joint)
            if instance is None:
                raise InputError(joint, "SCANDEF joins two pieces at an instance that is not in the design")
            cell = library.cell(instance.master)
            if cell is not None and cell.kind == "latch":
                junctions.append(Stop("latch", joint))
            elif cell is not None and cell.kind == "buffer" and second.ordered and not second.floating:
                junctions.append(Stop("buffer", joint))
            else:
                raise InputError(joint, "SCANDEF joins two pieces at neither a latch, an entry buffer nor an element")
        models.append(ChainModel(index, name, config.scan_in[index], config.scan_out[index], piece_models, junctions))

    missing = sorted(set(elements) - set(seen))
    if missing:
        raise InputError(missing[0], f"is one of {len(missing)} scan elements missing from the SCANDEF")
    models.sort(key=lambda chain: chain.index)
    return models


def link_pairs(chain):
    stops = chain.stops()
    return list(zip(stops, stops[1:]))


class Wiring:
    """Where each link lands in the netlist and which net each source drives
    its scan sink from."""

    def __init__(self, netlist, library, design, prefix=None):
        self.netlist = netlist
        self.library = library
        self.design = design
        self.prefix = prefix
        self.added = {}

    def cell(self, instance):
        if instance in self.added:
            return self.library.cell(self.added[instance])
        return self.library.cell(self.netlist.instances[instance].master)

    def output_terminal(self, stop):
        if stop.kind == "port_in":
            return (PORT, stop.name)
        if stop.kind == "element":
            return (stop.name, self.design.elements[stop.name].output_pin)
        cell = self.cell(stop.name)
        return (stop.name, cell.latch.output_pin if stop.kind == "latch" else cell.output_pin)

    def sink_terminal(self, stop):
        if stop.kind == "element":
            return (stop.name, self.design.elements[stop.name].scan_in_pin)
        if stop.kind == "latch":
            return (stop.name, self.cell(stop.name).latch.data_pin)
        if stop.kind == "buffer":
            return (stop.name, self.cell(stop.name).input_pin)

        # a buffer that the flow put before a scan-out port stays with the port
        terminal = (PORT, stop.name)
        net_name = self.netlist.ports[stop.name].net
        for _ in range(16):
            net = self.netlist.nets.get(net_name) if net_name else None
            if net is None or len(net.drivers) != 1 or net.loads != [terminal] or net.drivers[0][0] == PORT:
                break
            driver = net.drivers[0]
            if self.prefix and driver[0].startswith(self.prefix):
                break
            cell = self.cell(driver[0])
            if cell is None or cell.kind != "buffer" or driver[1] != cell.output_pin:
                break
            terminal = (driver[0], cell.input_pin)
            net_name = self.netlist.instances[driver[0]].pins.get(cell.input_pin)
        return terminal

    def net_of(self, terminal):
        instance, pin = terminal
        if instance == PORT:
            return self.netlist.ports[pin].net
        if instance in self.added:
            return None
        return self.netlist.instances[instance].pins.get(pin)

    def driven_from(self, net_name, terminal):
        """True when the net is the terminal's own or lies behind it through
        buffers and inverters."""
        for _ in range(16):
            net = self.netlist.nets.get(net_name) if net_name else None
            if net is None or len(net.drivers) != 1:
                return False
            driver = net.drivers[0]
            if driver == terminal:
                return True
            if driver[0] == PORT:
                return False
            cell = self.cell(driver[0])
            if cell is None or cell.kind not in ("buffer", "inverter") or driver[1] != cell.output_pin:
                return False
            net_name = self.netlist.instances[driver[0]].pins.get(cell.input_pin)
        return False

    def behind(self, net_name):
        """The buffers and inverters that drive a net from its source, and
        the nets between them, both source side first."""
        cells = []
        nets = [net_name]
        for _ in range(16):
            net = self.netlist.nets.get(net_name) if net_name else None
            if net is None or len(net.drivers) != 1 or net.drivers[0][0] == PORT:
                break
            driver = net.drivers[0]
            cell = self.cell(driver[0])
            if cell is None or cell.kind not in ("buffer", "inverter") or driver[1] != cell.output_pin:
                break
            net_name = self.netlist.instances[driver[0]].pins.get(cell.input_pin)
            if net_name is None:
                break
            cells.insert(0, driver[0])
            nets.insert(0, net_name)
        return cells, nets

    def dont_touch(self, instance):
        if instance == PORT or instance in self.added:
            return False
        return instance in self.design.dont_touch or self.netlist.instances[instance].dont_touch

    def link_buffer(self, instance):
        """A buffer that the place stage put on a link that meets a dont-touch
        net or instance, told from hold cells by its name."""
        if not self.prefix or not instance.startswith(self.prefix) or self.dont_touch(instance):
            return False
        if not LINK_BUFFER_NAME.fullmatch(instance[len(self.prefix):]):
            return False
        cell = self.cell(instance)
        return cell is not None and cell.kind == "buffer"

    def isolation_buffer(self, instance):
        return self.link_buffer(instance) and ISOLATION_NAME.fullmatch(instance[len(self.prefix):]) is not None

    def location(self, terminal):
        instance, pin = terminal
        if instance == PORT:
            port = self.netlist.ports[pin]
            return tuple(port.location) if port.location is not None else None
        return self.netlist.instances[instance].center()

    def place(self, stop):
        if stop.kind in ("port_in", "port_out"):
            return self.location((PORT, stop.name))
        return self.netlist.instances[stop.name].center()


def dont_touch_nets(netlist, library, design):
    """Nets flagged in the database, and the nets that join one stage of a
    segment to the data pin of the next, which the flow flags later."""
    nets = {name for name, net in netlist.nets.items() if net.dont_touch}
    for segment in design.segments:
        for first, second in zip(segment.stages, segment.stages[1:]):
            output = netlist.instances[first].pins.get(design.elements[first].output_pin)
            net_name = netlist.instances[second].pins.get(design.elements[second].data_pin)
            between = []
            for _ in range(8):
                if net_name is None:
                    break
                between.append(net_name)
                if net_name == output:
                    nets.update(between)
                    break
                net = netlist.nets.get(net_name)
                if net is None or len(net.drivers) != 1 or net.drivers[0][0] == PORT:
                    break
                instance = netlist.instances[net.drivers[0][0]]
                cell = library.cell(instance.master)
                if cell is None or cell.kind not in ("buffer", "inverter"):
                    break
                net_name = instance.pins.get(cell.input_pin)
    return nets


@dataclass
class Attachment:
    """Where a link takes its hold cells. Behind a link buffer the string
    runs from the buffer's output pin into net, the net that the buffer
    drove, and before a bare scan-out port it runs from driver, the pin
    that drove the port's net, into that net. Otherwise it starts on net
    and drives terminal. A link that can take no cell has a reason."""

    terminal: tuple | None
    net: str | None
    buffer: str | None = None
    reason: str | None = None
    driver: tuple | None = None


def attach(wiring, terminal, net, cells, dont_touch):
    """terminal is the link's sink pin, net the net that will drive it and
    cells the buffers and inverters behind that net, source side first."""
    for name in reversed(cells):
        if not wiring.link_buffer(name):
            continue
        output = wiring.net_of((name, wiring.cell(name).output_pin))
        record = wiring.netlist.nets.get(output)
        if record is None or len(record.loads) != 1 or output in dont_touch:
            break
        return Attachment(terminal, output, name)

    if wiring.dont_touch(terminal[0]):
        return Attachment(None, None, reason="sink is dont-touch")
    if net in dont_touch:
        return Attachment(None, None, reason="driving net is dont-touch")
    if terminal[0] == PORT:
        return _before_port(wiring, terminal, net)
    return Attachment(terminal, net)


def _before_port(wiring, terminal, net):
    """The port keeps its net wherever its driver can move off it instead.
    A port whose net bears its name must keep it, because OpenROAD's
    Verilog writer would otherwise give that name to two nets."""
    current = wiring.net_of(terminal)
    record = wiring.netlist.nets.get(current)
    if current == net and record is not None and record.loads == [terminal] and len(record.drivers) == 1:
        driver = record.drivers[0]
        if driver[0] != PORT and not wiring.dont_touch(driver[0]):
            return Attachment(terminal, net, driver=driver)
    if named_after_port(wiring, terminal):
        return Attachment(None, None, reason=PORT_NET_SHARED)
    return Attachment(terminal, net)


def named_after_port(wiring, terminal):
    """True for a scan-out port on a net of its own name."""
    return terminal[0] == PORT and wiring.net_of(terminal) == terminal[1]


def scan_nets(chains, wiring):
    """The net that each source drives its scan sink from, checked against
    the netlist."""
    nets = {}
    for chain in chains:
        for source, sink in link_pairs(chain):
            terminal = wiring.sink_terminal(sink)
            net = wiring.net_of(terminal)
            if not wiring.driven_from(net, wiring.output_terminal(source)):
                raise InputError(_terminal_name(terminal), f"is not driven from {source.name} as the SCANDEF states")
            nets[source.key] = net
    return nets


# shift timing sessions

def timing_requests(chains, design, netlist, library, wiring, nets):
    clocks = {}
    nodes = set()
    sources = set()
    sinks = set()
    endpoints = set()

    def add_tree(leaf_net):
        for net_name in trace_clock(netlist, library, leaf_net).nets:
            net = netlist.nets.get(net_name)
            if net is not None and len(net.drivers) == 1 and net.drivers[0][0] != PORT:
                nodes.add(_terminal_name(net.drivers[0]))

    for element in design.elements.values():
        clocks[f"{element.name}/{element.clock_pin}"] = element.edge
        add_tree(element.leaf_net)
    for chain in chains:
        for source, sink in link_pairs(chain):
            sources.add(_terminal_name(netlist.nets[nets[source.key]].drivers[0]))
            terminal = _terminal_name(wiring.sink_terminal(sink))
            if sink.kind == "buffer":
                sinks.add(terminal)
            else:
                endpoints.add(terminal)
            if sink.kind == "latch":
                cell = wiring.cell(sink.name)
                # the hold check at a latch's data pin is made at its closing edge
                edge = "rise" if cell.latch.transparent == "low" else "fall"
                clocks[f"{sink.name}/{cell.latch.enable_pin}"] = edge
                clock_net = netlist.instances[sink.name].pins.get(cell.latch.enable_pin)
                if clock_net is not None:
                    add_tree(clock_net)
        endpoints.add(chain.scan_out)

    lines = [f"clock {openroad.tcl_word(name)} {edge}" for name, edge in sorted(clocks.items())]
    lines += [f"node {openroad.tcl_word(name)}" for name in sorted(nodes)]
    lines += [f"source {openroad.tcl_word(name)}" for name in sorted(sources)]
    lines += [f"sink {openroad.tcl_word(name)}" for name in sorted(sinks - endpoints)]
    lines += [f"endpoint {openroad.tcl_word(name)}" for name in sorted(endpoints)]
    return "\n".join(lines) + "\n"


def run_sessions(db, config, libraries, requests, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rc = Path(os.path.expandvars(RC_SCRIPT))
    if not rc.is_file():
        raise InputError(RC_SCRIPT, "parasitic settings of the platform are missing")
    sdc = [Path(path) for path in config.sdc_files("sdc_shift", "sdc.shift")]
    for path in sdc:
        if not path.is_file():
            raise InputError(str(path), "shift SDC is missing")
    request_file = folder / "timing_requests.txt"
    request_file.write_text(requests)

    def session(corner):
        liberty_list = folder / f"timing_{corner}.liberty"
        liberty_list.write_text("".join(f"{Path(path).resolve()}\n" for path in libraries[corner].sources))
        output = folder / f"timing_{corner}.json"
        if output.exists():
            output.unlink()
        env = {
            "LULUA_INPUT_DB": Path(db).resolve(),
            "LULUA_LIBERTY": liberty_list.resolve(),
            "LULUA_SDC": "\n".join(str(path.resolve()) for path in sdc),
            "LULUA_RC": rc,
            "LULUA_REQUEST": request_file.resolve(),
            "LULUA_OUTPUT_JSON": output.resolve(),
            "LULUA_CORNER": corner,
        }
        openroad.run_tcl(SCRIPT, folder / f"timing_{corner}.log", env, threads=SESSION_THREADS)
        if not output.is_file():
            raise RuntimeError(f"clock_arrival.tcl: the {corner} session wrote no {output}")
        return json.loads(output.read_text())

    # one corner per session, because OpenSTA mixes the latencies of corners in one
    with ThreadPoolExecutor(max_workers=2) as pool:
        fast = pool.submit(session, "fast")
        slow = pool.submit(session, "slow")
        return {"fast": fast.result(), "slow": slow.result()}


def check_clocked(timing, design):
    for corner in ("fast", "slow"):
        if not isinstance(timing.get(corner), dict):
            raise InputError("shift timing", f"has no {corner} corner")
        for key in ("clock_pins", "nodes", "sources", "sinks", "unclocked"):
            if key not in timing[corner]:
                raise InputError(f"{corner} shift timing", f"has no section {key}")
    unclocked = set(timing["fast"]["unclocked"]) | set(timing["slow"]["unclocked"])
    for element in design.elements.values():
        pin = f"{element.name}/{element.clock_pin}"
        if pin not in timing["fast"]["clock_pins"]:
            raise RuntimeError(f"{pin}: the shift session wrote no clock latency for it")
        if timing["fast"]["clock_pins"][pin] is None:
            unclocked.add(f"{element.name}/{element.scan_in_pin}")
    if unclocked:
        names = sorted(unclocked)
        raise InputError(names[0], f"is one of {len(names)} SI pins, latch data pins or scan-out ports left unclocked in the shift session")


# hold prediction

class HoldModel:
    """Predicted fast-corner shift hold slack of a link:

        source arrival + wire delay - (sink latency + hold + uncertainty - CRPR)

    The source arrival is the earliest data arrival where the source drives
    its scan net. Where an element drives its scan branch directly, the
    arrival follows the change in length of the branch, because a shorter
    branch loads the element less. The hold term of each sink is derived
    from the link that the session timed. Both the wire delay and the load
    term are fitted per micron on the timed links."""

    def __init__(self, netlist, library, timing, uncertainty):
        self.netlist = netlist
        self.library = library
        self.fast = timing["fast"]
        self.uncertainty = uncertainty
        self.per_um = 0.0
        self.load_per_um = 0.0
        self.paths = {}
        self.common = {}

    def latency(self, pin):
        value = self.fast["clock_pins"].get(pin)
        if value is None:
            raise InputError(pin, "has no clock latency in the shift session")
        return value

    def tree(self, clock):
        """Clock-path nodes from the root down, each with its driver pin and
        the transition that reaches it."""
        if clock not in self.paths:
            leaf_net, edge = clock
            nodes = []
            inversions = 0
            for net_name in trace_clock(self.netlist, self.library, leaf_net).nets:
                net = self.netlist.nets.get(net_name)
                if net is None or len(net.drivers) != 1 or net.drivers[0][0] == PORT:
                    break
                driver = net.drivers[0]
                transition = edge if inversions % 2 == 0 else ("fall" if edge == "rise" else "rise")
                nodes.append((net_name, _terminal_name(driver), transition))
                cell = self.library.cell(self.netlist.instances[driver[0]].master)
                if cell is not None and cell.kind == "inverter":
                    inversions += 1
            self.paths[clock] = nodes[::-1]
        return self.paths[clock]

    def crpr(self, first, second):
        """Pessimism removed at the last clock node common to two clock pins,
        each given as (leaf net, edge at the pin)."""
        if first is None or second is None:
            return 0.0
        key = (first, second)
        value = self.common.get(key)
        if value is None:
            value = 0.0
            common = None
            for one, other in zip(self.tree(first), self.tree(second)):
                if one[0] != other[0]:
                    break
                common = one
            if common is not None:
                latency = (self.fast["nodes"].get(common[1]) or {}).get(common[2])
                if latency is not None:
                    value = latency[1] - latency[0]
            self.common[key] = value
        return value

    def slack(self, source, sink, isolated=None):
        """isolated is (centre, delay) of an isolation buffer that takes the
        link's wire off the source."""
        length = _manhattan(source.point, sink.point)
        driven = length if isolated is None else _manhattan(source.point, isolated[0])
        delay = self.per_um * length + source.load * (driven - source.branch)
        if isolated is not None:
            delay += isolated[1]
        if sink.kind == "latch":
            # a lockup latch is clocked from the leaf net of its source
            required = source.latency + sink.hold + self.uncertainty - self.crpr(source.clock, source.clock)
        elif sink.kind == "fixed":
            required = sink.hold
        else:
            required = sink.latency + sink.hold + self.uncertainty - self.crpr(source.clock, sink.clock)
        return source.arrival + delay - required


def build_endpoints(chains, model, wiring, design, nets):
    """Source and sink records of every stop, keyed by (kind, name)."""
    netlist = wiring.netlist
    fast = model.fast
    sources = {}
    sinks = {}

    for name, element in design.elements.items():
        latency = model.latency(f"{name}/{element.clock_pin}")
        place = netlist.instances[name].center()
        clock = (element.leaf_net, element.edge)
        sinks[("element", name)] = Endpoint("element", place, place, clock=clock, latency=latency[1])
        sources[("element", name)] = Endpoint("element", None, place, clock=clock, latency=latency[1])

    for chain in chains:
        for source, _ in link_pairs(chain):
            driver = netlist.nets[nets[source.key]].drivers[0]
            arrival = fast["sources"].get(_terminal_name(driver))
            if arrival is None:
                raise InputError(_terminal_name(driver), "has no data arrival in the shift session")
            record = sources.get(source.key) or Endpoint(source.kind, None, wiring.place(source))
            record.point = wiring.location(driver)
            record.arrival = arrival
            sources[source.key] = record

    wires = []
    loads = {}
    direct = []
    for chain in chains:
        pairs = link_pairs(chain)
        for position, (source, sink) in enumerate(pairs):
            terminal = wiring.sink_terminal(sink)
            timed = fast["sinks"].get(_terminal_name(terminal))
            if timed is None or timed.get("hold") is None or timed.get("arrival") is None:
                raise InputError(_terminal_name(terminal), "has no timed hold check in the shift session")
            required = timed["arrival"] - timed["hold"]
            origin = sources[source.key]
            point = wiring.location(terminal)
            origin.branch = _manhattan(origin.point, point)
            if source.kind == "element":
                driver = netlist.nets[nets[source.key]].drivers[0]
                element = design.elements[source.name]
                if driver[0] == source.name:
                    direct.append(origin)
                    # the launch edge of a falling element is half a period late, so each class has its own offset
                    launch = model.latency(f"{source.name}/{element.clock_pin}")[0]
                    loads.setdefault((element.master, element.edge), []).append((origin.branch, origin.arrival - launch))
            if sink.kind == "element":
                record = sinks[sink.key]
                record.point = point
                record.hold = required - record.latency - model.uncertainty + model.crpr(origin.clock, record.clock)
                if source.kind == "element":
                    wires.append((origin.branch, timed["arrival"] - origin.arrival))
            elif sink.kind == "buffer":
                # the entry link is timed at the synchronizer's first stage
                stage = sinks[pairs[position + 1][1].key]
                record = Endpoint("element", point, wiring.place(sink), clock=stage.clock, latency=stage.latency)
                record.hold = required - record.latency - model.uncertainty + model.crpr(origin.clock, record.clock)
                sinks[sink.key] = record
            elif sink.kind == "latch":
                latency = model.latency(f"{sink.name}/{wiring.cell(sink.name).latch.enable_pin}")[1]
                record = Endpoint("latch", point, wiring.place(sink))
                record.hold = required - latency - model.uncertainty + model.crpr(origin.clock, origin.clock)
                sinks[sink.key] = record
            else:
                sinks[sink.key] = Endpoint("fixed", point, wiring.place(sink), hold=required)

    # wire delay through the origin, and the clock-to-output slope of the
    # elements that drive their scan branch directly
    model.per_um = _slope(wires)
    model.load_per_um = _pooled_slope(loads)
    for origin in direct:
        origin.load = model.load_per_um
    return sources, sinks


def _slope(points):
    """Least-squares slope through the origin of (x, y) points."""
    denominator = sum(x * x for x, _ in points)
    return max(0.0, sum(x * y for x, y in points) / denominator) if denominator > 0 else 0.0


def _pooled_slope(classes):
    """Least-squares slope shared by several classes of (x, y) points, each
    with its own offset."""
    numerator = 0.0
    denominator = 0.0
    for points in classes.values():
        if len(points) < 2:
            continue
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        numerator += sum((x - mean_x) * (y - mean_y) for x, y in points)
        denominator += sum((x - mean_x) ** 2 for x, _ in points)
    return max(0.0, numerator / denominator) if denominator > 0 else 0.0


class LinkCost:
    """Wire length plus a penalty for each hold cell that a link predicted
    to fail would need. Keys are element names, or (kind, name) of a fixed
    stop."""

    def __init__(self, geometry, model, sources, sinks, penalty, longest_cell_ps):
        self.geometry = geometry
        self.model = model
        self.sources = sources
        self.sinks = sinks
        self.penalty = penalty
        self.longest = longest_cell_ps
        self.cache = {}

    def cells(self, slack):
        if slack >= 0:
            return 0
        if self.longest <= 0:
            return MAX_HOLD_CELLS + 1
        return min(MAX_HOLD_CELLS + 1, max(1, math.ceil(-slack / self.longest - EPSILON)))

    def ends(self, first, second):
        source = self.sources[first if isinstance(first, tuple) else ("element", first)]
        sink = self.sinks[second if isinstance(second, tuple) else ("element", second)]
        return source, sink

    def slack(self, first, second):
        return self.model.slack(*self.ends(first, second))

    def wire(self, first, second):
        source, sink = self.ends(first, second)
        return self.geometry.cost(source.place, sink.place)

    def __call__(self, first, second):
        key = (first, second)
        value = self.cache.get(key)
        if value is None:
            source, sink = self.ends(first, second)
            value = self.geometry.cost(source.place, sink.place)
            value += self.penalty * self.cells(self.model.slack(source, sink))
            self.cache[key] = value
        return value


# reordering

def improve_path(tour, cost, points, neighbours, rng):
    """Improve an open path by 2-opt and or-opt under an asymmetric cost.
    tour[0] and tour[-1] are fixed; every other item is an element."""
    count = len(tour)
    if count <= 3:
        return tour
    movable = tour[1:-1]
    grid = Grid([points[name] or (0.0, 0.0) for name in movable], movable)
    size = min(neighbours, len(movable) - 1)
    candidates = {name: grid.nearest(points[name] or (0.0, 0.0), size, exclude={name}) for name in movable}
    position = {item: index for index, item in enumerate(tour)}

    # reversing tour[low..high] turns links low..high-1 round
    def turn_prefix():
        prefix = [0.0, 0.0]
        for index in range(1, count - 2):
            a, b = tour[index], tour[index + 1]
            prefix.append(prefix[-1] + cost(b, a) - cost(a, b))
        prefix.append(prefix[-1])
        return prefix

    prefix = turn_prefix()
    queue = list(movable)
    rng.shuffle(queue)
    queued = set(queue)
    head = 0
    budget = 50 * count

    def push(*items):
        for item in items:
            if not isinstance(item, tuple) and item not in queued and 0 < position[item] < count - 1:
                queued.add(item)
                queue.append(item)

    while head < len(queue) and budget > 0:
        node = queue[head]
        head += 1
        budget -= 1
        queued.discard(node)
        i = position[node]
        moved = False

        # 2-opt: link node and a neighbour by reversing the run between them
        for other in candidates[node]:
            j = position[other]
            for low, high in ((min(i, j) + 1, max(i, j)), (min(i, j), max(i, j) - 1)):
                if low < 1 or high > count - 2 or high <= low:
                    continue
                before, first, last, after = tour[low - 1], tour[low], tour[high], tour[high + 1]
                delta = (cost(before, last) + cost(first, after) - cost(before, first) - cost(last, after)
                         + prefix[high] - prefix[low])
                if delta < -EPSILON:
                    tour[low:high + 1] = tour[low:high + 1][::-1]
                    for index in range(low, high + 1):
                        position[tour[index]] = index
                    prefix = turn_prefix()
                    push(before, first, last, after, other)
                    moved = True
                    break
            if moved:
                break

        # or-opt: move a run of one to three elements beside a neighbour
        if not moved:
            for length in (1, 2, 3):
                start, end = i, i + length - 1
                if end > count - 2:
                    break
                run = tour[start:end + 1]
                before, after = tour[start - 1], tour[end + 1]
                inner = sum(cost(run[k], run[k + 1]) for k in range(length - 1))
                turned = sum(cost(run[k + 1], run[k]) for k in range(length - 1))
                gain = cost(before, run[0]) + cost(run[-1], after) + inner - cost(before, after)
                best = None
                for target in candidates[node]:
                    k = position[target]
                    for left in (k - 1, k):
                        if left < 0 or left > count - 2 or start - 1 <= left <= end:
                            continue
                        x, y = tour[left], tour[left + 1]
                        base = cost(x, y)
                        forward = cost(x, run[0]) + cost(run[-1], y) + inner - base - gain
                        if forward < -EPSILON and (best is None or forward < best[0]):
                            best = (forward, left, False)
                        if length > 1:
                            backward = cost(x, run[-1]) + cost(run[0], y) + turned - base - gain
                            if backward < -EPSILON and (best is None or backward < best[0]):
                                best = (backward, left, True)
                if best is not None:
                    _, left, flipped = best
                    x = tour[left]
                    remaining = tour[:start] + tour[end + 1:]
                    at = remaining.index(x) + 1
                    tour[:] = remaining[:at] + (run[::-1] if flipped else run) + remaining[at:]
                    for index, item in enumerate(tour):
                        position[item] = index
                    prefix = turn_prefix()
                    push(before, after, x, tour[at + length] if at + length < count else x, *run)
                    moved = True
                    break
        if moved:
            push(node)
    return tour


@dataclass
class Slot:
    """A FLOATING piece between the stops that hold its ends. head[-1] is
    the source before the first free element and tail[0] the sink after
    the last."""

    chain: object
    piece: object
    head: list
    tail: list
    elements: list
    frozen: bool

    def tour(self):
        return [self.head[-1]] + self.elements + [self.tail[0]]

    def commit(self, tour):
        self.elements = tour[1:-1]
        self.piece.elements = [item for item in self.head[1:]] + self.elements + [item for item in self.tail[:-1]]


class Reorder:

    def __init__(self, chains, design, netlist, wiring, nets, config, cost, rng, dont_touch=None):
        self.design = design
        self.netlist = netlist
        self.wiring = wiring
        self.nets = nets
        self.dont_touch = dont_touch if dont_touch is not None else {
            name for name, net in netlist.nets.items() if net.dont_touch}
        self.config = config
        self.cost = cost
        self.rng = rng
        self.points = {name: netlist.instances[name].center() for name in design.elements}
        self.slots = []
        for chain in chains:
            stops = chain.stops()
            index = 1
            for position, piece in enumerate(chain.pieces):
                count = len(piece.elements)
                if piece.floating:
                    self.slots.append(self.slot(chain, piece, stops[index - 1], stops[index + count]))
                index += count
                if position < len(chain.junctions) and chain.junctions[position] is not None:
                    index += 1

    def slot(self, chain, piece, before, after):
        """An element whose scan net or SI pin is dont-touch cannot take a
        new neighbour there, so it is pinned at its end of the piece. So is
        the element before a scan-out port whose net bears the port's name."""
        elements = list(piece.elements)
        head = [before.name if before.kind == "element" else before.key]
        tail = [after.name if after.kind == "element" else after.key]
        source_net = self.nets.get(before.key)
        if elements and source_net is not None and source_net in self.dont_touch:
            head.append(elements.pop(0))
        sink = self.wiring.sink_terminal(after)
        held = sink[0] != PORT and (sink[0] in self.design.dont_touch or self.netlist.instances[sink[0]].dont_touch)
        if elements and (held or named_after_port(self.wiring, sink)):
            tail.insert(0, elements.pop())
        frozen = any(name in self.design.dont_touch for name in elements)
        return Slot(chain, piece, head, tail, elements, frozen)

    def optimize(self, slots=None):
        for slot in self.slots if slots is None else slots:
            if slot.frozen or len(slot.elements) < 2:
                continue
            slot.commit(improve_path(slot.tour(), self.cost, self.points, self.config.neighbours, self.rng))

    def swap(self):
        """Exchange two elements of one group between pieces when that
        lowers the cost. Both pieces keep their lengths."""
        owner = {}
        index = {}
        by_group = {}
        for slot in self.slots:
            if slot.frozen:
                continue
            for position, name in enumerate(slot.elements):
                owner[name] = slot
                index[name] = position
                by_group.setdefault(self.design.elements[name].group, []).append(name)

        def neighbours(name):
            slot = owner[name]
            position = index[name]
            before = slot.elements[position - 1] if position > 0 else slot.head[-1]
            after = slot.elements[position + 1] if position + 1 < len(slot.elements) else slot.tail[0]
            return before, after

        cost = self.cost
        touched = {}
        swaps = 0
        for group in sorted(by_group):
            names = by_group[group]
            if len(names) < 2:
                continue
            grid = Grid([self.points[name] or (0.0, 0.0) for name in names], names)
            size = min(self.config.neighbours, len(names) - 1)
            order = list(names)
            self.rng.shuffle(order)
            for name in order:
                for other in grid.nearest(self.points[name] or (0.0, 0.0), size, exclude={name}):
                    if owner[name] is owner[other]:
                        continue
                    a, b = neighbours(name)
                    c, d = neighbours(other)
                    delta = (cost(a, other) + cost(other, b) + cost(c, name) + cost(name, d)
                             - cost(a, name) - cost(name, b) - cost(c, other) - cost(other, d))
                    if delta < -EPSILON:
                        first, second = owner[name], owner[other]
                        first.elements[index[name]] = other
                        second.elements[index[other]] = name
                        owner[name], owner[other] = second, first
                        index[name], index[other] = index[other], index[name]
                        for slot in (first, second):
                            slot.commit(slot.tour())
                            touched[id(slot)] = slot
                        swaps += 1
                        break
        return swaps, list(touched.values())


def predict(chains, cost):
    slacks = []
    wire = 0.0
    for chain in chains:
        for source, sink in link_pairs(chain):
            if source.kind == "buffer":
                continue
            first = source.name if source.kind == "element" else source.key
            second = sink.name if sink.kind == "element" else sink.key
            slacks.append(cost.slack(first, second))
            wire += cost.wire(first, second)
    return {
        "links": len(slacks),
        "below_zero": sum(1 for value in slacks if value < 0),
        "worst_ps": round(min(slacks), 3) if slacks else None,
        "total_negative_ps": round(sum(value for value in slacks if value < 0), 3),
        "wirelength_um": round(wire, 3),
    }


# hold cells

def _cell_group(text, master, source):
    start = -1
    for form in (f"cell ({master})", f'cell ("{master}")'):
        start = text.find(form)
        if start >= 0:
            break
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return liberty_model.parse(text[start:index + 1], source)
    raise InputError(source, f"cell {master} is not closed")


def _numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def _interpolate(first, second, rows, x, y):
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    low = rows[i0][j0] * (1 - fy) + rows[i0][j1] * fy
    high = rows[i1][j0] * (1 - fy) + rows[i1][j1] * fy
    return low * (1 - fx) + high * fx


def _templates(text, source):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{([^{}]*)\}", text):
        variables = dict(re.findall(r"(variable_[12])\s*:\s*\"?(\w+)\"?\s*;", match.group(2)))
        templates[match.group(1)] = variables
    return templates


class DelayTable:
    """The cell_rise and cell_fall tables of one buffer."""

    def __init__(self, master, tables, input_capacitance):
        self.master = master
        self.tables = tables
        self.input_capacitance = input_capacitance

    def delay(self, load_ff, slew_ps=HOLD_CELL_SLEW_PS):
        """The smaller of rise and fall at one input slew and load."""
        values = []
        for first, second, rows, load_first in self.tables:
            x, y = (load_ff, slew_ps) if load_first else (slew_ps, load_ff)
            values.append(_interpolate(first, second, rows, x, y))
        return min(values)


def delay_tables(library, masters):
    """Fast-corner delay tables of each candidate, read from its Liberty
    file, because the core's reader leaves timing groups out."""
    texts = {}
    tables = {}
    for master in masters:
        cell = library.cell(master)
        if cell is None or cell.kind != "buffer":
            raise InputError(master, "cells.hold names a master that is not a buffer in the fast Liberty files")
        for path in library.sources:
            if path not in texts:
                raw = Path(path).read_bytes()
                texts[path] = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode("utf-8", errors="replace")
            text = texts[path]
            group = _cell_group(text, master, path)
            if group is None:
                continue
            templates = _templates(text, path)
            found = []
            for pin in group.find("pin"):
                for timing in pin.find("timing"):
                    for table in timing.find("cell_rise") + timing.find("cell_fall"):
                        variables = templates.get(table.args[0] if table.args else "", {})
                        first = table.complex.get("index_1")
                        second = table.complex.get("index_2")
                        rows = table.complex.get("values")
                        if not first or not second or not rows:
                            raise InputError(path, f"a delay table of {master} has no index or values")
                        found.append((_numbers(first[0][0]), _numbers(second[0][0]), [_numbers(row) for row in rows[0]],
                                      "capacitance" in variables.get("variable_1", "")))
            if not found:
                raise InputError(master, "has no delay table in the fast Liberty files")
            tables[master] = DelayTable(master, found, cell.pins[cell.input_pin].capacitance or 0.0)
            break
        if master not in tables:
            raise InputError(master, "is not in the fast Liberty files")
    return tables


def hold_cell_delays(library, masters, load_ff, slew_ps=HOLD_CELL_SLEW_PS):
    return {master: table.delay(load_ff, slew_ps) for master, table in delay_tables(library, masters).items()}


def hold_options(tables, areas, load_ff, limit=MAX_HOLD_CELLS):
    """Every string of at most limit candidates with its delay, fewest cells
    first, then the smallest area. Each cell of a string drives the next
    one's input, and the last drives load_ff."""
    options = []
    masters = sorted(tables)
    last = {master: tables[master].delay(load_ff) for master in masters}
    inner = {(master, following): tables[master].delay(tables[following].input_capacitance)
             for master in masters for following in masters}
    for count in range(1, limit + 1):
        for combination in itertools.combinations_with_replacement(masters, count):
            delay = last[combination[-1]] + sum(inner[pair] for pair in zip(combination, combination[1:]))
            options.append((count, sum(areas[name] for name in combination), delay, combination))
    options.sort(key=lambda item: (item[0], round(item[1], 6), -item[2], item[3]))
    return options


def choose_hold_cells(options, deficit):
    for count, area, delay, combination in options:
        if delay >= deficit:
            return list(combination), delay, area
    return None


# change list

def _areas(netlist, library, prefix):
    """Standard-cell area of the input, and the part of it that the tool
    added at earlier stages. Macros and cells with no signal pin (filler,
    tap, end-cap, decap) are left out."""
    total = 0.0
    tool = 0.0
    for instance in netlist.instances.values():
        cell = library.cell(instance.master)
        if instance.macro or not instance.pins or cell is None or cell.kind == "macro":
            continue
        total += cell.area
        if instance.name.startswith(prefix):
            tool += cell.area
    return total, tool


class Namer:

    def __init__(self, taken):
        self.taken = set(taken)

    def __call__(self, name):
        candidate = name
        index = 1
        while candidate in self.taken:
            candidate = f"{name}_{index}"
            index += 1
        self.taken.add(candidate)
        return candidate


def _left_of(netlist, library, reference, masters):
    """Lower-left corners of a string of cells put in the row of reference,
    just left of it, the last cell next to it."""
    instance = netlist.instances.get(reference)
    if instance is None or instance.location is None:
        return None
    return _string_before(netlist, library, instance.location, masters)


def _string_before(netlist, library, anchor, masters):
    height = (netlist.site or {}).get("height") or 0.27
    x, y = anchor
    points = []
    for master in reversed(masters):
        width = _width(library, master, netlist)
        x -= width
        points.append(_clamp(netlist, x, y, width, height))
    return points[::-1]


def port_anchor(netlist, name):
    """The core row point nearest a port's pin, or None for a port that is
    not placed."""
    port = netlist.ports.get(name)
    if port is None or port.location is None:
        return None
    x, y = port.location
    if not netlist.core:
        return x, y
    height = (netlist.site or {}).get("height") or 0.27
    x0, y0, x1, y1 = netlist.core
    x = min(max(x, x0), x1)
    y = min(max(y, y0), y1 - height)
    return x, y0 + math.floor((y - y0) / height + EPSILON) * height


def stitch(netlist, library, config, design, chains, wiring, nets, cost, options, original, timing, estimation_error,
           isolation_delay=0.0):
    """Latches whose source changed, isolation buffers on long links from
    functional nets, hold cells on links predicted to fail by more than the
    estimation error, and every SI connection that moved."""
    prefix = config.prefix
    elements = design.elements
    model, sources, sinks = cost.model, cost.sources, cost.sinks
    changes = change_model.ChangeList("cts")
    namer = Namer(list(netlist.instances) + list(netlist.nets))
    renamed = {}
    latches = []
    removed_area = 0.0
    anchors = {}

    # lockup latches
    for chain in chains:
        for position, junction in enumerate(chain.junctions):
            if junction is None or junction.kind != "latch":
                continue
            source = elements[chain.pieces[position].elements[-1]]
            sink = elements[chain.pieces[position + 1].elements[0]]
            old = netlist.instances[junction.name]
            old_cell = library.cell(old.master)
            master, phase, transparent = lockup_master(config, source.effective_edge, sink.effective_edge,
                                                       source.leaf_polarity)
            unchanged = (original["latch_sources"].get(junction.name) == source.name
                         and old.pins.get(old_cell.latch.enable_pin) == source.leaf_net and old.master == master)
            if unchanged:
                latches.append(LatchRecord(junction.name, master, source.name, sink.name, source.leaf_net,
                                           source.leaf_polarity, phase, transparent))
                continue
            name = namer(f"{prefix}{chain.name}_cts_lockup{position}")
            cell = library.cell(master)
            anchors[name] = _beside(netlist, library, source.name, master, after=True)
            x, y = _to_dbu(netlist, anchors[name])
            changes.add_instance(name, master, x, y)
            changes.connect(name, cell.latch.enable_pin, source.leaf_net)
            changes.connect(name, cell.latch.output_pin, old.pins[old_cell.latch.output_pin])
            changes.remove_instance(junction.name)
            removed_area += old_cell.area
            wiring.added[name] = master
            new = Stop("latch", name)
            nets[new.key] = nets[junction.key]
            sources[new.key] = sources[junction.key]
            sinks[new.key] = sinks[junction.key]
            renamed[name] = junction.name
            chain.junctions[position] = new
            latches.append(LatchRecord(name, master, source.name, sink.name, source.leaf_net, source.leaf_polarity,
                                       phase, transparent, junction.name))

    # links with their predicted slack, and the timed slacks of links kept
    fast_sinks = timing["fast"]["sinks"]
    slow_sinks = timing["slow"]["sinks"]
    dont_touch = dont_touch_nets(netlist, library, design)
    links = []
    places = {}
    for chain in chains:
        for position, (source, sink) in enumerate(link_pairs(chain)):
            if source.kind == "buffer":
                # an entry buffer between pieces is the link buffer of the link into the segment
                record = links[-1]
                record.sink = sink
                record.cells = [source.name] + record.cells
                stage = wiring.sink_terminal(sink)
                stage_net = wiring.net_of(stage)
                places[id(record)] = attach(wiring, stage, stage_net, wiring.behind(stage_net)[0], dont_touch)
                continue
            terminal = wiring.sink_terminal(sink)
            first, second = sources[source.key], sinks[sink.key]
            record = LinkRecord(chain.name, source, sink, terminal, [], cost.geometry.cost(first.place, second.place),
                                model.slack(first, second), index=position, ends=(first, second))
            before = ((source.kind, renamed.get(source.name, source.name)), (sink.kind, renamed.get(sink.name, sink.name)))
            if before in original["pairs"]:
                record.timed_hold = (fast_sinks.get(_terminal_name(terminal)) or {}).get("hold")
                record.timed_setup = (slow_sinks.get(_terminal_name(terminal)) or {}).get("setup")
            net = nets[source.key]
            cells, _ = wiring.behind(net)
            record.cells = [name for name in cells if name.startswith(prefix)]
            places[id(record)] = attach(wiring, terminal, net, cells, dont_touch)
            links.append(record)

    follow_sinks(links, places, wiring, nets, library, anchors, changes)

    total_area, tool_area = _areas(netlist, library, prefix)
    cap = config.added_area_fraction * total_area
    used = tool_area - removed_area + sum(library.cell(latch.master).area for latch in latches if latch.replaces)

    isolation = isolate(links, places, wiring, nets, library, config, cost, dont_touch, namer, changes, cap - used,
                        isolation_delay)
    used += isolation["area_um2"]

    # hold cells, worst link first, within the added-area cap
    held = [instance for name, instance in netlist.instances.items() if wiring.dont_touch(name)]
    hold_area = 0.0
    hold_count = 0
    masters_of = {}
    for record in sorted(links, key=lambda item: (item.predicted, item.chain, item.terminal)):
        if record.predicted >= 0:
            continue
        if -record.predicted <= estimation_error:
            record.state, record.reason = "failing", WITHIN_ERROR
            continue
        place = places[id(record)]
        if place.reason is not None:
            record.state, record.reason = "failing", place.reason
            continue
        choice = choose_hold_cells(options, -record.predicted)
        if choice is None:
            record.state, record.reason = "failing", "no candidate meets the margins"
            continue
        masters, delay, area = choice
        if used + hold_area + area > cap + EPSILON:
            record.state, record.reason = "failing", "added-area cap reached"
            continue
        if place.buffer is not None:
            reference = anchors.get(place.buffer) or netlist.instances[place.buffer].location
            points = _string_clear_of(netlist, library, reference, masters, held)
        else:
            points = _string_points(netlist, library, place.terminal, masters, anchors)
        if points is None:
            record.state, record.reason = "failing", "no legal site within reach"
            continue
        for master, point in zip(masters, points):
            name = namer(f"{prefix}cts_hold{hold_count}")
            hold_count += 1
            changes.add_instance(name, master, *_to_dbu(netlist, point))
            masters_of[name] = master
            record.hold_cells.append(name)
        record.cells = record.cells + record.hold_cells
        record.hold_delay = delay
        record.state = "fixed"
        hold_area += area

    # connections
    for record in links:
        place = places[id(record)]
        source_net = nets[record.source.key]
        if record.isolation is not None and record.isolation.load == record.terminal:
            source_net = record.isolation.net
        if not record.hold_cells:
            _connect(changes, wiring, record.terminal, source_net)
        elif place.buffer is not None:
            _behind(changes, namer, (place.buffer, wiring.cell(place.buffer).output_pin), place.net,
                    [(name, library.cell(masters_of[name])) for name in record.hold_cells])
            _connect(changes, wiring, record.terminal, source_net)
        elif place.driver is not None:
            _behind(changes, namer, place.driver, place.net,
                    [(name, library.cell(masters_of[name])) for name in record.hold_cells])
        else:
            net = source_net if record.isolation is not None else place.net
            for name in record.hold_cells:
                cell = library.cell(masters_of[name])
                changes.connect(name, cell.input_pin, net)
                net = namer(f"{name}_y")
                changes.add_net(net)
                changes.connect(name, cell.output_pin, net)
            _connect(changes, wiring, place.terminal, net)

    change_model.check_dont_touch(changes, netlist, design.dont_touch)
    _check_nets(changes, netlist, wiring, dont_touch)
    summary = {
        "hold_cells": hold_count,
        "hold_cell_area_um2": round(hold_area, 5),
        "latches_recreated": len(renamed),
        "removed_area_um2": round(removed_area, 5),
        "standard_cell_area_um2": round(total_area, 3),
        "area_cap_um2": round(cap, 5),
        "tool_area_um2": round(used + hold_area, 5),
        "hold_cell_delays_ps": {option[3][0]: round(option[2], 3) for option in options if option[0] == 1},
    }
    return links, latches, changes, summary, isolation


def scan_load(wiring, terminal, scan_out, seen=None):
    """An SI pin, a latch data pin, a scan-out port, a tool cell, or a buffer
    or inverter whose own loads are all scan loads."""
    instance, pin = terminal
    if instance == PORT:
        return pin in scan_out
    if wiring.prefix and instance.startswith(wiring.prefix):
        return True
    element = wiring.design.elements.get(instance)
    if element is not None:
        return pin == element.scan_in_pin
    cell = wiring.cell(instance)
    if cell is None:
        return False
    if cell.kind == "latch":
        return pin == cell.latch.data_pin
    if cell.kind not in ("buffer", "inverter") or pin != cell.input_pin:
        return False
    seen = set() if seen is None else seen
    output = wiring.netlist.instances[instance].pins.get(cell.output_pin)
    record = wiring.netlist.nets.get(output) if output is not None else None
    if record is None or not record.loads or output in seen:
        return False
    seen.add(output)
    return all(scan_load(wiring, load, scan_out, seen) for load in record.loads)


def isolate(links, places, wiring, nets, library, config, cost, dont_touch, namer, changes, room, delay):
    """An isolation buffer on every link above the limit whose source net
    also feeds functional logic, longest first, within room um2."""
    netlist = wiring.netlist
    prefix = config.prefix
    master = config.link_buffer
    cell = library.cell(master)
    candidates = []
    for record in links:
        cells, path = wiring.behind(nets[record.source.key])
        first = next((position for position, name in enumerate(cells) if name.startswith(prefix)), len(cells))
        source_net = path[first]
        if first < len(cells):
            load = (cells[first], wiring.cell(cells[first]).input_pin)
            length = cost.geometry.cost(record.ends[0].place, netlist.instances[cells[first]].center())
        else:
            load = record.terminal
            length = record.length
        if length <= config.isolate_link_um + EPSILON:
            continue
        functional = [terminal for terminal in netlist.nets[source_net].loads
                      if not scan_load(wiring, terminal, config.scan_out)]
        if functional:
            candidates.append((length, record, source_net, load, functional))

    buffers = []
    left = []
    area = 0.0
    for length, record, source_net, load, functional in sorted(candidates, key=lambda item: -item[0]):
        reason = None
        if record.source.kind != "element":
            reason = "source is not a scan element"
        elif source_net in dont_touch:
            reason = "source net is dont-touch"
        elif wiring.dont_touch(load[0]):
            reason = "sink is dont-touch"
        elif named_after_port(wiring, load) or places[id(record)].reason == PORT_NET_SHARED:
            reason = PORT_NET_SHARED
        elif area + cell.area > room + EPSILON:
            reason = "added-area cap reached"
        if reason is not None:
            left.append((record, length, reason))
            continue

        driver = netlist.nets[source_net].drivers[0][0]
        name = namer(f"{prefix}{record.chain}_iso{record.index}")
        net = namer(f"{name}_y")
        point = _beside(netlist, library, driver, master, after=True)
        changes.add_instance(name, master, *_to_dbu(netlist, point))
        changes.add_net(net)
        changes.connect(name, cell.input_pin, source_net)
        changes.connect(name, cell.output_pin, net)
        if load != record.terminal:
            _connect(changes, wiring, load, net)
        wiring.added[name] = master
        area += cell.area

        height = (netlist.site or {}).get("height") or 0.27
        centre = (point[0] + _width(library, master, netlist) / 2, point[1] + height / 2)
        record.predicted = cost.model.slack(*record.ends, isolated=(centre, delay))
        record.cells = [name] + record.cells
        record.isolation = Isolation(name, master, source_net, net, load, length,
                                     [_terminal_name(terminal) for terminal in functional])
        buffers.append(record)
    return {"limit_um": config.isolate_link_um, "master": master, "delay_ps": delay, "buffers": buffers,
            "left": left, "area_um2": area}


def follow_sinks(links, places, wiring, nets, library, anchors, changes):
    """Moves a link buffer whose sink the reorder changed, as after an exit
    buffer, just before its new sink. An entry buffer keeps its place,
    because only its input net changes."""
    netlist = wiring.netlist
    for record in links:
        buffer = places[id(record)].buffer
        sink = record.terminal[0]
        if buffer is None or sink in (PORT, buffer) or wiring.net_of(record.terminal) == nets[record.source.key]:
            continue
        if wiring.isolation_buffer(buffer):
            continue
        instance = netlist.instances[buffer]
        reference = anchors.get(sink) or netlist.instances[sink].location
        anchors[buffer] = _before(netlist, library, instance.master, reference)
        orient = netlist.instances[sink].orient if sink in netlist.instances else instance.orient
        changes.move_instance(buffer, *_to_dbu(netlist, anchors[buffer]), orient)


def _string_points(netlist, library, terminal, masters, anchors):
    """A string before an existing cell goes just left of it, one before a
    latch made at this stage left of where that latch is put, and one before
    a bare scan-out port in the core row nearest the port's pin. Overlaps
    are left to the legalization that follows."""
    instance, pin = terminal
    if instance == PORT:
        anchor = port_anchor(netlist, pin)
        if anchor is None:
            return None
        total = sum(_width(library, master, netlist) for master in masters)
        end = anchor[0] + total / 2
        if netlist.core:
            end = min(max(end, netlist.core[0] + total), netlist.core[2])
        return _string_before(netlist, library, (end, anchor[1]), masters)
    if instance in anchors:
        return _string_before(netlist, library, anchors[instance], masters)
    return _left_of(netlist, library, instance, masters)


def _string_clear_of(netlist, library, reference, masters, held):
    """A string behind a link buffer goes just left of the buffer, or
    further left until it is DONT_TOUCH_CLEARANCE_UM from every dont-touch
    instance. None when that leaves the core. The string is put on the site
    grid, so that legalization has no reason to pull it back."""
    site = netlist.site or {}
    height = site.get("height") or 0.27
    pitch = site.get("width") or 0.054
    origin = netlist.core[0] if netlist.core else 0.0
    total = sum(_width(library, master, netlist) for master in masters)
    right, bottom = reference
    for _ in range(len(held) + 1):
        left = right - total
        blocking = [instance.location[0] for instance in held
                    if _gap(instance, left, bottom, total, height) < DONT_TOUCH_CLEARANCE_UM - EPSILON]
        if not blocking:
            break
        right = min(blocking) - DONT_TOUCH_CLEARANCE_UM
        right = origin + math.floor((right - origin) / pitch + EPSILON) * pitch
    else:
        return None
    if netlist.core and right - total < netlist.core[0] - EPSILON:
        return None
    return _string_before(netlist, library, (right, bottom), masters)


def _gap(instance, left, bottom, width, height):
    """Distance between an instance's box and a box at (left, bottom)."""
    if instance.location is None:
        return math.inf
    x, y = instance.location
    size_x, size_y = instance.size or (0.0, 0.0)
    dx = max(0.0, x - (left + width), left - (x + size_x))
    dy = max(0.0, y - (bottom + height), bottom - (y + size_y))
    return math.hypot(dx, dy)


def _behind(changes, namer, driver, net, cells):
    """A string of (name, cell) between a driving pin, a link buffer's
    output or the driver of a bare scan-out port's net, and the net that it
    drove. The pin drives a new net into the first cell, and the last cell
    drives net."""
    instance, pin = driver
    inner = namer(f"{cells[0][0]}_a")
    changes.add_net(inner)
    changes.disconnect(instance, pin)
    changes.connect(instance, pin, inner)
    nets = [inner]
    for position, (name, cell) in enumerate(cells):
        changes.connect(name, cell.input_pin, inner)
        if position + 1 < len(cells):
            inner = namer(f"{name}_y")
            changes.add_net(inner)
            nets.append(inner)
        else:
            inner = net
        changes.connect(name, cell.output_pin, inner)
    return nets


def _connect(changes, wiring, terminal, net):
    instance, pin = terminal
    current = wiring.net_of(terminal)
    if current == net:
        return
    if current is not None:
        changes.disconnect(instance, pin)
    changes.connect(instance, pin, net)


def _check_nets(changes, netlist, wiring, dont_touch=None):
    if dont_touch is None:
        dont_touch = {name for name, net in netlist.nets.items() if net.dont_touch}
    for item in changes.items:
        if isinstance(item, change_model.Connect) and item.net in dont_touch:
            raise InputError(item.net, "dont-touch net would be connected")
        if isinstance(item, change_model.Disconnect):
            net = wiring.net_of((item.instance, item.pin))
            if net is not None and net in dont_touch:
                raise InputError(f"{item.instance}/{item.pin}", "pin on a dont-touch net would be disconnected")


def write_scandef(config, chains, wiring):
    pieces = []
    for chain in chains:
        for position, model in enumerate(chain.pieces):
            if position == 0:
                start = (scandef_model.PIN, chain.scan_in)
            else:
                start = _join(chain.junctions[position - 1], chain.pieces[position - 1], wiring, "out")
            if position + 1 == len(chain.pieces):
                stop = (scandef_model.PIN, chain.scan_out)
            else:
                stop = _join(chain.junctions[position], model, wiring, "in")
            entries = []
            for name in model.elements:
                element = wiring.design.elements[name]
                entries.append(scandef_model.Entry(name, element.scan_in_pin, element.output_pin))
            pieces.append(scandef_model.Piece(model.piece.name, model.piece.partition, start, stop,
                                              entries if model.floating else [], [] if model.floating else entries))
    return scandef_model.ScanDef(config.top, pieces)


def _join(junction, piece, wiring, side):
    if junction is None:
        last = piece.elements[-1]
        return (last, wiring.design.elements[last].output_pin)
    stop = Stop(junction.kind, junction.name)
    if side == "in":
        return wiring.sink_terminal(stop)
    return wiring.output_terminal(stop)


# the stage

def reorder(netlist, library, fast_library, config, scandef, timing, clock=time.perf_counter):
    """Reorder, re-latch and hold-fix the chains of scandef. timing is the
    output of the two shift sessions, or a function that runs them from the
    request text."""
    timings = {}
    mark = [clock()]

    def lap(step):
        now = clock()
        timings[step] = round(now - mark[0], 3)
        mark[0] = now

    uncertainty = config.require("shift_hold_uncertainty_ps", "margins.shift_hold_uncertainty_ps")
    estimation_error = config.require("estimation_error_ps", "margins.estimation_error_ps")
    netlist.connect_terminals(library)
    for name in [config.scan_enable, config.test_mode, config.scan_clock] + config.scan_in + config.scan_out:
        if name not in netlist.ports:
            raise InputError(name, "scan port named in the configuration is missing from the database")
    for key, master, phase in (("cells.lockup_high", config.lockup_high, "high"),
                               ("cells.lockup_low", config.lockup_low, "low")):
        cell = library.cell(master)
        if cell is None or cell.kind != "latch" or cell.latch.transparent != phase:
            raise InputError(master, f"{key} is not a latch transparent while its clock is {phase}")
    if not config.hold:
        raise InputError(config.path, "cells.hold is required by this stage")
    design = find_scan_design(netlist, library, config)
    chains = build_chains(scandef, design, netlist, library, config)
    wiring = Wiring(netlist, library, design, config.prefix)
    nets = scan_nets(chains, wiring)
    lap("inputs_s")

    if callable(timing):
        timing = timing(timing_requests(chains, design, netlist, library, wiring, nets))
    check_clocked(timing, design)
    lap("shift_timing_s")

    loads = [fast_library.cell(element.master).pins[element.scan_in_pin].capacitance or 0.0
             for element in design.elements.values()]
    # the load of a hold cell is the SI pin and about as much again in wire
    load = 2 * max(loads) if loads else 0.0
    tables = delay_tables(fast_library, config.hold)
    options = hold_options(tables, {master: library.cell(master).area for master in config.hold}, load)
    buffer = library.cell(config.link_buffer)
    if buffer is None or buffer.kind != "buffer":
        raise InputError(config.link_buffer, "cells.link_buffer is not a buffer in the Liberty files")
    isolation_delay = delay_tables(fast_library, [config.link_buffer])[config.link_buffer].delay(load)

    model = HoldModel(netlist, library, timing, uncertainty)
    sources, sinks = build_endpoints(chains, model, wiring, design, nets)
    cost = LinkCost(Geometry(netlist.blockages, config.detour_weight), model, sources, sinks, HOLD_CELL_PENALTY_UM,
                    max(option[2] for option in options if option[0] == 1))
    lengths = {chain.name: chain.bits for chain in chains}
    original = {"pairs": set(), "latch_sources": {}}
    for chain in chains:
        for source, sink in link_pairs(chain):
            original["pairs"].add((source.key, sink.key))
            if sink.kind == "latch":
                original["latch_sources"][sink.name] = source.name
    before = predict(chains, cost)

    rng = random.Random(config.seed)
    search = Reorder(chains, design, netlist, wiring, nets, config, cost, rng,
                     dont_touch_nets(netlist, library, design))
    search.optimize()
    swaps = 0
    for _ in range(SWAP_ROUNDS):
        count, touched = search.swap()
        swaps += count
        if not count:
            break
        search.optimize(touched)
    for chain in chains:
        if abs(chain.bits - lengths[chain.name]) > 1:
            raise RuntimeError(f"{chain.name}: the reorder changed its length by more than one bit")
    after = predict(chains, cost)
    lap("reorder_s")

    links, latches, changes, summary, isolation = stitch(netlist, library, config, design, chains, wiring, nets, cost,
                                                         options, original, timing, estimation_error, isolation_delay)
    result_scandef = write_scandef(config, chains, wiring)
    lap("stitch_s")

    remaining = [record.predicted + record.hold_delay for record in links]
    summary.update({
        "wire_delay_ps_per_um": round(model.per_um, 5),
        "driver_load_ps_per_um": round(model.load_per_um, 5),
        "hold_cell_penalty_um": HOLD_CELL_PENALTY_UM,
        "hold_cell_load_ff": round(load, 4),
        "hold_cell_slew_ps": HOLD_CELL_SLEW_PS,
        "swaps": swaps,
        "frozen_pieces": sum(1 for slot in search.slots if slot.frozen),
        "input_order": before,
        "reordered": after,
        "below_zero_after_hold_cells": sum(1 for value in remaining if value < 0),
        "below_estimation_error_after_hold_cells": sum(1 for value in remaining if value < -estimation_error),
    })
    return CtsResult(design, chains, links, latches, changes, result_scandef, summary, timings, isolation)


def format_changes(changes, netlist):
    text = change_model.format_tcl(changes, netlist)
    if any(isinstance(item, (change_model.AddInstance, change_model.MoveInstance)) for item in changes.items):
        text += "\n# legalization of the added cells, every other cell locked\ndetailed_placement\n"
    return text


def cts_report(config, library, result, inputs, runtime):
    elements = result.design.elements
    chains = []
    for chain in result.chains:
        latch_names = [junction.name for junction in chain.junctions if junction is not None and junction.kind == "latch"]
        wire = sum(link.length for link in result.links if link.chain == chain.name)
        groups = []
        for piece in chain.pieces:
            group = elements[piece.elements[0]].group
            if not groups or groups[-1] != group:
                groups.append(group)
        chains.append({
            "name": chain.name, "scan_in": chain.scan_in, "scan_out": chain.scan_out, "bits": chain.bits,
            "groups": groups, "latches": latch_names, "wirelength_um": round(wire, 3), "wirelength_kind": "estimated",
        })
    latches = [{
        "name": latch.name, "master": latch.master, "source": latch.source, "sink": latch.sink,
        "leaf_net": latch.leaf_net, "leaf_polarity": latch.leaf_polarity, "transparent_at_root": latch.phase,
        "transparent_at_pin": latch.transparent, "replaces": latch.replaces,
    } for latch in result.latches]
    links = []
    for link in result.links:
        slacks = {"shift_fast_hold_predicted_ps": round(link.predicted, 3)}
        if link.hold_cells:
            slacks["shift_fast_hold_predicted_with_cells_ps"] = round(link.predicted + link.hold_delay, 3)
        if link.timed_hold is not None:
            slacks["shift_fast_hold_timed_ps"] = link.timed_hold
        if link.timed_setup is not None:
            slacks["shift_slow_setup_timed_ps"] = link.timed_setup
        links.append({
            "chain": link.chain,
            "source": _stop_label(link.source, result, False),
            "sink": _stop_label(link.sink, result, True),
            "cells": link.cells,
            "length_um": round(link.length, 3),
            "slacks": slacks,
            "state": link.state,
            "reason": link.reason,
        })
    isolation = result.isolation
    buffers = [{
        "name": record.isolation.name,
        "chain": record.chain,
        "source": _stop_label(record.source, result, False),
        "sink": _stop_label(record.sink, result, True),
        "length_um": round(record.isolation.length, 3),
        "net": record.isolation.source_net,
        "functional_loads": record.isolation.functional,
    } for record in isolation.get("buffers", [])]
    left = [{
        "chain": record.chain,
        "source": _stop_label(record.source, result, False),
        "sink": _stop_label(record.sink, result, True),
        "length_um": round(length, 3),
        "reason": reason,
    } for record, length, reason in isolation.get("left", [])]
    counts = result.changes.counts()
    added = result.changes.added_area(library)
    removed = result.summary["removed_area_um2"]
    return {
        "stage": "cts",
        "top": config.top,
        "runtime_s": round(runtime, 3),
        "inputs": [{"path": str(path), "sha256": report_writer.file_digest(path)} for path in inputs],
        "chains": chains,
        "balance": report_writer.balance([chain.bits for chain in result.chains]),
        "latches": latches,
        "links": links,
        "excluded": [{"name": item.name, "master": item.master, "reason": item.reason} for item in result.design.excluded],
        "changes": {"counts": counts, "added_area_um2": round(added - removed, 5)},
        "isolation": {
            "limit_um": isolation.get("limit_um"), "master": isolation.get("master"),
            "delay_ps": round(isolation.get("delay_ps", 0.0), 3), "count": len(buffers),
            "area_um2": round(isolation.get("area_um2", 0.0), 5), "buffers": buffers, "left": left,
        },
        "hold": result.summary,
        "step_times_s": result.timings,
    }


def _stop_label(stop, result, sink):
    if stop.kind in ("port_in", "port_out"):
        return stop.name
    if stop.kind == "element":
        element = result.design.elements[stop.name]
        return f"{stop.name}/{element.scan_in_pin if sink else element.output_pin}"
    return stop.name


def format_report(report):
    text = report_writer.format_text(dict(report, links=[]))
    text = text[:text.rindex("Links\n")]
    hold = report["hold"]
    lines = ["Shift hold (fast corner, predicted)"]
    lines.append(f"  {'order':<28} {'links':>6} {'below 0':>8} {'worst ps':>9} {'wire um':>10}")
    for label, key in (("input order", "input_order"), ("after reorder", "reordered")):
        item = hold[key]
        worst = f"{item['worst_ps']:.1f}" if item["worst_ps"] is not None else "-"
        lines.append(f"  {label:<28} {item['links']:>6} {item['below_zero']:>8} {worst:>9} {item['wirelength_um']:>10.1f}")
    lines.append(f"  after hold cells, below 0: {hold['below_zero_after_hold_cells']},"
                 f" below the estimation error: {hold['below_estimation_error_after_hold_cells']}")
    lines.append(f"  hold cells {hold['hold_cells']}, {hold['hold_cell_area_um2']} um2;"
                 f" tool area {hold['tool_area_um2']} of a cap of {hold['area_cap_um2']} um2")
    lines.append(f"  swaps between pieces {hold['swaps']}, latches re-created {hold['latches_recreated']},"
                 f" frozen pieces {hold['frozen_pieces']}")
    lines.append(f"  wire delay {hold['wire_delay_ps_per_um']} ps/um, driver load {hold['driver_load_ps_per_um']} ps/um,"
                 f" penalty {hold['hold_cell_penalty_um']} um a hold cell")
    lines.append("")

    isolation = report["isolation"]
    lines.append(f"Isolation of links above {isolation['limit_um']} um from functional nets")
    lines.append(f"  {isolation['count']} buffers ({isolation['master']}), {isolation['area_um2']} um2;"
                 f" {len(isolation['left'])} links left")
    for item in isolation["buffers"]:
        loads = ", ".join(item["functional_loads"][:4])
        more = f" and {len(item['functional_loads']) - 4} more" if len(item["functional_loads"]) > 4 else ""
        lines.append(f"  {item['name']} {item['chain']} {item['source']} -> {item['sink']} {item['length_um']:.2f} um,"
                     f" net {item['net']} also feeds {loads}{more}")
    for item in isolation["left"]:
        lines.append(f"  left {item['chain']} {item['source']} -> {item['sink']} {item['length_um']:.2f} um"
                     f" ({item['reason']})")
    lines.append("")

    states = {}
    for link in report["links"]:
        states[link["state"]] = states.get(link["state"], 0) + 1
    lines.append("Links")
    lines.append("  " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())))
    for link in report["links"]:
        cells = f" via {' '.join(link['cells'])}" if link["cells"] else ""
        reason = f" ({link['reason']})" if link["reason"] else ""
        slack = f"hold {link['slacks']['shift_fast_hold_predicted_ps']:.1f} ps"
        if "shift_fast_hold_predicted_with_cells_ps" in link["slacks"]:
            slack += f", {link['slacks']['shift_fast_hold_predicted_with_cells_ps']:.1f} ps with its cells"
        lines.append(f"  {link['chain']} {link['source']} -> {link['sink']}{cells} {link['length_um']:.2f} um"
                     f" {slack} {link['state']}{reason}")
    return text + "\n".join(lines) + "\n"


def run(args):
    started = time.perf_counter()
    config = load_config(args.config)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("result.odb", "result.v"):
        if (out / name).exists():
            (out / name).unlink()

    libraries = _load_libraries(config)
    library = libraries["slow"]
    inputs = [args.config]
    if args.facts:
        facts = args.facts
        try:
            timing = json.loads(Path(facts).read_text()).get("timing")
        except (OSError, ValueError) as error:
            raise InputError(facts, f"design facts cannot be read ({error})")
        if timing is None:
            raise InputError(facts, "design facts hold no shift timing (key timing), which a cts stage needs")
    else:
        if not Path(args.db).is_file():
            raise InputError(args.db, "database is missing")
        config.sdc_files("sdc_shift", "sdc.shift")
        facts = str(out / "design.json")
        dumped = time.perf_counter()
        openroad.dump_design(args.db, facts)
        dump_time = time.perf_counter() - dumped
        inputs.append(args.db)
        inputs += config.sdc_files("sdc_shift", "sdc.shift")

        def timing(requests):
            return run_sessions(args.db, config, libraries, requests, out)

    inputs.append(facts)
    netlist = from_design_json(facts)
    if netlist.top != config.top:
        raise InputError(str(args.facts or args.db), f"top module is {netlist.top}, the configuration names {config.top}")
    if args.netlist:
        _compare_netlist(netlist, args.netlist, library)
        inputs.append(args.netlist)
    for corner in sorted(libraries):
        inputs.extend(libraries[corner].sources)
    scandef = scandef_model.read(args.scandef)
    inputs.append(args.scandef)

    result = reorder(netlist, library, libraries["fast"], config, scandef, timing)

    changes_path = out / "changes.tcl"
    changes_path.write_text(format_changes(result.changes, netlist))
    scandef_model.write(result.scandef, out / "scan.def")
    if not args.facts:
        result.timings = {"dump_s": round(dump_time, 3), **result.timings}
        replayed = time.perf_counter()
        openroad.replay(args.db, str(changes_path), str(out / "result.odb"), str(out / "result.v"),
                        dont_touch_bracket=False)
        result.timings["replay_s"] = round(time.perf_counter() - replayed, 3)

    report = cts_report(config, library, result, inputs, time.perf_counter() - started)
    (out / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (out / "report.txt").write_text(format_report(report))
    return 0
