from lulua_scan.openroad import wire_graph


def pin(name, layer, point, distance=0, drives=False):
    return {"instance": name, "pin": "A", "drives": drives, "attach": point, "attach_layer": layer,
            "distance": distance}


def net_record(pins):
    # M2 trunk from x 0 to 1000 at y 0, an M3 branch up from x 400 through a via
    return {
        "name": "n",
        "segments": [
            {"layer": "M2", "from": [0, 0], "to": [1000, 0], "length": 1000},
            {"layer": "M3", "from": [400, 0], "to": [400, 600], "length": 600},
        ],
        "vias": [{"name": "VIA23", "lower": "M2", "upper": "M3", "at": [400, 0]}],
        "links": [],
        "pins": pins,
    }


def test_segments_split_at_branches_and_pins():
    record = net_record([pin("driver", "M2", [0, 0], drives=True), pin("middle", "M2", [700, 0]),
                         pin("end", "M2", [1000, 0]), pin("top", "M3", [400, 600])])
    edges, pins = wire_graph(record)
    assert pins == {0: ("M2", 0, 0), 1: ("M2", 700, 0), 2: ("M2", 1000, 0), 3: ("M3", 400, 600)}
    assert sorted(edges[("M2", 400, 0)]) == [(("M2", 0, 0), 400), (("M2", 700, 0), 300), (("M3", 400, 0), 0)]
    assert sum(length for node in edges for _, length in edges[node]) // 2 == 1600


def test_pin_off_the_wire_is_not_attached():
    record = net_record([pin("driver", "M2", [0, 0], drives=True), pin("open", "M3", [400, 600], distance=36)])
    _, pins = wire_graph(record)
    assert pins[1] is None


def test_unrouted_net_has_no_edges():
    record = {"name": "n", "segments": [], "vias": [], "links": [],
              "pins": [{"port": "p", "drives": True, "attach": None, "attach_layer": None, "distance": None}]}
    edges, pins = wire_graph(record)
    assert edges == {}
    assert pins == {0: None}


def test_pin_metal_joins_two_wire_pieces():
    # two separate M2 pieces that both end on one pin, as the router leaves them
    record = {
        "name": "n",
        "segments": [
            {"layer": "M2", "from": [0, 0], "to": [500, 0], "length": 500},
            {"layer": "M2", "from": [900, 0], "to": [1500, 0], "length": 600},
        ],
        "vias": [],
        "links": [],
        "pins": [
            pin("driver", "M2", [0, 0], drives=True),
            dict(pin("bridge", "M2", [500, 0]), touches=[{"layer": "M2", "at": [500, 0]},
                                                        {"layer": "M2", "at": [900, 0]}]),
            pin("far", "M2", [1500, 0]),
        ],
    }
    edges, pins = wire_graph(record)
    reached = {pins[0]}
    frontier = [pins[0]]
    while frontier:
        for other, _ in edges[frontier.pop()]:
            if other not in reached:
                reached.add(other)
                frontier.append(other)
    assert pins[2] in reached
    assert sum(length for node in edges for _, length in edges[node]) // 2 == 1100
