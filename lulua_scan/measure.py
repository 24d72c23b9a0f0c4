import json
from collections import deque
from dataclasses import dataclass
from pathlib import Path

from . import scandef
from .check import PASS_THROUGH, load_config, load_library, trace_chains
from .errors import InputError
from .netlist import PORT, from_design_json
from .scan import ensure_connected, find_scan_design


@dataclass
class RoutedNet:
    """The routed wire of one net as a graph. Nodes are any hashable points,
    edges maps each node to its (neighbour, length) pairs in both directions,
    and pins maps each terminal to the node where it meets the wire, or None
    when the wire misses it. Lengths are in database units."""

    name: str
    edges: dict
    pins: dict


class ScanLoads:
    """Scan loads of a netlist: SI pins, latch data pins, scan-out ports, and
    the inputs of buffers, inverters, delay cells and latches whose own loads
    are all scan loads."""

    def __init__(self, netlist, library, scan_outs):
        self.netlist = netlist
        self.library = library
        self.scan_outs = set(scan_outs)
        self.nets = {}

    def is_scan(self, terminal):
        if terminal[0] == PORT:
            return terminal[1] in self.scan_outs
        instance = self.netlist.instances[terminal[0]]
        cell = self.library.cell(instance.master)
        if cell is None:
            return False
        pin = terminal[1]
        if cell.kind == "flop":
            return cell.flop.scan is not None and pin == cell.flop.scan.scan_in_pin
        if cell.kind == "latch":
            return pin == cell.latch.data_pin
        if cell.kind in PASS_THROUGH and pin == cell.input_pin:
            return self.scan_only(instance.pins.get(cell.output_pin))
        return False

    def scan_only(self, net_name):
        """True when the net has loads and every one is a scan load."""
        if net_name is None or net_name not in self.netlist.nets:
            return False
        if net_name in self.nets:
            # None marks a net on the current path; a loop of buffers serves nothing
            return bool(self.nets[net_name])
        self.nets[net_name] = None
        loads = self.netlist.nets[net_name].loads
        result = bool(loads) and all(self.is_scan(load) for load in loads)
        self.nets[net_name] = result
        return result

    def any_scan(self, net_name):
        return any(self.is_scan(load) for load in self.netlist.nets[net_name].loads)


def scan_length(routed, driver, loads, is_scan):
    """Wire length of one net that serves only scan loads.

    A net whose loads are all scan loads counts whole. Otherwise the wire is
    walked as a tree from the driver, and an edge counts when the loads below
    it are all scan loads. An edge with no load below it is a stub and counts
    with the edge above it."""
    total = sum(length for node in routed.edges for _, length in routed.edges[node]) / 2
    flags = {load: is_scan(load) for load in loads}
    if not loads or not any(flags.values()):
        return 0.0, total
    if not routed.edges:
        raise InputError(routed.name, "net has loads but no routed wire")
    if all(flags.values()):
        return total, total

    start = routed.pins.get(driver)
    if start is None or start not in routed.edges:
        raise InputError(routed.name, f"routed wire does not reach its driver {_terminal(driver)}")
    parent = {start: None}
    order = [start]
    queue = deque([start])
    while queue:
        node = queue.popleft()
        for neighbour, _ in routed.edges[node]:
            if neighbour not in parent:
                parent[neighbour] = node
                order.append(neighbour)
                queue.append(neighbour)

    at_node = {}
    for load in loads:
        node = routed.pins.get(load)
        if node is None or node not in parent:
            raise InputError(routed.name, f"routed wire does not reach {_terminal(load)}")
        at_node.setdefault(node, []).append(flags[load])

    has_load = {}
    all_scan = {}
    for node in reversed(order):
        here = at_node.get(node, [])
        has_load[node] = has_load.get(node, False) or bool(here)
        all_scan[node] = all_scan.get(node, True) and all(here)
        up = parent[node]
        if up is not None:
            has_load[up] = has_load.get(up, False) or has_load[node]
            all_scan[up] = all_scan.get(up, True) and all_scan[node]

    # a stub with no pin below it follows the branch that it hangs from
    serves = {start: False}
    for node in order[1:]:
        serves[node] = all_scan[node] if has_load[node] else serves[parent[node]]

    counted = 0.0
    for node in order:
        for neighbour, length in routed.edges[node]:
            if parent.get(neighbour) == node:
                if serves[neighbour]:
                    counted += length
            elif parent.get(node) != neighbour and node < neighbour:
                # an edge that closes a loop counts when both its ends serve scan only
                if serves[node] and serves[neighbour]:
                    counted += length
    return counted, total


def _terminal(terminal):
    return f"port {terminal[1]}" if terminal[0] == PORT else f"{terminal[0]}/{terminal[1]}"


def routed_nets(routes):
    """RoutedNet records from the routed wire facts."""
    from .openroad import wire_graph

    nets = {}
    for record in routes["nets"]:
        edges, attach = wire_graph(record)
        pins = {}
        for index, pin in enumerate(record["pins"]):
            terminal = (PORT, pin["port"]) if "port" in pin else (pin["instance"], pin["pin"])
            pins[terminal] = attach[index]
        nets[record["name"]] = RoutedNet(record["name"], edges, pins)
    return nets


def scan_wirelength(netlist, loads, nets, routed, dbu_per_micron):
    """Scan-connection wirelength in microns for each named net."""
    lengths = {}
    for net_name in nets:
        net = netlist.nets[net_name]
        if net_name not in routed:
            raise InputError(net_name, "net has loads but no routed wire")
        driver = net.drivers[0] if len(net.drivers) == 1 else None
        if driver is None:
            raise InputError(net_name, f"scan net has {len(net.drivers)} drivers")
        counted, _ = scan_length(routed[net_name], driver, net.loads, loads.is_scan)
        lengths[net_name] = counted / dbu_per_micron
    return lengths


def _balance(lengths):
    if not lengths:
        return {"mean": 0.0, "shortest": 0, "longest": 0, "deviation_bits": 0.0, "deviation_percent": 0.0}
    mean = sum(lengths) / len(lengths)
    deviation = max(abs(length - mean) for length in lengths)
    return {
        "mean": round(mean, 3),
        "shortest": min(lengths),
        "longest": max(lengths),
        "deviation_bits": round(deviation, 3),
        "deviation_percent": round(100.0 * deviation / mean, 3) if mean else 0.0,
    }


def _group_changes(chain, design):
    changes = []
    previous = None
    latches = []
    for stop in chain.stops:
        if stop.kind == "latch":
            latches.append(stop.name)
            continue
        if stop.kind != "element" or stop.name not in design.elements:
            continue
        element = design.elements[stop.name]
        if previous is not None and previous.group != element.group:
            changes.append({
                "source": previous.name,
                "sink": element.name,
                "from": previous.group,
                "to": element.group,
                "latch": latches[0] if len(latches) == 1 else None,
            })
        previous, latches = element, []
    return changes


def measure(netlist, library, config, routed, dbu_per_micron, scan_def=None):
    ensure_connected(netlist, library)
    design = find_scan_design(netlist, library, config)
    chains, trace_faults = trace_chains(netlist, library, config)

    scandef_bits = {}
    if scan_def is not None:
        for name, pieces in scan_def.chains().items():
            scandef_bits[name] = sum(piece.bits for piece in pieces)

    loads = ScanLoads(netlist, library, config.scan_out)
    scan_nets = sorted(name for name, net in netlist.nets.items() if net.loads and loads.any_scan(name))
    lengths = scan_wirelength(netlist, loads, scan_nets, routed, dbu_per_micron)

    chain_records = []
    for chain in chains:
        nets = []
        for stop in chain.stops:
            for net in stop.nets:
                if net not in nets:
                    nets.append(net)
        chain_records.append({
            "name": chain.name,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "complete": chain.complete,
            "bits": scandef_bits.get(chain.name, len(chain.elements)) if scan_def is not None else len(chain.elements),
            "traced_bits": len(chain.elements),
            "latches": chain.latches,
            "group_changes": _group_changes(chain, design),
            "wirelength_um": round(sum(lengths.get(net, 0.0) for net in nets), 3),
        })

    added = []
    for name in sorted(netlist.instances):
        if not name.startswith(config.prefix):
            continue
        master = netlist.instances[name].master
        cell = library.cell(master)
        if cell is None:
            raise InputError(name, f"master {master} has no Liberty area")
        added.append({"name": name, "master": master, "area_um2": cell.area})

    missing = [change for record in chain_records for change in record["group_changes"] if change["latch"] is None]
    return {
        "top": netlist.top,
        "bits_from": "scandef" if scan_def is not None else "trace",
        "chains": chain_records,
        "balance": _balance([record["bits"] for record in chain_records]),
        "group_changes": sum(len(record["group_changes"]) for record in chain_records),
        "group_changes_without_latch": len(missing),
        "latches": sum(len(record["latches"]) for record in chain_records),
        "added_instances": len(added),
        "added_area_um2": round(sum(item["area_um2"] for item in added), 6),
        "added": added,
        "scan_wirelength_um": round(sum(lengths.values()), 3),
        "scan_nets": len(scan_nets),
        "net_wirelength_um": {name: round(length, 3) for name, length in lengths.items()},
        "trace_faults": [f"{fault.object}: {fault.message}" for fault in trace_faults],
    }


def run(args):
    config = load_config(args.config)
    library = load_library(config)
    output = Path(args.json)
    stem = output.with_suffix("")

    if getattr(args, "db", None):
        from . import openroad

        facts = openroad.dump_design(args.db, f"{stem}.design.json")
    else:
        facts = args.facts
    netlist = from_design_json(facts)
    ensure_connected(netlist, library)

    loads = ScanLoads(netlist, library, config.scan_out)
    wanted = sorted(name for name, net in netlist.nets.items() if net.loads and loads.any_scan(name))
    if getattr(args, "routes", None):
        routes_path = args.routes
    elif getattr(args, "db", None):
        from . import openroad

        routes_path = openroad.dump_routes(args.db, f"{stem}.routes.json", nets=wanted)
    else:
        raise InputError("measure", "--facts needs --routes, the routed wire facts, for the wirelength")
    try:
        routes = json.loads(Path(routes_path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(str(routes_path), f"routed wire facts cannot be read ({error})")

    routed = {name: net for name, net in routed_nets(routes).items() if net.edges}
    scan_def = scandef.read(args.scandef) if getattr(args, "scandef", None) else None
    result = measure(netlist, library, config, routed, routes.get("dbu_per_micron", netlist.dbu_per_micron), scan_def)
    output.write_text(json.dumps(result, indent=2) + "\n")

    for record in result["chains"]:
        print(f"{record['name']}: {record['bits']} bits, {len(record['latches'])} latches, "
              f"{record['wirelength_um']:.1f} um")
    balance = result["balance"]
    print(f"balance: mean {balance['mean']:.1f} bits, {balance['shortest']} to {balance['longest']}, "
          f"largest deviation {balance['deviation_percent']:.2f}%")
    print(f"group changes: {result['group_changes']}, without a latch: {result['group_changes_without_latch']}")
    print(f"added cells: {result['added_instances']}, {result['added_area_um2']:.3f} um2")
    print(f"scan-connection wirelength: {result['scan_wirelength_um']:.1f} um on {result['scan_nets']} nets")
    for fault in result["trace_faults"]:
        print(f"trace: {fault}")
    return 0
