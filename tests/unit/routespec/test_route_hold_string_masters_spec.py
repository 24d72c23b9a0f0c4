import os
import sys
from dataclasses import replace
from pathlib import Path

import pytest

from lulua_scan import config as config_model
from lulua_scan import cts, route
from lulua_scan.liberty import Library, expand_patterns
from lulua_scan.netlist import Instance, Net, Netlist

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "routestage"))

from routestage_cases import CASES  # noqa: E402

FLOP = "SDFHx1_ASAP7_75t_R"
HB1, HB2, HB3, HB4 = (f"HB{size}xp67_ASAP7_75t_R" for size in range(1, 5))

# keeps each deficit clear of the driver's change in delay
GAP_PS = 3.0


@pytest.fixture(scope="module")
def libraries(tmp_path_factory):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    config = config_model.load(CASES / "skewed.toml")
    cache = tmp_path_factory.mktemp("liberty_cache")
    libs = {corner: Library.load(expand_patterns(config.liberty[corner]), cache) for corner in ("slow", "fast")}
    assert config.hold == [HB1, HB2, HB3, HB4], config.hold
    return config, libs


def block(*held):
    netlist = Netlist("block")
    netlist.instances["source"] = Instance("source", FLOP, {"QN": "scan"})
    netlist.instances["sink"] = Instance("sink", FLOP, {"SI": "scan"})
    netlist.nets["scan"] = Net("scan", drivers=[("source", "QN")], loads=[("sink", "SI")])
    for index, master in enumerate(held):
        netlist.instances[f"held{index}"] = Instance(f"held{index}", master, {})
    return netlist


def link(setup_ps=1000.0):
    failing = route.RouteLink("chain0", cts.Stop("element", "source"), cts.Stop("element", "sink"), ("sink", "SI"),
                              "sink/SI", "scan", [])
    failing.before = {"shift_fast_hold_ps": -60.0, "shift_slow_setup_ps": setup_ps}
    return failing


def chooser(config, libs, netlist):
    timing = {"functional_slow": {"pins": {}}, "functional_fast": {"pins": {}}}

    def load(terminal):
        cell = libs["fast"].cell(netlist.instances[terminal[0]].master)
        return cell.pins[terminal[1]].capacitance

    return route.Chooser(config, netlist, libs, timing, load)


def fast_delays(config, libs):
    probe = chooser(config, libs, block())
    load = 2 * libs["fast"].cell(FLOP).pins["SI"].capacitance
    return {tuple(sorted(option[3])): option[2] for option in probe.options_for(load)}


def area(libs, *masters):
    return sum(libs["slow"].cell(master).area for master in masters)


def between(low, high):
    assert high - low > 2 * GAP_PS, f"{low:.1f} ps and {high:.1f} ps are too close to place a deficit between"
    return (low + high) / 2


def chosen(config, libs, held, deficit, setup_ps=1000.0):
    choice = chooser(config, libs, block(*held)).choose(link(setup_ps), deficit)
    assert choice is not None, f"nothing chosen for {deficit:.1f} ps with {held} in the block"
    masters, delay, _, _ = choice
    assert delay >= deficit, (masters, delay, deficit)
    return sorted(masters)


def test_present_master_comes_before_a_smaller_new_one(libraries):
    config, libs = libraries
    delays = fast_delays(config, libs)
    deficit = delays[(HB1,)] / 2
    assert area(libs, HB1) < area(libs, HB2)
    assert delays[(HB2,)] >= deficit

    assert chosen(config, libs, [], deficit) == [HB1]
    assert chosen(config, libs, [HB2], deficit) == [HB2]


def test_new_single_cell_comes_before_a_present_pair(libraries):
    config, libs = libraries
    delays = fast_delays(config, libs)
    deficit = between(delays[(HB1,)], delays[(HB2,)])
    assert delays[(HB1, HB1)] >= deficit + GAP_PS, "the present pair does not cover, so the case tests nothing"

    assert chosen(config, libs, [HB1], deficit) == [HB2]


def test_two_present_masters_go_to_the_smaller_area(libraries):
    config, libs = libraries
    delays = fast_delays(config, libs)
    deficit = delays[(HB1,)] / 2
    assert area(libs, HB3) < area(libs, HB4)

    assert chosen(config, libs, [HB3, HB4], deficit) == [HB3]
    assert chosen(config, libs, [HB4, HB3], deficit) == [HB3]


def test_two_new_masters_go_to_the_smaller_area(libraries):
    config, libs = libraries
    delays = fast_delays(config, libs)
    deficit = between(delays[(HB2,)], delays[(HB3,)])
    assert area(libs, HB3) < area(libs, HB4)
    assert delays[(HB4,)] >= deficit + GAP_PS

    # the present masters fall short alone, and their pairs rank after any single
    assert chosen(config, libs, [HB1, HB2], deficit) == [HB3]
    assert chosen(config, libs, [], deficit) == [HB3]


def test_mixed_pair_ranks_after_a_present_pair(libraries):
    config, libs = libraries
    outer = replace(config, hold=[HB1, HB4])
    delays = fast_delays(outer, libs)
    deficit = between(max(delays[(HB4,)], delays[(HB1, HB1)]), delays[(HB1, HB4)])
    assert area(libs, HB1, HB4) < area(libs, HB4, HB4)
    assert delays[(HB4, HB4)] >= deficit + GAP_PS

    assert chosen(outer, libs, [], deficit) == [HB1, HB4]
    assert chosen(outer, libs, [HB4], deficit) == [HB4, HB4]

    # with every candidate, smaller pairs that bring a new master lose to the present one
    delays = fast_delays(config, libs)
    deficit = between(delays[(HB4,)], delays[(HB2, HB2)])
    assert delays[(HB3, HB3)] >= deficit + GAP_PS
    smaller = [pair for pair in [(HB1, HB3), (HB1, HB4), (HB2, HB3)]
               if delays[pair] >= deficit + GAP_PS and area(libs, *pair) < area(libs, HB3, HB3)]
    assert smaller, "no smaller mixed pair covers the deficit, so the case tests nothing"
    assert chosen(config, libs, [HB3, HB4], deficit) == [HB3, HB3]


def test_present_master_that_breaks_shift_setup_is_skipped(libraries):
    config, libs = libraries
    delays = fast_delays(config, libs)
    deficit = between(delays[(HB1,)], delays[(HB2,)])
    assert chosen(config, libs, [HB4], deficit) == [HB4]

    # each slow delay is read with the candidate alone on the list
    slow = {}
    for master in (HB2, HB3, HB4):
        alone = replace(config, hold=[master])
        _, _, slow[master], _ = chooser(alone, libs, block()).choose(link(), deficit)
    assert slow[HB2] < slow[HB3] < slow[HB4], slow
    setup_ps = config.setup_margin_ps + between(slow[HB3], slow[HB4])

    choice = chooser(config, libs, block(HB4)).choose(link(setup_ps), deficit)
    assert choice is not None
    masters, delay, slow_delay, _ = choice
    assert masters == [HB2] and delay >= deficit
    assert setup_ps - slow_delay >= config.setup_margin_ps, (setup_ps, slow_delay)
