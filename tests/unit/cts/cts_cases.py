import json
from pathlib import Path

from lulua_scan import cts
from lulua_scan import scandef as scandef_model
from lulua_scan.netlist import PORT
from lulua_scan.scan import find_scan_design

ROOT = Path(__file__).resolve().parents[3]
CORE = ROOT / "tests" / "cases" / "core"
CASES = ROOT / "tests" / "cases" / "cts"


def small_config_text(extra=""):
    """The core's small block configuration with the margins that the cts
    stage needs."""
    text = (CORE / "small.toml").read_text()
    return text + "\n[margins]\nshift_hold_uncertainty_ps = 10\nestimation_error_ps = 8\n" + extra


def facts_of(netlist):
    """Design facts of a netlist, as the dump script writes them."""
    instances = []
    for instance in netlist.instances.values():
        instances.append({
            "name": instance.name, "master": instance.master,
            "location": list(instance.location) if instance.location is not None else None,
            "size": list(instance.size) if instance.size is not None else [0.432, 0.27],
            "orient": instance.orient, "status": instance.status or "PLACED",
            "dont_touch": instance.dont_touch, "macro": instance.macro, "pins": dict(instance.pins),
        })
    return {
        "top": netlist.top, "dbu_per_micron": netlist.dbu_per_micron,
        "die": list(netlist.die), "core": list(netlist.core), "site": netlist.site,
        "ports": [{"name": port.name, "direction": port.direction, "net": port.net,
                   "location": list(port.location) if port.location is not None else None}
                  for port in netlist.ports.values()],
        "instances": instances,
        "nets": [{"name": net.name, "type": net.type, "dont_touch": net.dont_touch} for net in netlist.nets.values()],
        "blockages": [list(box) for box in netlist.blockages],
    }


def _name(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def synthetic_timing(netlist, library, config, scan_def, latency=None, crpr=10.0):
    """Shift timing for every request of the stage, as the two sessions
    would write it. latency maps a leaf net to its early clock latency; the
    late one is 20 ps more, and clock-to-output is 30 ps."""
    netlist.connect_terminals(library)
    design = find_scan_design(netlist, library, config)
    chains = cts.build_chains(scandef_model.read(scan_def), design, netlist, library, config)
    wiring = cts.Wiring(netlist, library, design, config.prefix)
    nets = cts.scan_nets(chains, wiring)
    requests = cts.timing_requests(chains, design, netlist, library, wiring, nets)
    feeds = {}
    for chain in chains:
        for source, sink in cts.link_pairs(chain):
            driver = netlist.nets[nets[source.key]].drivers[0]
            feeds[cts._terminal_name(wiring.sink_terminal(sink))] = cts._terminal_name(driver)
    leaves = sorted({element.leaf_net for element in design.elements.values()})
    latency = latency or {leaf: 100.0 for leaf in leaves}

    def leaf_latency(instance):
        element = design.elements.get(instance)
        if element is not None:
            return latency.get(element.leaf_net, 100.0)
        return 100.0

    fast = {"corner": "fast", "clock_pins": {}, "nodes": {}, "sources": {}, "sinks": {}, "unclocked": []}
    sinks = []
    for line in requests.splitlines():
        kind, rest = line.split(" ", 1)
        if kind == "clock":
            word, _ = rest.rsplit(" ", 1)
            name = _name(word)
            early = leaf_latency(name.rsplit("/", 1)[0])
            fast["clock_pins"][name] = [early, early + 20.0]
        elif kind == "node":
            fast["nodes"][_name(rest)] = {"rise": [50.0, 50.0 + crpr], "fall": [50.0, 50.0 + crpr]}
        elif kind == "source":
            name = _name(rest)
            instance = name.rsplit("/", 1)[0] if "/" in name else PORT
            fast["sources"][name] = leaf_latency(instance) + 30.0 if instance in design.elements else 300.0
        else:
            sinks.append(_name(rest))

    def feed(name):
        if name in feeds:
            return feeds[name]
        # a scan-out port behind its port buffer is fed as the buffer is
        driver, pin = netlist.nets[netlist.ports[name].net].drivers[0]
        inputs = [item for item, net in netlist.instances[driver].pins.items() if net and item != pin]
        return feeds[f"{driver}/{inputs[0]}"]

    # a sink is reached one picosecond after its source, and its hold check
    # is the late latency, 5 ps of hold and the uncertainty, less the CRPR
    for name in sinks:
        instance = name.rsplit("/", 1)[0] if "/" in name else PORT
        arrival = fast["sources"][feed(name)] + 1.0
        required = leaf_latency(instance) + 20.0 + 5.0 + 10.0 - crpr if instance in design.elements else 100.0
        fast["sinks"][name] = {"arrival": arrival, "hold": arrival - required, "setup": 3500.0}
    slow = json.loads(json.dumps(fast))
    slow["corner"] = "slow"
    return {"fast": fast, "slow": slow}
