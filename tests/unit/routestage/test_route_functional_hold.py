import os

import pytest

from lulua_scan import config as config_model
from lulua_scan import cts, route
from lulua_scan.liberty import Library, expand_patterns
from lulua_scan.netlist import Instance, Net, Netlist

from routestage_cases import CASES

FLOP = "SDFHx1_ASAP7_75t_R"


@pytest.fixture(scope="module")
def libraries(tmp_path_factory):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    config = config_model.load(CASES / "skewed.toml")
    cache = tmp_path_factory.mktemp("liberty_cache")
    return config, {corner: Library.load(expand_patterns(config.liberty[corner]), cache) for corner in ("slow", "fast")}


def shared_net():
    netlist = Netlist("block")
    netlist.instances["source"] = Instance("source", FLOP, {"QN": "scan"})
    netlist.instances["sink"] = Instance("sink", FLOP, {"SI": "scan"})
    netlist.instances["logic"] = Instance("logic", "INVx1_ASAP7_75t_R", {"A": "scan", "Y": "logic_y"})
    netlist.instances["capture"] = Instance("capture", FLOP, {"D": "logic_y"})
    netlist.nets["scan"] = Net("scan", drivers=[("source", "QN")], loads=[("sink", "SI"), ("logic", "A")])
    return netlist


def failing_link():
    link = route.RouteLink("chain0", cts.Stop("element", "source"), cts.Stop("element", "sink"), ("sink", "SI"),
                           "sink/SI", "scan", [])
    link.before = {"shift_fast_hold_ps": -4.0, "shift_slow_setup_ps": 1000.0}
    return link


def chooser(config, libs, netlist, hold_ps):
    timing = {"functional_slow": {"pins": {"logic/A": 1000.0}},
              "functional_fast": {"pins": {"logic/A": hold_ps}}}

    def load(terminal):
        cell = libs["fast"].cell(netlist.instances[terminal[0]].master)
        return cell.pins[terminal[1]].capacitance

    return route.Chooser(config, netlist, libs, timing, load)


def input_capacitance(library, master):
    cell = library.cell(master)
    return cell.pins[cell.input_pin].capacitance


def test_lighter_first_cell_that_breaks_functional_hold_is_refused(libraries):
    config, libs = libraries
    netlist = shared_net()
    sink_cap = libs["fast"].cell(FLOP).pins["SI"].capacitance
    lighter = [master for master in config.hold if input_capacitance(libs["fast"], master) < sink_cap]
    assert lighter, "no hold candidate is lighter than the SI pin, so the case tests nothing"

    # with room on the functional load the smallest cell is taken
    masters, _, _, _ = chooser(config, libs, netlist, 50.0).choose(failing_link(), 1.0)
    assert masters[0] in lighter

    # at 0 ps any speed-up of the shared driver fails functional hold
    choice = chooser(config, libs, netlist, 0.0).choose(failing_link(), 1.0)
    assert choice is not None
    masters, delay, _, _ = choice
    assert delay >= 1.0
    assert input_capacitance(libs["fast"], masters[0]) >= sink_cap, masters


def test_functional_hold_regression_removes_the_cells_behind_it(libraries):
    config, _ = libraries
    netlist = shared_net()
    link = failing_link()
    link.hold_cells, link.masters, link.new_nets = ["lulua_route_hold0"], ["HB1xp67_ASAP7_75t_R"], []
    link.state = "fixed"

    # capture/D lost 1.5 ps and fell below 0, other/D lost as much but stays
    # above 0, and late/D was already failing and lost less than 1 ps
    reference = {"functional_slow": {"endpoints": {}, "paths": {}},
                 "functional_fast": {"endpoints": {"capture/D": 0.5, "other/D": 3.0, "late/D": -2.0}, "paths": {}}}
    edited = {"functional_slow": {"endpoints": {}, "paths": {}},
              "functional_fast": {"endpoints": {"capture/D": -1.0, "other/D": 1.5, "late/D": -2.8},
                                  "paths": {"capture/D": ["capture/D", "logic/Y", "logic/A", "source/QN"]}}}
    found = route.regressions(edited, reference, config)
    assert [(item["endpoint"], item["session"]) for item in found] == [("capture/D", "functional_fast")]

    blamed, unexplained = route.blame(found, [link], netlist, {})
    assert blamed == [link] and unexplained == []
    assert route.remove_blamed(blamed) == ["sink/SI"]
    assert (link.state, link.reason, link.hold_cells) == ("failing", "functional regression removed", [])
