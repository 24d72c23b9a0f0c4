import math
import os
from types import SimpleNamespace

import pytest

from lulua_scan import changes as change_model
from lulua_scan import cli
from lulua_scan import config as config_model
from lulua_scan import cts, route
from lulua_scan.errors import InputError
from lulua_scan.liberty import Library, expand_patterns
from lulua_scan.netlist import PORT, Instance, Netlist, Port

from routestage_cases import CASES, FILLER_LIBERTY

SITE = 0.054
ROW = 0.27
PREFIX = "lulua_"
BUFFERS = {"entry": "lulua_sync0_entry", "inside": "lulua_sync0_link1", "exit": "lulua_sync0_exit"}


@pytest.fixture(scope="module")
def libraries(tmp_path_factory):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    config = config_model.load(CASES / "skewed.toml")
    cache = tmp_path_factory.mktemp("liberty_cache")
    return config, {corner: Library.load(expand_patterns(config.liberty[corner]), cache) for corner in ("slow", "fast")}


def link_block(buffer="lulua_sync0_link1", sink_dont_touch=False, source_net_dont_touch=False):
    """source QN -> [buffer] -> sink SI in one row, the buffer left out
    when None."""
    netlist = Netlist("block", core=(0.0, 0.0, 10.8, 2.7), site={"width": SITE, "height": ROW})
    netlist.instances["source"] = Instance("source", "SDFHx1_ASAP7_75t_R", {"QN": "source_qn"},
                                           location=(1.0, ROW), size=(1.08, ROW), status="PLACED")
    sink_net = "source_qn"
    if buffer is not None:
        sink_net = "buffer_y"
        netlist.instances[buffer] = Instance(buffer, "BUFx2_ASAP7_75t_R", {"A": "source_qn", "Y": "buffer_y"},
                                             location=(3.73, ROW), size=(0.27, ROW), status="PLACED")
    netlist.instances["sink"] = Instance("sink", "SDFHx1_ASAP7_75t_R", {"SI": sink_net},
                                         location=(4.0, ROW), size=(1.08, ROW), status="PLACED",
                                         dont_touch=sink_dont_touch)
    netlist.instances["logic"] = Instance("logic", "INVx1_ASAP7_75t_R", {"A": "source_qn", "Y": "logic_y"},
                                          location=(6.0, ROW), size=(0.27, ROW), status="PLACED")
    netlist.net("source_qn").dont_touch = source_net_dont_touch
    return netlist


def wiring_of(netlist, library):
    netlist.connect_terminals(library)
    design = SimpleNamespace(dont_touch={name for name, item in netlist.instances.items() if item.dont_touch},
                             segments=[], elements={})
    return cts.Wiring(netlist, library, design, PREFIX)


def dont_touch_of(netlist):
    return {name for name, net in netlist.nets.items() if net.dont_touch}


def attachment(netlist, library):
    wiring = wiring_of(netlist, library)
    terminal = ("sink", "SI")
    net = wiring.net_of(terminal)
    cells, _ = wiring.behind(net)
    return cts.attach(wiring, terminal, net, cells, dont_touch_of(netlist))


KINDS = {"entry": (True, False), "inside": (True, True), "exit": (False, True)}


@pytest.mark.parametrize("kind", sorted(KINDS))
def test_every_buffered_link_takes_its_cells_after_the_link_buffer(libraries, kind):
    _, libs = libraries
    sink_dont_touch, net_dont_touch = KINDS[kind]
    place = attachment(link_block(BUFFERS[kind], sink_dont_touch, net_dont_touch), libs["slow"])
    assert (place.terminal, place.net, place.buffer, place.reason) == (("sink", "SI"), "buffer_y", BUFFERS[kind], None)


@pytest.mark.parametrize("buffer, sink_dont_touch, net_dont_touch, reason", [
    (None, False, True, "driving net is dont-touch"),
    (None, True, False, "sink is dont-touch"),
    (None, True, True, "sink is dont-touch"),
    ("stock_buffer", True, False, "sink is dont-touch"),
    ("lulua_cts_hold0", True, True, "sink is dont-touch"),
])
def test_link_without_a_link_buffer_is_left_with_its_reason(libraries, buffer, sink_dont_touch, net_dont_touch,
                                                             reason):
    _, libs = libraries
    place = attachment(link_block(buffer, sink_dont_touch, net_dont_touch), libs["slow"])
    assert (place.terminal, place.buffer, place.reason) == (None, None, reason)


def test_link_buffer_whose_output_feeds_more_than_its_sink_is_not_used(libraries):
    _, libs = libraries
    netlist = link_block(BUFFERS["inside"], True, True)
    netlist.instances["logic"].pins["A"] = "buffer_y"
    assert attachment(netlist, libs["slow"]).reason == "sink is dont-touch"


def test_net_between_synchronizer_stages_counts_as_dont_touch(libraries):
    _, libs = libraries
    netlist = Netlist("block")
    netlist.instances["stage0"] = Instance("stage0", "SDFHx1_ASAP7_75t_R", {"QN": "stage0_qn"})
    netlist.instances["between"] = Instance("between", "INVx1_ASAP7_75t_R", {"A": "stage0_qn", "Y": "stage1_d"})
    netlist.instances["stage1"] = Instance("stage1", "SDFHx1_ASAP7_75t_R", {"D": "stage1_d", "QN": "stage1_qn"})
    netlist.net("flagged").dont_touch = True
    netlist.connect_terminals(libs["slow"])
    element = SimpleNamespace(output_pin="QN", data_pin="D")
    design = SimpleNamespace(segments=[SimpleNamespace(stages=["stage0", "stage1"])],
                             elements={"stage0": element, "stage1": element})
    assert cts.dont_touch_nets(netlist, libs["slow"], design) == {"flagged", "stage0_qn", "stage1_d"}


def rows_netlist(*instances):
    netlist = Netlist("block", core=(0.0, 0.0, 10.8, 2.7), site={"width": SITE, "height": ROW})
    for name, master, x, row, width in instances:
        netlist.instances[name] = Instance(name, master, {}, location=(x, row * ROW), size=(width, ROW),
                                           orient="R0" if row % 2 == 0 else "MX", status="PLACED")
    return netlist


def box_gap(x, y, width, instance):
    left, bottom = instance.location
    dx = max(0.0, left - (x + width), x - (left + instance.size[0]))
    dy = max(0.0, bottom - (y + ROW), y - (bottom + instance.size[1]))
    return math.hypot(dx, dy)


def test_site_search_keeps_clear_of_dont_touch_instances_in_every_direction():
    netlist = rows_netlist(("stage", "SDFH", 4.0, 4, 1.08), ("lulua_sync0_link1", "BUF", 3.73, 4, 0.27))
    sites = route.Sites(netlist, None, [], set(), {"stage"})
    stage = netlist.instances["stage"]
    for _ in range(12):
        (x, y), _, _ = sites.find((3.865, 4.5 * ROW), 0.3)
        assert box_gap(x, y, 0.3, stage) >= cts.DONT_TOUCH_CLEARANCE_UM - 1e-9, (x, y)

    # the free part of a stretch that reaches a dont-touch instance is still used
    crowded = rows_netlist(("left", "INV", 0.0, 1, 2.0), ("stage", "SDFH", 3.0, 1, 1.08),
                           *[(f"row{row}", "BUF", 0.0, row, 10.8) for row in range(10) if row != 1])
    (x, y), _, row = route.Sites(crowded, None, [], set(), {"stage"}).find((2.9, 1.5 * ROW), 0.2)
    assert row == 1 and x >= 2.0 - 1e-9 and x + 0.2 <= 3.0 - cts.DONT_TOUCH_CLEARANCE_UM + 1e-9


def chooser_for(config, libs, netlist):
    timing = {"functional_slow": {"pins": {}}, "functional_fast": {"pins": {}}}

    def load(terminal):
        cell = libs["fast"].cell(netlist.instances[terminal[0]].master)
        return cell.pins[terminal[1]].capacitance

    return route.Chooser(config, netlist, libs, timing, load)


def buffered_link(netlist, wiring, buffer):
    place = cts.attach(wiring, ("sink", "SI"), "buffer_y", [buffer], dont_touch_of(netlist))
    link = route.RouteLink("chain0", cts.Stop("element", "source"), cts.Stop("element", "sink"), ("sink", "SI"),
                           "sink/SI", place.net, [buffer], buffer=place.buffer, blocked=place.reason)
    link.before = {"shift_fast_hold_ps": -15.0, "shift_slow_setup_ps": 1000.0}
    return link


@pytest.mark.parametrize("kind", sorted(KINDS))
def test_route_puts_the_string_between_the_buffer_and_its_net(libraries, kind):
    config, libs = libraries
    sink_dont_touch, net_dont_touch = KINDS[kind]
    buffer = BUFFERS[kind]
    netlist = link_block(buffer, sink_dont_touch, net_dont_touch)
    wiring = wiring_of(netlist, libs["slow"])
    link = buffered_link(netlist, wiring, buffer)
    held = {name for name, item in netlist.instances.items() if item.dont_touch}
    sites = route.Sites(netlist, libs["slow"], [], set(), held)
    route.plan([link], config, netlist, libs["slow"], chooser_for(config, libs, netlist), sites,
               cts.Namer(netlist.instances), 0.0, 10.0)
    assert link.state == "fixed" and link.hold_cells and link.delay_fast >= config.hold_target_ps + 15.0
    for master, (x, y, _) in zip(link.masters, link.locations):
        for name in held:
            width = libs["slow"].cell(master).area / ROW
            assert box_gap(x, y, width, netlist.instances[name]) >= cts.DONT_TOUCH_CLEARANCE_UM - 1e-9

    dont_touch = dont_touch_of(netlist)
    changes, touched = route.change_list([link], netlist, libs["slow"], wiring, wiring.design,
                                         cts.Namer(list(netlist.instances) + list(netlist.nets)), dont_touch)
    first, last = link.hold_cells[0], link.hold_cells[-1]
    inner = link.new_nets[0]
    edits = [item for item in changes.items if not isinstance(item, (change_model.AddInstance, change_model.AddNet))]
    assert change_model.Disconnect(buffer, "Y") in edits
    assert change_model.Connect(buffer, "Y", inner) in edits
    assert change_model.Connect(first, "A", inner) in edits
    assert change_model.Connect(last, "Y", "buffer_y") in edits
    # nothing else of the input is touched: not the sink, not the source net
    assert {item.instance for item in edits} - set(link.hold_cells) == {buffer}
    assert touched == {"buffer_y", *link.new_nets} and not touched & dont_touch
    result = change_model.apply(changes, netlist)
    assert result.instances["sink"].pins == netlist.instances["sink"].pins
    assert result.instances[buffer].pins == {"A": "source_qn", "Y": inner}
    assert route.destroy_list([link], touched, netlist, libs["slow"], config, dont_touch).keys() >= touched


def test_rip_up_list_never_holds_a_dont_touch_net(libraries):
    config, libs = libraries
    netlist = rows_netlist(("near", "INVx1_ASAP7_75t_R", 2.6, 1, 0.5), ("stage", "SDFHx1_ASAP7_75t_R", 3.2, 1, 1.08))
    netlist.instances["near"].pins = {"A": "held", "Y": "free"}
    netlist.instances["stage"].pins = {"QN": "held", "SI": "stage_si"}
    link = route.RouteLink("chain0", cts.Stop("element", "a"), cts.Stop("element", "b"), ("b", "SI"), "b/SI", "n", [])
    link.hold_cells, link.masters, link.locations = ["lulua_route_hold0"], ["HB1xp67_ASAP7_75t_R"], [(2.0, ROW, "MX")]
    nets = route.destroy_list([link], {"n"}, netlist, libs["slow"], config, {"held"})
    assert nets == {"free": "beside lulua_route_hold0", "n": "touched"}
    with pytest.raises(RuntimeError, match="held"):
        route.destroy_list([link], {"n", "held"}, netlist, libs["slow"], config, {"held"})


def test_second_round_takes_out_only_the_hold_cells_after_a_buffer(libraries):
    config, libs = libraries
    netlist = link_block(BUFFERS["inside"], True, True)
    wiring = wiring_of(netlist, libs["slow"])
    link = buffered_link(netlist, wiring, BUFFERS["inside"])
    sites = route.Sites(netlist, libs["slow"], [], set(), {"sink"})
    route.plan([link], config, netlist, libs["slow"], chooser_for(config, libs, netlist), sites,
               cts.Namer(netlist.instances), 0.0, 10.0)
    assert link.hold_cells

    assert route.remove_blamed([link]) == ["sink/SI"]
    assert (link.state, link.reason, link.hold_cells, link.area) == ("failing", "functional regression removed", [], 0.0)
    changes, touched = route.change_list([link], netlist, libs["slow"], wiring, wiring.design, cts.Namer([]),
                                         dont_touch_of(netlist))
    # the buffer stays as the input holds it, driving the sink
    assert len(changes) == 0 and touched == set()
    assert netlist.instances[BUFFERS["inside"]].pins == {"A": "source_qn", "Y": "buffer_y"}


def test_retry_lengthens_the_string_behind_the_buffer(libraries):
    config, libs = libraries
    netlist = link_block(BUFFERS["entry"], True, False)
    wiring = wiring_of(netlist, libs["slow"])
    link = buffered_link(netlist, wiring, BUFFERS["entry"])
    sites = route.Sites(netlist, libs["slow"], [], set(), {"sink"})
    chooser = chooser_for(config, libs, netlist)
    route.plan([link], config, netlist, libs["slow"], chooser, sites, cts.Namer(netlist.instances), 0.0, 10.0)
    first = list(link.masters)
    link.after = {"shift_fast_hold_ps": -10.0}
    route.retry(link, config, netlist, libs["slow"], chooser, sites, cts.Namer(netlist.instances), 0.0, 10.0, [link])
    assert link.state == "fixed" and link.delay_fast >= 15.0 + config.hold_target_ps
    assert link.masters != first and link.hold_cells[:len(first)] == [f"lulua_route_hold{n}" for n in range(len(first))]
    changes, _ = route.change_list([link], netlist, libs["slow"], wiring, wiring.design,
                                   cts.Namer(list(netlist.instances) + list(netlist.nets)), dont_touch_of(netlist))
    assert change_model.Connect(link.hold_cells[-1], "Y", "buffer_y") in changes.items


def test_area_base_leaves_out_fillers_taps_decaps_and_macros(libraries, tmp_path):
    config, _ = libraries
    models = tmp_path / "fillers.lib"
    models.write_text(FILLER_LIBERTY)
    library = Library.load(expand_patterns(config.liberty["slow"]) + [str(models)], tmp_path / "cache")
    netlist = Netlist("block")
    cells = {"u1": ("INVx1_ASAP7_75t_R", {"A": "a", "Y": "b"}),
             "u2": ("SDFHx1_ASAP7_75t_R", {"D": "b", "SI": None, "SE": "se", "CLK": "clk", "QN": "q"}),
             "lulua_sync0_entry": ("BUFx2_ASAP7_75t_R", {"A": "q", "Y": "c"})}
    for name, (master, pins) in cells.items():
        netlist.instances[name] = Instance(name, master, pins)
    # cells with no signal pin, with and without a Liberty model
    for name, master in (("fill0", "FILLERxp5_ASAP7_75t_R"), ("fill1", "FILLER_ASAP7_75t_R"),
                         ("decap0", "DECAPx10_ASAP7_75t_R"), ("tap0", "TAPCELL_ASAP7_75t_R")):
        netlist.instances[name] = Instance(name, master, {})
    netlist.instances["ram0"] = Instance("ram0", "fakeram7_256x32", {"clk": "clk"}, macro=True)
    assert all(library.cell(netlist.instances[name].master) is not None for name in ("fill0", "decap0", "tap0"))
    expected = sum(library.cell(master).area for master, _ in cells.values())
    total, tool = cts._areas(netlist, library, PREFIX)
    assert total == pytest.approx(expected)
    assert tool == pytest.approx(library.cell("BUFx2_ASAP7_75t_R").area)


def test_cts_moves_an_exit_buffer_beside_its_new_sink(libraries):
    _, libs = libraries
    netlist = link_block(BUFFERS["exit"], False, True)
    netlist.instances["other"] = Instance("other", "SDFHx1_ASAP7_75t_R", {"SI": "other_si"},
                                          location=(8.0, 2 * ROW), size=(1.08, ROW), orient="R0", status="PLACED")
    wiring = wiring_of(netlist, libs["slow"])
    nets = {("element", "stage"): "buffer_y", ("element", "source"): "source_qn"}
    moved = cts.LinkRecord("chain0", cts.Stop("element", "stage"), cts.Stop("element", "other"), ("other", "SI"), [],
                           0.0, 0.0)
    kept = cts.LinkRecord("chain0", cts.Stop("element", "source"), cts.Stop("element", "x"),
                          (BUFFERS["exit"], "A"), [], 0.0, 0.0)
    places = {id(moved): cts.Attachment(("other", "SI"), "buffer_y", BUFFERS["exit"]),
              id(kept): cts.Attachment(("sink", "SI"), "buffer_y", BUFFERS["exit"])}
    changes = change_model.ChangeList("cts")
    anchors = {}
    cts.follow_sinks([moved, kept], places, wiring, nets, libs["slow"], anchors, changes)
    width = libs["slow"].cell("BUFx2_ASAP7_75t_R").area / ROW
    assert changes.items == [change_model.MoveInstance(BUFFERS["exit"], round((8.0 - width) * 1000), 540, "R0")]
    assert anchors[BUFFERS["exit"]] == pytest.approx((8.0 - width, 2 * ROW))
    assert change_model.apply(changes, netlist).instances[BUFFERS["exit"]].location == pytest.approx((8.0 - width, 0.54))
    with pytest.raises(InputError, match="would be moved"):
        change_model.check_dont_touch(changes, netlist, {BUFFERS["exit"]})


def test_cts_string_behind_a_buffer_keeps_clear_of_the_stage(libraries):
    _, libs = libraries
    netlist = link_block(BUFFERS["inside"], True, True)
    held = [netlist.instances["sink"]]
    masters = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R"]
    points = cts._string_clear_of(netlist, libs["slow"], netlist.instances[BUFFERS["inside"]].location, masters, held)
    widths = [libs["slow"].cell(master).area / ROW for master in masters]
    right = points[-1][0] + widths[-1]
    assert all(y == ROW for _, y in points) and points[0][0] + widths[0] == pytest.approx(points[1][0])
    assert netlist.instances["sink"].location[0] - right >= cts.DONT_TOUCH_CLEARANCE_UM - 1e-9
    assert right <= netlist.instances[BUFFERS["inside"]].location[0] + 1e-9
    netlist.core = (3.5, 0.0, 10.8, 2.7)
    assert cts._string_clear_of(netlist, libs["slow"], (3.73, ROW), masters, held) is None


def settled(before, after, edited=False, state="ok", reason=None):
    link = route.RouteLink("chain0", cts.Stop("element", "a"), cts.Stop("element", "b"), ("b", "SI"), "b/SI",
                           "n", [], state=state, reason=reason)
    link.before = {"shift_fast_hold_ps": before}
    link.after = {"shift_fast_hold_ps": after}
    if edited:
        link.hold_cells, link.masters, link.locations = ["lulua_route_hold0"], ["HB1"], [(0.0, 0.0, "R0")]
    route.settle([link], 5.0)
    return link.state, link.reason


def test_link_that_only_the_reroute_broke_has_its_own_reason():
    assert settled(6.0, -0.5) == ("failing", "made failing by the reroute")
    assert settled(-20.0, -0.5, edited=True, state="fixed") == ("failing", "no candidate meets the margins")
    assert settled(6.0, 2.0) == ("ok", None)
    assert settled(-20.0, 3.0, edited=True, state="fixed") == ("fixed", None)
    assert settled(-20.0, -3.0, state="failing", reason="sink is dont-touch") == ("failing", "sink is dont-touch")


def test_string_before_a_bare_port_starts_in_the_core_row_nearest_its_pin():
    netlist = Netlist("block", core=(1.08, 1.08, 18.9, 18.9), site={"width": SITE, "height": ROW})
    netlist.ports["scan_out"] = Port("scan_out", "output", "n", (12.0, 19.96))
    x, y = route._sink_point(netlist, (PORT, "scan_out"))
    assert x == pytest.approx(12.0) and y <= 18.9 - ROW + 1e-9 and y > 18.9 - 2 * ROW
    assert abs((y - 1.08) / ROW - round((y - 1.08) / ROW)) < 1e-6


def port_block(net="scan_out", other_load=False, source_dont_touch=False):
    """source QN -> bare scan-out port, on a net named after the port
    unless net says otherwise."""
    netlist = Netlist("block", core=(0.0, 0.0, 10.8, 2.7), site={"width": SITE, "height": ROW})
    netlist.instances["source"] = Instance("source", "SDFHx1_ASAP7_75t_R", {"QN": net},
                                           location=(1.0, ROW), size=(1.08, ROW), status="PLACED",
                                           dont_touch=source_dont_touch)
    if other_load:
        netlist.instances["logic"] = Instance("logic", "INVx1_ASAP7_75t_R", {"A": net, "Y": "logic_y"},
                                              location=(3.0, ROW), size=(0.27, ROW), status="PLACED")
    netlist.ports["scan_out"] = Port("scan_out", "output", net, (10.8, 1.5 * ROW))
    return netlist


def port_attachment(netlist, library):
    wiring = wiring_of(netlist, library)
    terminal = (PORT, "scan_out")
    net = wiring.net_of(terminal)
    return wiring, cts.attach(wiring, terminal, net, wiring.behind(net)[0], dont_touch_of(netlist))


@pytest.mark.parametrize("net", ["scan_out", "source_qn"])
def test_string_before_a_bare_port_takes_over_its_driver(libraries, net):
    _, libs = libraries
    _, place = port_attachment(port_block(net), libs["slow"])
    assert (place.terminal, place.net, place.buffer, place.driver, place.reason) == \
        ((PORT, "scan_out"), net, None, ("source", "QN"), None)


@pytest.mark.parametrize("net, other_load, source_dont_touch, reason", [
    ("scan_out", True, False, cts.PORT_NET_SHARED),
    ("scan_out", False, True, cts.PORT_NET_SHARED),
    ("source_qn", True, False, None),
    ("source_qn", False, True, None),
])
def test_port_whose_net_cannot_be_split_moves_unless_the_net_bears_its_name(libraries, net, other_load,
                                                                            source_dont_touch, reason):
    _, libs = libraries
    _, place = port_attachment(port_block(net, other_load, source_dont_touch), libs["slow"])
    assert place.driver is None and place.reason == reason
    if reason is None:
        assert (place.terminal, place.net) == ((PORT, "scan_out"), net)


def test_route_string_before_a_bare_port_keeps_the_port_on_its_net(libraries):
    config, libs = libraries
    netlist = port_block()
    wiring, place = port_attachment(netlist, libs["slow"])
    link = route.RouteLink("chain0", cts.Stop("element", "source"), cts.Stop("port_out", "scan_out"),
                           (PORT, "scan_out"), "scan_out", place.net, [], driver=place.driver)
    link.before = {"shift_fast_hold_ps": -15.0, "shift_slow_setup_ps": 1000.0}
    si_load = libs["fast"].cell("SDFHx1_ASAP7_75t_R").pins["SI"].capacitance
    timing = {"functional_slow": {"pins": {}}, "functional_fast": {"pins": {}}}
    chooser = route.Chooser(config, netlist, libs, timing, lambda terminal: si_load)
    sites = route.Sites(netlist, libs["slow"], [], set(), set())
    route.plan([link], config, netlist, libs["slow"], chooser, sites, cts.Namer(netlist.instances), 0.0, 10.0)
    assert link.state == "fixed" and link.hold_cells

    dont_touch = dont_touch_of(netlist)
    changes, touched = route.change_list([link], netlist, libs["slow"], wiring, wiring.design,
                                         cts.Namer(list(netlist.instances) + list(netlist.nets)), dont_touch)
    first, last = link.hold_cells[0], link.hold_cells[-1]
    inner = link.new_nets[0]
    edits = [item for item in changes.items if not isinstance(item, (change_model.AddInstance, change_model.AddNet))]
    assert change_model.Disconnect("source", "QN") in edits
    assert change_model.Connect("source", "QN", inner) in edits
    assert change_model.Connect(first, "A", inner) in edits
    assert change_model.Connect(last, "Y", "scan_out") in edits
    assert not any(item.instance == PORT for item in edits)
    assert "findBTerm" not in change_model.format_tcl(changes, netlist)
    assert touched == {"scan_out", *link.new_nets}

    # the port's net keeps its name, its port and one driver, the string's last cell
    result = change_model.apply(changes, netlist)
    result.connect_terminals(libs["slow"])
    assert result.ports["scan_out"].net == "scan_out"
    assert result.nets["scan_out"].drivers == [(last, "Y")]
    assert result.nets["scan_out"].loads == [(PORT, "scan_out")]
    assert result.nets[inner].drivers == [("source", "QN")]


def test_cts_keeps_the_element_before_a_port_on_a_net_of_its_name_last(libraries):
    _, libs = libraries
    for net, pinned in (("scan_out", True), ("source_qn", False)):
        netlist = port_block(net)
        for name in ("a", "b"):
            netlist.instances[name] = Instance(name, "SDFHx1_ASAP7_75t_R", {"QN": f"{name}_qn"},
                                               location=(5.0, ROW), size=(1.08, ROW), status="PLACED")
        wiring = wiring_of(netlist, libs["slow"])
        reorder = cts.Reorder.__new__(cts.Reorder)
        reorder.wiring, reorder.design, reorder.netlist = wiring, wiring.design, netlist
        reorder.nets, reorder.dont_touch = {}, set()
        piece = SimpleNamespace(elements=["a", "b", "source"])
        slot = reorder.slot(None, piece, cts.Stop("port_in", "scan_in"), cts.Stop("port_out", "scan_out"))
        if pinned:
            assert (slot.elements, slot.tail) == (["a", "b"], ["source", ("port_out", "scan_out")])
        else:
            assert (slot.elements, slot.tail) == (["a", "b", "source"], [("port_out", "scan_out")])


def test_route_needs_a_scandef_unless_it_makes_no_edit(tmp_path, capsys):
    out = tmp_path / "out"
    assert cli.main(["route", "--config", str(CASES / "skewed.toml"), "--db", str(tmp_path / "x.odb"),
                     "--out", str(out)]) == 2
    assert "--scandef is required unless --no-edit is given" in capsys.readouterr().err
    assert not out.exists()
