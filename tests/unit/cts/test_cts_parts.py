import random

import pytest

from lulua_scan import cts
from lulua_scan.netlist import from_design_json

from cts_cases import CORE


class Fixed:
    input_capacitance = 0.5

    def __init__(self, value):
        self.value = value

    def delay(self, load_ff, slew_ps=20.0):
        return self.value


def test_cts_fewest_cells_then_smallest_area():
    tables = {"small": Fixed(10.0), "large": Fixed(25.0), "wide": Fixed(25.0)}
    areas = {"small": 0.05, "large": 0.1, "wide": 0.2}
    options = cts.hold_options(tables, areas, 1.0, limit=3)
    assert cts.choose_hold_cells(options, 8.0)[0] == ["small"]
    assert cts.choose_hold_cells(options, 12.0)[0] == ["large"]
    assert cts.choose_hold_cells(options, 30.0)[0] == ["large", "small"]
    assert cts.choose_hold_cells(options, 75.0)[0] == ["large", "large", "large"]
    assert cts.choose_hold_cells(options, 76.0) is None


def test_cts_hold_cell_delay_is_read_from_the_fast_tables(libraries):
    # HB1xp67 RVT at the fast corner: cell_rise 14.8044 and cell_fall 15.3294
    # at 10 ps and 0.72 fF, 20.4037 and 21.2038 at 20 ps and 1.44 fF
    library = libraries["fast"]
    assert cts.hold_cell_delays(library, ["HB1xp67_ASAP7_75t_R"], 0.72, 10.0) == {"HB1xp67_ASAP7_75t_R": pytest.approx(14.8044)}
    assert cts.hold_cell_delays(library, ["HB1xp67_ASAP7_75t_R"], 1.44, 20.0) == {"HB1xp67_ASAP7_75t_R": pytest.approx(20.4037)}
    middle = cts.hold_cell_delays(library, ["HB1xp67_ASAP7_75t_R"], 1.08, 15.0)["HB1xp67_ASAP7_75t_R"]
    assert 14.8044 < middle < 20.4037


def test_cts_string_delay_uses_the_load_of_each_stage(libraries):
    # inside a string each cell drives the next one's input, which is
    # lighter than the SI pin and its wire
    tables = cts.delay_tables(libraries["fast"], ["HB1xp67_ASAP7_75t_R"])
    table = tables["HB1xp67_ASAP7_75t_R"]
    assert 0.3 < table.input_capacitance < 1.0
    options = cts.hold_options(tables, {"HB1xp67_ASAP7_75t_R": 0.058}, 1.4, limit=2)
    single, double = options[0][2], options[1][2]
    assert single == pytest.approx(table.delay(1.4))
    assert double == pytest.approx(table.delay(table.input_capacitance) + table.delay(1.4))
    assert double < 2 * single


def test_cts_hold_candidate_must_be_a_buffer(libraries):
    with pytest.raises(cts.InputError, match="not a buffer"):
        cts.hold_cell_delays(libraries["fast"], ["DLLx1_ASAP7_75t_R"], 0.7)


def test_cts_crpr_is_taken_at_the_last_common_clock_node(libraries):
    netlist = from_design_json(CORE / "small.json")
    netlist.connect_terminals(libraries["slow"])
    timing = {"fast": {"nodes": {
        "core_mux/Y": {"rise": [30.0, 33.0], "fall": [31.0, 34.0]},
        "core_buf/Y": {"rise": [50.0, 56.0], "fall": [52.0, 60.0]},
        "core_gate/GCLK": {"rise": [70.0, 85.0], "fall": [71.0, 90.0]},
        "eg_mux/Y": {"rise": [30.0, 32.0], "fall": [30.0, 35.0]},
        "eg_inv/Y": {"rise": [40.0, 44.0], "fall": [41.0, 48.0]},
    }}}
    model = cts.HoldModel(netlist, libraries["slow"], timing, 10.0)
    leaf, gated = ("core_leaf", "rise"), ("core_gated", "rise")
    assert model.crpr(leaf, gated) == pytest.approx(6.0)
    assert model.crpr(gated, gated) == pytest.approx(15.0)
    assert model.crpr(leaf, None) == 0.0
    # a rising edge at an SDFH behind the egress inverter is a fall at the mux
    inverted = model.tree(("eg_clk_n", "rise"))
    assert [node[1:] for node in inverted] == [("eg_mux/Y", "fall"), ("eg_inv/Y", "rise")]
    assert model.crpr(("eg_clk_n", "rise"), ("eg_clk", "fall")) == pytest.approx(5.0)


def _line_cost(latency, penalty=100.0):
    points = {name: (float(index), 0.0) for index, name in enumerate(latency)}
    points[("port_in", "start")] = (-1.0, 0.0)
    points[("port_out", "end")] = (float(len(latency)), 0.0)

    def cost(first, second):
        wire = abs(points[first][0] - points[second][0])
        if first in latency and second in latency and latency[second] > latency[first] + 5.0:
            wire += penalty
        return wire

    return cost, points


def test_cts_path_search_turns_failing_links_round():
    # neighbours on a line alternate between an early and a late leaf
    latency = {f"e{index}": (50.0 if index % 2 else 0.0) for index in range(8)}
    cost, points = _line_cost(latency)
    tour = [("port_in", "start")] + list(latency) + [("port_out", "end")]
    before = sum(cost(a, b) for a, b in zip(tour, tour[1:]))
    result = cts.improve_path(list(tour), cost, points, 10, random.Random(1))
    after = sum(cost(a, b) for a, b in zip(result, result[1:]))
    assert result[0] == tour[0] and result[-1] == tour[-1]
    assert sorted(result[1:-1]) == sorted(latency)
    assert after < before
    assert all(latency[b] <= latency[a] + 5.0 for a, b in zip(result[1:-2], result[2:-1]))


def test_cts_path_search_keeps_a_good_path():
    latency = {f"e{index}": 0.0 for index in range(6)}
    cost, points = _line_cost(latency)
    tour = [("port_in", "start")] + list(latency) + [("port_out", "end")]
    assert cts.improve_path(list(tour), cost, points, 10, random.Random(1)) == tour


def test_cts_unclocked_names_the_first_pin():
    class Element:
        def __init__(self, name):
            self.name, self.clock_pin, self.scan_in_pin = name, "CLK", "SI"

    class Design:
        elements = {"a": Element("a"), "b": Element("b")}

    corner = {"clock_pins": {"a/CLK": [1.0, 2.0], "b/CLK": [1.0, 2.0]}, "nodes": {}, "sources": {}, "sinks": {},
              "unclocked": []}
    cts.check_clocked({"fast": corner, "slow": dict(corner)}, Design())
    with pytest.raises(cts.InputError, match="one of 2 "):
        cts.check_clocked({"fast": corner, "slow": dict(corner, unclocked=["scan_out", "b/SI"])}, Design())
    with pytest.raises(cts.InputError, match="no section sinks"):
        cts.check_clocked({"fast": corner, "slow": {key: value for key, value in corner.items() if key != "sinks"}},
                          Design())
