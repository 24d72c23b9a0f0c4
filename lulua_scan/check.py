import json
from dataclasses import asdict, dataclass, field
from pathlib import Path

from . import config as config_module
from . import liberty, scandef
from .errors import InputError
from .netlist import PORT
from .scan import classify_root, find_scan_design, trace_clock
from .verilog import CONSTANTS, read_verilog

# phase at the clock mux in which a lockup latch must be transparent,
# by source and sink edge
LOCKUP_PHASE = {("rise", "rise"): "low", ("fall", "fall"): "high", ("fall", "rise"): "low"}

PASS_THROUGH = ("buffer", "inverter")


@dataclass
class Fault:
    kind: str
    object: str
    message: str

    def line(self):
        return f"{self.object}: {self.message}"


@dataclass
class Stop:
    """One scan sink reached from the previous stop, with the link into it."""

    kind: str
    name: str
    pin: str | None
    inversions: int
    nets: list
    cells: list


@dataclass
class Chain:
    name: str
    scan_in: str
    scan_out: str
    stops: list = field(default_factory=list)
    complete: bool = False

    @property
    def elements(self):
        return [stop.name for stop in self.stops if stop.kind == "element"]

    @property
    def latches(self):
        return [stop.name for stop in self.stops if stop.kind == "latch"]


def load_config(path):
    return config_module.load(path)


def load_library(config, corner="slow"):
    return liberty.load_corner(config.liberty[corner], liberty.default_cache_dir())


def read_netlist(path, library, config):
    netlist = read_verilog(path, library, config.top)
    if netlist.top != config.top:
        raise InputError(str(path), f"top module is {netlist.top}, the configuration names {config.top}")
    return netlist


class Tracer:
    """Follows scan paths through buffers, inverters and delay cells to the
    next scan sink: an SI pin, a latch data pin or a scan-out port."""

    def __init__(self, netlist, library, config):
        self.netlist = netlist
        self.library = library
        self.config = config
        self.scan_outs = set(config.scan_out)

    def cell(self, instance_name):
        return self.library.cell(self.netlist.instances[instance_name].master)

    def sinks(self, net_name):
        found = []
        stack = [(net_name, 0, [net_name], [])]
        seen = set()
        while stack:
            net, inversions, nets, cells = stack.pop()
            if net in seen or net not in self.netlist.nets:
                continue
            seen.add(net)
            for load in self.netlist.nets[net].loads:
                if load[0] == PORT:
                    if load[1] in self.scan_outs:
                        found.append(Stop("port", load[1], None, inversions, nets, cells))
                    continue
                name, pin = load
                instance = self.netlist.instances[name]
                cell = self.library.cell(instance.master)
                if cell is None:
                    continue
                if cell.kind in PASS_THROUGH and pin == cell.input_pin:
                    output = instance.pins.get(cell.output_pin)
                    if output is not None:
                        stack.append((output, inversions + (cell.kind == "inverter"), nets + [output], cells + [name]))
                elif cell.kind == "flop" and cell.flop.scan is not None and pin == cell.flop.scan.scan_in_pin:
                    found.append(Stop("element", name, pin, inversions, nets, cells))
                elif cell.kind == "latch" and pin == cell.latch.data_pin:
                    found.append(Stop("latch", name, pin, inversions, nets, cells))
        found.sort(key=lambda stop: (stop.kind, stop.name))
        return found

    def output_net(self, stop, faults, chain):
        instance = self.netlist.instances[stop.name]
        cell = self.library.cell(instance.master)
        if stop.kind == "latch":
            pin = cell.latch.output_pin
        else:
            pin = cell.flop.scan.output_pin
        net = instance.pins.get(pin)
        if net is not None and self.sinks(net):
            return net
        # a chain that continues from another output has the wrong polarity or pin
        for other in cell.outputs:
            other_net = instance.pins.get(other)
            if other != pin and other_net is not None and self.sinks(other_net):
                faults.append(Fault("output", stop.name,
                                    f"{chain.name} continues from pin {other}, not from the scan output {pin}"))
                return other_net
        return net

    def trace(self, index):
        config = self.config
        chain = Chain(f"chain{index}", config.scan_in[index], config.scan_out[index])
        faults = []
        port = self.netlist.ports.get(chain.scan_in)
        if port is None:
            raise InputError(chain.scan_in, "scan-in port is missing from the netlist")
        if chain.scan_out not in self.netlist.ports:
            raise InputError(chain.scan_out, "scan-out port is missing from the netlist")
        net = port.net
        previous = chain.scan_in
        visited = set()
        while True:
            sinks = self.sinks(net) if net is not None else []
            if not sinks:
                faults.append(Fault("end", chain.name, f"ends after {previous}: no scan sink on net {net}"))
                return chain, faults
            if len(sinks) > 1:
                names = ", ".join(stop.name for stop in sinks)
                faults.append(Fault("fork", chain.name, f"forks after {previous} to {names}"))
                return chain, faults
            stop = sinks[0]
            if stop.kind == "port":
                chain.stops.append(stop)
                if stop.name != chain.scan_out:
                    faults.append(Fault("end", chain.name, f"ends at port {stop.name}, not at its scan-out port {chain.scan_out}"))
                else:
                    chain.complete = True
                return chain, faults
            if stop.name in visited:
                faults.append(Fault("loop", chain.name, f"loops back to {stop.name} after {previous}"))
                return chain, faults
            visited.add(stop.name)
            chain.stops.append(stop)
            net = self.output_net(stop, faults, chain)
            previous = stop.name


def trace_chains(netlist, library, config):
    tracer = Tracer(netlist, library, config)
    chains = []
    faults = []
    owner = {}
    for index in range(len(config.scan_in)):
        chain, chain_faults = tracer.trace(index)
        faults.extend(chain_faults)
        for stop in chain.stops:
            if stop.kind == "port":
                continue
            if stop.name in owner:
                faults.append(Fault("fork", stop.name, f"is reached from {owner[stop.name]} and {chain.name}"))
            owner.setdefault(stop.name, chain.name)
        chains.append(chain)
    return chains, faults


# chain check

@dataclass
class Expected:
    """A chain as the SCANDEF states it."""

    name: str
    elements: list
    entries: list
    partitions: list
    latches: list
    missing: list = field(default_factory=list)


def _expected_chains(scan_def, design, netlist, library, config):
    expected = {}
    for name, pieces in scan_def.chains().items():
        if not name.startswith("chain") or not name[5:].isdigit() or int(name[5:]) >= len(config.scan_in):
            raise InputError(name, "SCANDEF chain name matches no scan-in port of the configuration")
        index = int(name[5:])
        if pieces[0].start != ("PIN", config.scan_in[index]):
            raise InputError(pieces[0].name, f"SCANDEF chain does not start at scan-in port {config.scan_in[index]}")
        if pieces[-1].stop != ("PIN", config.scan_out[index]):
            raise InputError(pieces[-1].name, f"SCANDEF chain does not stop at scan-out port {config.scan_out[index]}")
        chain = Expected(name, [], [], [], [])
        for position, piece in enumerate(pieces):
            for entry in piece.entries:
                if entry.instance not in design.elements:
                    raise InputError(entry.instance, "SCANDEF element is not a scan element of the netlist")
                chain.elements.append(entry.instance)
                chain.entries.append(entry)
                chain.partitions.append((piece.name, piece.partition))
            if position + 1 < len(pieces):
                stop = pieces[position].stop
                start = pieces[position + 1].start
                if stop[0] == "PIN" or start[0] == "PIN" or stop[0] != start[0]:
                    raise InputError(piece.name, "SCANDEF pieces do not join at one instance")
                if stop[0] not in netlist.instances:
                    chain.missing.append(stop[0])
                    continue
                cell = library.cell(netlist.instances[stop[0]].master)
                if cell is not None and cell.kind == "latch":
                    chain.latches.append((len(chain.elements), stop[0]))
        expected[name] = chain
    return expected


def _traced_latches(chain):
    latches = []
    bits = 0
    for stop in chain.stops:
        if stop.kind == "element":
            bits += 1
        elif stop.kind == "latch":
            latches.append((bits, stop.name))
    return latches


def _compare(chain, expected, design, faults):
    traced = chain.elements
    wanted = expected.elements
    if len(traced) != len(wanted):
        faults.append(Fault("bits", chain.name, f"has {len(traced)} bits in the netlist and {len(wanted)} in the SCANDEF"))
    differ = [i for i in range(min(len(traced), len(wanted))) if traced[i] != wanted[i]]
    if differ:
        first = differ[0]
        faults.append(Fault("order", chain.name,
                            f"order differs from the SCANDEF at {len(differ)} bits, first at bit {first} "
                            f"({traced[first]} in the netlist, {wanted[first]} in the SCANDEF)"))

    for entry in expected.entries:
        element = design.elements[entry.instance]
        if entry.scan_in is not None and entry.scan_in != element.scan_in_pin:
            faults.append(Fault("pins", entry.instance, f"SCANDEF gives scan-in pin {entry.scan_in}, the cell's is {element.scan_in_pin}"))
        if entry.output is not None and entry.output != element.output_pin:
            faults.append(Fault("pins", entry.instance, f"SCANDEF gives scan output {entry.output}, the cell's is {element.output_pin}"))

    for (piece, partition), name in zip(expected.partitions, expected.elements):
        group = design.elements[name].group
        if partition is not None and partition != group:
            faults.append(Fault("partition", piece, f"PARTITION {partition} holds {name} of group {group}"))

    for name in expected.missing:
        faults.append(Fault("scandef", chain.name, f"SCANDEF joins two pieces at {name}, which is not in the netlist"))

    traced_latches = _traced_latches(chain)
    if traced_latches != expected.latches:
        netlist_text = ", ".join(f"{name} after bit {bits}" for bits, name in traced_latches) or "none"
        scandef_text = ", ".join(f"{name} after bit {bits}" for bits, name in expected.latches) or "none"
        faults.append(Fault("latches", chain.name, f"latches in the netlist ({netlist_text}) differ from the SCANDEF ({scandef_text})"))


def _check_groups(chain, design, netlist, library, config, roots, faults):
    """Group changes, latches and latch phases along one traced chain."""
    previous = None
    pending = []
    for stop in chain.stops:
        if stop.kind == "latch":
            pending.append(stop.name)
            continue
        if stop.kind == "port":
            for name in pending:
                faults.append(Fault("latch", name, f"sits between the last element of {chain.name} and its scan-out port"))
            break
        element = design.elements.get(stop.name)
        if element is None:
            faults.append(Fault("element", stop.name, f"is on {chain.name} but is not a scan element (excluded)"))
            previous, pending = None, []
            continue
        if previous is None:
            for name in pending:
                faults.append(Fault("latch", name, f"sits between the scan-in port of {chain.name} and its first element"))
        else:
            _check_link(previous, element, pending, design, netlist, library, config, roots, faults)
        previous, pending = element, []


def _check_link(source, sink, latches, design, netlist, library, config, roots, faults):
    if len(latches) > 1:
        faults.append(Fault("latch", latches[0], f"is one of {len(latches)} latches between {source.name} and {sink.name}"))
        return
    if source.group == sink.group:
        if latches:
            faults.append(Fault("latch", latches[0], f"sits between {source.name} and {sink.name}, both in group {source.group}"))
        return
    if not latches:
        faults.append(Fault("group", sink.name,
                            f"changes group from {source.group} ({source.name}) to {sink.group} without a lockup latch"))
        return
    latch_name = latches[0]
    required = LOCKUP_PHASE.get((source.effective_edge, sink.effective_edge))
    if required is None:
        faults.append(Fault("phase", latch_name,
                            f"no lockup latch serves the rising-to-falling change from {source.name} to {sink.name}"))
        return
    instance = netlist.instances[latch_name]
    cell = library.cell(instance.master)
    clock_net = instance.pins.get(cell.latch.enable_pin) if cell.latch.enable_pin else None
    if clock_net is None or cell.latch.transparent is None:
        faults.append(Fault("phase", latch_name, "has no connected clock pin"))
        return
    trace = trace_clock(netlist, library, clock_net)
    if trace.root_net not in roots:
        roots[trace.root_net] = classify_root(netlist, library, trace, config.scan_clock, config.test_mode)
    if roots[trace.root_net].kind == "other":
        faults.append(Fault("phase", latch_name, f"clock net {clock_net} does not trace to a clock mux or the scan clock"))
        return
    if trace.root_net != source.root_net:
        faults.append(Fault("phase", latch_name,
                            f"is clocked from root {trace.root_net}, not from the tree of its source {source.name} ({source.root_net})"))
        return
    phase = cell.latch.transparent
    if trace.inversions % 2:
        phase = "low" if phase == "high" else "high"
    if phase != required:
        faults.append(Fault("phase", latch_name,
                            f"is transparent while the mux output is {phase} ({instance.master} on a "
                            f"{'inverted' if trace.inversions % 2 else 'direct'} leaf net), but the "
                            f"{source.effective_edge}-to-{sink.effective_edge} change from {source.name} to {sink.name} needs {required}"))


def check_chains(netlist, library, config, scan_def):
    design = find_scan_design(netlist, library, config)
    expected = _expected_chains(scan_def, design, netlist, library, config)
    chains, faults = trace_chains(netlist, library, config)
    roots = {}
    for chain in chains:
        _check_groups(chain, design, netlist, library, config, roots, faults)
        if chain.name in expected:
            _compare(chain, expected[chain.name], design, faults)
        else:
            faults.append(Fault("scandef", chain.name, "is traced in the netlist but missing from the SCANDEF"))

    stitched = {name for chain in chains for name in chain.elements}
    loose = sorted(set(design.elements) - stitched)
    if loose:
        faults.append(Fault("element", loose[0], f"is one of {len(loose)} scan elements on no traced chain"))
    return chains, faults, design


# structure check

def _is_free(netlist, net_name, library):
    """A pin on no net, an undriven net, a constant or a tie cell is free,
    so that stitching may connect it anywhere."""
    if net_name is None or net_name in CONSTANTS:
        return True
    net = netlist.nets.get(net_name)
    if net is None or not net.drivers:
        return True
    for driver in net.drivers:
        if driver[0] == PORT:
            return False
        cell = library.cell(netlist.instances[driver[0]].master)
        if cell is None or cell.kind != "tie":
            return False
    return True


class _Structure:
    def __init__(self, netlist, base, library, config):
        self.netlist = netlist
        self.base = base
        self.library = library
        self.config = config
        self.prefix = config.prefix
        self.faults = []
        self.roots = {}

    def fault(self, kind, obj, message):
        self.faults.append(Fault(kind, obj, message))

    def added(self, name):
        return name.startswith(self.prefix)

    def cell(self, netlist, name):
        return self.library.cell(netlist.instances[name].master)

    def scan_pin(self, netlist, terminal, with_enable=False, seen=None):
        """SI pins, scan-out ports and, for stitching, SE pins, also when they
        sit behind unprefixed buffers or inverters that serve nothing else
        (a scan-out port driven through a buffer, for example)."""
        if terminal[0] == PORT:
            return terminal[1] in self.config.scan_out
        cell = self.cell(netlist, terminal[0])
        if cell is None:
            return False
        if cell.kind in PASS_THROUGH and terminal[1] == cell.input_pin and not self.added(terminal[0]):
            seen = set() if seen is None else seen
            output = netlist.instances[terminal[0]].pins.get(cell.output_pin)
            if output is None or output in seen or not netlist.nets[output].loads:
                return False
            seen.add(output)
            return all(self.scan_pin(netlist, load, with_enable, seen) for load in netlist.nets[output].loads)
        if cell.kind != "flop" or cell.flop.scan is None:
            return False
        if terminal[1] == cell.flop.scan.scan_in_pin:
            return True
        return with_enable and terminal[1] == cell.flop.scan.enable_pin

    def data_inputs(self, cell):
        if cell.kind == "latch":
            return [cell.latch.data_pin]
        return [cell.input_pin]

    def output(self, cell):
        return cell.latch.output_pin if cell.kind == "latch" else cell.output_pin

    def source(self, net_name):
        """The first driver behind a string of unprefixed buffers and inverters."""
        seen = set()
        while net_name is not None and net_name not in seen:
            seen.add(net_name)
            net = self.netlist.nets.get(net_name)
            if net is None or len(net.drivers) != 1:
                return None
            driver = net.drivers[0]
            if driver[0] == PORT or self.added(driver[0]):
                return driver
            cell = self.cell(self.netlist, driver[0])
            if cell is None or cell.kind not in PASS_THROUGH:
                return driver
            net_name = self.netlist.instances[driver[0]].pins.get(cell.input_pin)
        return None

    def loads(self, net_name):
        """Loads reached through unprefixed buffers and inverters."""
        found = []
        stack = [net_name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.netlist.nets[current].loads:
                if load[0] != PORT and not self.added(load[0]):
                    cell = self.cell(self.netlist, load[0])
                    if cell is not None and cell.kind in PASS_THROUGH and load[1] == cell.input_pin:
                        output = self.netlist.instances[load[0]].pins.get(cell.output_pin)
                        if output is not None:
                            stack.append(output)
                            continue
                found.append(load)
        return found

    def check_added(self):
        count = 0
        for name, instance in sorted(self.netlist.instances.items()):
            if not self.added(name):
                continue
            count += 1
            cell = self.cell(self.netlist, name)
            if cell is None:
                self.fault("structure", name, f"master {instance.master} has no Liberty model")
                continue
            if cell.kind not in PASS_THROUGH and cell.kind != "latch":
                self.fault("structure", name, f"is a {cell.kind} cell, not a buffer, inverter, delay cell or latch")
                continue
            for pin in self.data_inputs(cell):
                self.check_input(name, pin, instance.pins.get(pin))
            output_net = instance.pins.get(self.output(cell))
            if output_net is None or not self.netlist.nets[output_net].loads:
                self.fault("structure", name, "drives nothing")
            else:
                for load in self.loads(output_net):
                    self.check_load(name, load)
            if cell.kind == "latch":
                self.check_latch_clock(name, instance.pins.get(cell.latch.enable_pin))
        return count

    def check_input(self, name, pin, net_name):
        if net_name is None:
            self.fault("structure", name, f"data input {pin} is not connected")
            return
        driver = self.source(net_name)
        if driver is None:
            self.fault("structure", name, f"data input {pin} is on net {net_name}, which has no single driver")
            return
        if driver[0] == PORT:
            if driver[1] not in self.config.scan_in:
                self.fault("structure", name, f"takes its input from port {driver[1]}, which is not a scan-in port")
            return
        if self.added(driver[0]):
            return
        cell = self.cell(self.netlist, driver[0])
        if cell is not None and cell.kind == "flop" and cell.flop.scan is not None and driver[1] == cell.flop.scan.output_pin:
            return
        self.fault("structure", name, f"takes its input from {driver[0]}/{driver[1]}, which is not a scan output")

    def check_load(self, name, load):
        if load[0] == PORT:
            if load[1] not in self.config.scan_out:
                self.fault("structure", name, f"drives port {load[1]}, which is not a scan-out port")
            return
        cell = self.cell(self.netlist, load[0])
        if self.added(load[0]):
            if cell is not None and load[1] in self.data_inputs(cell):
                return
            self.fault("structure", name, f"drives {load[0]}/{load[1]}, which is not the data input of an added cell")
            return
        if self.scan_pin(self.netlist, load):
            return
        if cell is not None and cell.kind == "latch" and load[1] == cell.latch.data_pin:
            return
        self.fault("structure", name, f"drives {load[0]}/{load[1]}, which is not a scan load")

    def check_latch_clock(self, name, net_name):
        if net_name is None:
            self.fault("structure", name, "clock pin is not connected")
            return
        trace = trace_clock(self.netlist, self.library, net_name)
        if trace.root_net not in self.roots:
            self.roots[trace.root_net] = classify_root(self.netlist, self.library, trace,
                                                       self.config.scan_clock, self.config.test_mode)
        if self.roots[trace.root_net].kind == "other":
            self.fault("structure", name, f"clock pin is on net {net_name}, which is not a clock net")

    def net_of(self, netlist, terminal):
        if terminal[0] == PORT:
            port = netlist.ports.get(terminal[1])
            return port.net if port else None
        instance = netlist.instances.get(terminal[0])
        return instance.pins.get(terminal[1]) if instance else None

    def behind_string(self, net_name, start):
        """True when net_name is reached from start through prefixed cells only."""
        seen = set()
        while net_name is not None and net_name not in seen:
            if net_name == start:
                return True
            seen.add(net_name)
            net = self.netlist.nets.get(net_name)
            if net is None or len(net.drivers) != 1:
                return False
            driver = net.drivers[0]
            if driver[0] == PORT or not self.added(driver[0]):
                return False
            cell = self.cell(self.netlist, driver[0])
            if cell is None or cell.kind not in PASS_THROUGH + ("latch",):
                return False
            net_name = self.netlist.instances[driver[0]].pins.get(self.data_inputs(cell)[0])
        return False

    def movable(self, terminal):
        """Loads that may sit behind a string of added cells."""
        if terminal[0] != PORT and self.added(terminal[0]):
            return True
        return self.scan_pin(self.base, terminal)

    def check_nets(self):
        compared = 0
        base = self.base
        for net_name, net in sorted(base.nets.items()):
            if not net.loads or net_name in CONSTANTS:
                continue
            compared += 1
            base_loads = set(net.loads)
            for load in sorted(base_loads):
                if load[0] != PORT and load[0] not in self.netlist.instances:
                    continue
                now = self.net_of(self.netlist, load)
                if now == net_name:
                    continue
                if self.movable(load) and self.behind_string(now, net_name):
                    continue
                if self.scan_pin(base, load, with_enable=True) and _is_free(base, net_name, self.library):
                    continue
                where = f"net {now}" if now is not None else "no net"
                self.fault("net", net_name, f"no longer reaches {_terminal(load)}, which is now on {where}")
            checked = self.netlist.nets.get(net_name)
            if checked is None:
                continue
            for load in sorted(set(checked.loads) - base_loads):
                if load[0] != PORT and self.added(load[0]):
                    continue
                if self.scan_pin(self.netlist, load, with_enable=True) and _is_free(base, self.net_of(base, load), self.library):
                    continue
                self.fault("net", net_name, f"gained load {_terminal(load)}")
        return compared

    def check_instances(self):
        for name, instance in sorted(self.base.instances.items()):
            if not any(net is not None for net in instance.pins.values()):
                continue
            current = self.netlist.instances.get(name)
            if current is None:
                if self.removable_tie(name):
                    continue
                self.fault("instance", name, "is missing from the checked netlist")
            elif current.master != instance.master and not self.other_flavor(instance.master, current.master):
                self.fault("instance", name, f"master changed from {instance.master} to {current.master}")
        for name, instance in sorted(self.netlist.instances.items()):
            if name in self.base.instances or self.added(name):
                continue
            if any(net is not None for net in instance.pins.values()):
                self.fault("instance", name, f"is not in the base netlist and has no {self.prefix} prefix")

    def other_flavor(self, master, other):
        """The same cell in another threshold-voltage flavor of route.vt_order."""
        def base(name):
            suffix = next((item for item in sorted(self.config.vt_order, key=len, reverse=True)
                           if name.endswith(item)), None)
            return name[:-len(suffix)] if suffix else None
        return base(master) is not None and base(master) == base(other)

    def removable_tie(self, name):
        instance = self.base.instances[name]
        cell = self.cell(self.base, name)
        if cell is None or cell.kind != "tie":
            return False
        net_name = instance.pins.get(cell.output_pin)
        if net_name is None:
            return True
        return all(self.scan_pin(self.base, load, with_enable=True) for load in self.base.nets[net_name].loads)


def _terminal(terminal):
    return f"port {terminal[1]}" if terminal[0] == PORT else f"{terminal[0]}/{terminal[1]}"


def check_structure(netlist, base, library, config):
    structure = _Structure(netlist, base, library, config)
    added = structure.check_added()
    compared = structure.check_nets()
    structure.check_instances()
    return structure.faults, added, compared


# command

def _chain_summary(chain, design):
    return {
        "name": chain.name,
        "scan_in": chain.scan_in,
        "scan_out": chain.scan_out,
        "complete": chain.complete,
        "bits": len(chain.elements),
        "stops": [
            {
                "kind": stop.kind,
                "name": stop.name,
                "pin": stop.pin,
                "group": design.elements[stop.name].group if stop.name in design.elements else None,
                "link_inversions": stop.inversions,
                "link_cells": stop.cells,
            }
            for stop in chain.stops
        ],
    }


def _write_json(path, data):
    if path:
        Path(path).write_text(json.dumps(data, indent=2) + "\n")


def run(args):
    config = load_config(args.config)
    library = load_library(config)
    netlist = read_netlist(args.netlist, library, config)

    if getattr(args, "structure", False):
        if not getattr(args, "base", None):
            raise InputError("check --structure", "--base is required")
        base = read_netlist(args.base, library, config)
        faults, added, compared = check_structure(netlist, base, library, config)
        for fault in faults:
            print(fault.line())
        if faults:
            summary = f"check: FAIL ({len(faults)} faults)"
        else:
            summary = f"check: PASS ({added} added instances, {compared} base nets)"
        print(summary)
        _write_json(getattr(args, "json", None), {
            "check": "structure",
            "result": "FAIL" if faults else "PASS",
            "added_instances": added,
            "base_nets": compared,
            "faults": [asdict(fault) for fault in faults],
        })
        return 1 if faults else 0

    if not getattr(args, "scandef", None):
        raise InputError("check", "--scandef is required")
    scan_def = scandef.read(args.scandef)
    chains, faults, design = check_chains(netlist, library, config, scan_def)
    for fault in faults:
        print(fault.line())
    bits = sum(len(chain.elements) for chain in chains)
    latches = sum(len(chain.latches) for chain in chains)
    if faults:
        print(f"check: FAIL ({len(faults)} faults)")
    else:
        print(f"check: PASS ({len(chains)} chains, {bits} bits, {latches} latches)")
    _write_json(getattr(args, "json", None), {
        "check": "chains",
        "result": "FAIL" if faults else "PASS",
        "bits": bits,
        "latches": latches,
        "chains": [_chain_summary(chain, design) for chain in chains],
        "faults": [asdict(fault) for fault in faults],
    })
    return 1 if faults else 0
