import json

import pytest

from lulua_scan import openroad
from lulua_scan.errors import InputError

pytestmark = pytest.mark.openroad


@pytest.fixture(scope="module")
def routes(tiny_db, tmp_path_factory):
    path = openroad.dump_routes(tiny_db, tmp_path_factory.mktemp("routes") / "routes.json")
    return json.loads(path.read_text(encoding="utf-8"))


def nets_by_name(routes):
    return {net["name"]: net for net in routes["nets"]}


def test_lengths_match_def(routes, def_wire_lengths):
    nets = nets_by_name(routes)
    routed = {name for name, length in def_wire_lengths.items() if length > 0}
    assert routed == {name for name, net in nets.items() if net["routed"]}
    assert len(routed) >= 12
    for name in routed:
        assert nets[name]["length"] == def_wire_lengths[name], name
        assert sum(segment["length"] for segment in nets[name]["segments"]) == nets[name]["length"]


def test_unrouted_net_with_loads_is_not_zero(routes):
    net = nets_by_name(routes)["scan_in"]
    assert net["routed"] is False
    assert net["length"] is None
    assert net["pins"][0]["port"] == "scan_in"
    assert net["pins"][0]["attach"] is None


def test_junction_encoding(routes):
    net = nets_by_name(routes)["hand_wire"]
    assert net["length"] == 7000
    assert sorted((segment["layer"], segment["length"]) for segment in net["segments"]) == [
        ("M2", 2000), ("M2", 2000), ("M3", 3000)]
    assert net["vias"] == [{"name": "VIA23", "lower": "M2", "upper": "M3", "at": [4000, 1500]}]


def test_every_pin_reached_from_its_driver(routes):
    checked = 0
    for net in routes["nets"]:
        if not net["routed"] or not net["pins"]:
            continue
        edges, pins = openroad.wire_graph(net)
        for index, pin in enumerate(net["pins"]):
            assert pin["distance"] == 0, (net["name"], pin)
            assert pin["on_pin_layer"] is True
            assert pin["attach_layer"] in pin["layers"]
        drivers = [index for index, pin in enumerate(net["pins"]) if pin["drives"]]
        assert len(drivers) == 1, net["name"]
        reached = {pins[drivers[0]]}
        frontier = [pins[drivers[0]]]
        while frontier:
            node = frontier.pop()
            for other, _ in edges[node]:
                if other not in reached:
                    reached.add(other)
                    frontier.append(other)
        assert all(pins[index] in reached for index in pins), net["name"]
        total = sum(length for node in edges for _, length in edges[node]) // 2
        assert total == net["length"], net["name"]
        checked += 1
    assert checked >= 12


def test_scan_branch_length(routes):
    # qn_first drives a buffer (functional) and a flop D pin from one wire
    net = nets_by_name(routes)["qn_first"]
    edges, pins = openroad.wire_graph(net)
    index = {pin.get("instance"): number for number, pin in enumerate(net["pins"])}
    driver = pins[index["u_core.state_q\\[0\\]"]]

    def path(target):
        previous = {driver: None}
        frontier = [driver]
        while frontier:
            node = frontier.pop()
            for other, length in edges[node]:
                if other not in previous:
                    previous[other] = (node, length)
                    frontier.append(other)
        steps = []
        node = target
        while previous[node] is not None:
            node, length = previous[node]
            steps.append(length)
        return sum(steps)

    to_flop = path(pins[index['odd"name\\\\x']])
    to_buffer = path(pins[index["fan_buffer"]])
    assert 0 < to_flop < net["length"]
    assert 0 < to_buffer < net["length"]
    assert to_flop + to_buffer >= net["length"]


def test_named_nets_only(tiny_db, tmp_path):
    path = openroad.dump_routes(tiny_db, tmp_path / "routes.json", nets=["qn_first", "n_mux\\[0\\]"])
    names = [net["name"] for net in json.loads(path.read_text())["nets"]]
    assert names == ["qn_first", "n_mux\\[0\\]"]


def test_unknown_net_is_input_error(tiny_db, tmp_path):
    with pytest.raises(InputError, match="no_such_net does not exist"):
        openroad.dump_routes(tiny_db, tmp_path / "routes.json", nets=["no_such_net"])
    assert not (tmp_path / "routes.json").exists()


def test_missing_openroad_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("PATH", str(tmp_path))
    with pytest.raises(RuntimeError, match="openroad is not on PATH"):
        openroad.run_tcl(tmp_path / "any.tcl", tmp_path / "any.log")


def test_unreadable_database_fails_and_writes_nothing(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_bytes(b"not a database\n")
    with pytest.raises(RuntimeError, match="not an OpenDB Database"):
        openroad.dump_routes(broken, tmp_path / "routes.json")
    assert not (tmp_path / "routes.json").exists()
