import json
from dataclasses import dataclass, field
from pathlib import Path

PORT = "PORT"


@dataclass
class Instance:
    name: str
    master: str
    pins: dict
    location: tuple | None = None
    size: tuple | None = None
    orient: str = "R0"
    status: str = "NONE"
    dont_touch: bool = False
    macro: bool = False

    def center(self):
        if self.location is None:
            return None
        width, height = self.size or (0.0, 0.0)
        return (self.location[0] + width / 2, self.location[1] + height / 2)


@dataclass
class Port:
    name: str
    direction: str
    net: str | None
    location: tuple | None = None


@dataclass
class Net:
    name: str
    type: str = "SIGNAL"
    dont_touch: bool = False
    drivers: list = field(default_factory=list)
    loads: list = field(default_factory=list)


@dataclass
class Netlist:
    """A flat design graph. A terminal is (instance, pin) or (PORT, port)."""

    top: str
    instances: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    die: tuple | None = None
    core: tuple | None = None
    site: dict | None = None
    blockages: list = field(default_factory=list)
    dbu_per_micron: int = 1000

    def connect_terminals(self, library=None):
        """Fill drivers and loads of every net. Pin directions come from the
        library; a port's direction is reversed inside the block."""
        for net in self.nets.values():
            net.drivers.clear()
            net.loads.clear()
        for port in self.ports.values():
            if port.net is None:
                continue
            net = self.net(port.net)
            if port.direction == "input":
                net.drivers.append((PORT, port.name))
            else:
                net.loads.append((PORT, port.name))
        for inst in self.instances.values():
            for pin, net_name in inst.pins.items():
                if net_name is None:
                    continue
                net = self.net(net_name)
                direction = library.pin_direction(inst.master, pin) if library else None
                if direction == "output":
                    net.drivers.append((inst.name, pin))
                else:
                    net.loads.append((inst.name, pin))

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]


def from_design_json(path):
    data = json.loads(Path(path).read_text())
    netlist = Netlist(
        top=data["top"],
        die=tuple(data["die"]) if data.get("die") else None,
        core=tuple(data["core"]) if data.get("core") else None,
        site=data.get("site"),
        blockages=[tuple(box) for box in data.get("blockages", [])],
        dbu_per_micron=data.get("dbu_per_micron", 1000),
    )
    for item in data.get("nets", []):
        netlist.nets[item["name"]] = Net(item["name"], item.get("type", "SIGNAL"), bool(item.get("dont_touch", False)))
    for item in data.get("ports", []):
        location = tuple(item["location"]) if item.get("location") else None
        netlist.ports[item["name"]] = Port(item["name"], item["direction"], item.get("net"), location)
    for item in data.get("instances", []):
        netlist.instances[item["name"]] = Instance(
            name=item["name"],
            master=item["master"],
            pins=dict(item.get("pins", {})),
            location=tuple(item["location"]) if item.get("location") else None,
            size=tuple(item["size"]) if item.get("size") else None,
            orient=item.get("orient", "R0"),
            status=item.get("status", "NONE"),
            dont_touch=bool(item.get("dont_touch", False)),
            macro=bool(item.get("macro", False)),
        )
    return netlist
