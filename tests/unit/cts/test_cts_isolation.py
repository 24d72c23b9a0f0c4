import json
from pathlib import Path
from types import SimpleNamespace

import pytest

from lulua_scan import changes as change_model
from lulua_scan import check, cli, cts, route
from lulua_scan import config as config_model
from lulua_scan import scandef as scandef_model
from lulua_scan.errors import InputError
from lulua_scan.netlist import PORT, Instance, Netlist, from_design_json

from cts_cases import facts_of, small_config_text, synthetic_timing

ROW = 0.27


def config_with(tmp_path, limit=None, fraction=1.0):
    text = f"added_area_fraction = {fraction}\n"
    if limit is not None:
        text += f"\n[cts]\nisolate_link_um = {limit}\n"
    path = tmp_path / f"isolate_{limit}_{fraction}.toml"
    path.write_text(small_config_text(text))
    return path, config_model.load(path)


def stage(facts, scan_def, config, libraries):
    netlist = from_design_json(facts)
    timing = json.loads(Path(facts).read_text())["timing"]
    result = cts.reorder(netlist, libraries["slow"], libraries["fast"], config, scandef_model.read(scan_def), timing)
    return netlist, result


def keep_order(monkeypatch):
    monkeypatch.setattr(cts.Reorder, "optimize", lambda self, slots=None: None)
    monkeypatch.setattr(cts.Reorder, "swap", lambda self: (0, []))


def connects(result, instance=None, net=None):
    return [(item.instance, item.pin, item.net) for item in result.changes.items
            if isinstance(item, change_model.Connect)
            and (instance is None or item.instance == instance) and (net is None or item.net == net)]


def added(result, name):
    return next(item for item in result.changes.items
                if isinstance(item, change_model.AddInstance) and item.name == name)


def isolated(result):
    return {record.isolation.name: record for record in result.isolation["buffers"]}


# the rule on the small block

def test_long_link_from_a_functional_net_is_isolated_beside_its_source(timed_facts, stitched, tmp_path, libraries):
    path, config = config_with(tmp_path)
    assert config.isolate_link_um == 20.0
    netlist, result = stage(timed_facts(), stitched[1], config, libraries)

    # eg_q[4] drives plain_q as well as the 29 um link to scan_out[1]
    buffers = isolated(result)
    assert list(buffers) == ["lulua_chain1_iso8"]
    record = buffers["lulua_chain1_iso8"]
    assert (record.source.name, record.sink.name) == ("eg_q[4]", "scan_out[1]")
    assert record.isolation.source_net == "eg_qn4" and record.isolation.functional == ["plain_q/D"]
    assert record.isolation.length == pytest.approx(record.length) and record.length > 20.0
    assert record.cells[0] == "lulua_chain1_iso8"

    source = netlist.instances["eg_q[4]"]
    item = added(result, "lulua_chain1_iso8")
    assert item.master == config.link_buffer
    assert (item.x, item.y) == (round((source.location[0] + source.size[0]) * 1000), round(source.location[1] * 1000))
    assert connects(result, "lulua_chain1_iso8") == [("lulua_chain1_iso8", "A", "eg_qn4"),
                                                     ("lulua_chain1_iso8", "Y", "lulua_chain1_iso8_y")]
    assert connects(result, PORT) == [(PORT, "scan_out[1]", "lulua_chain1_iso8_y")]

    # links at or below the limit keep their net
    short = [link for link in result.links if link.isolation is None and link.source.kind == "element"]
    assert short and all(link.length <= 20.0 for link in short)
    assert result.isolation["left"] == []


def test_isolated_result_traces_and_passes_the_structure_check(timed_facts, stitched, tmp_path, libraries):
    _, config = config_with(tmp_path, 3.0)
    netlist, result = stage(timed_facts(), stitched[1], config, libraries)
    assert len(result.isolation["buffers"]) > 3
    changed = change_model.apply(result.changes, netlist)
    changed.connect_terminals(libraries["slow"])
    _, faults, _ = check.check_chains(changed, libraries["slow"], config, result.scandef)
    assert [fault.line() for fault in faults] == []
    base = from_design_json(stitched[0])
    base.connect_terminals(libraries["slow"])
    faults, count, _ = check.check_structure(changed, base, libraries["slow"], config)
    assert [fault.line() for fault in faults] == []
    assert count >= len(result.isolation["buffers"])

    # a functional load put behind an isolation buffer is caught
    record = result.isolation["buffers"][0]
    instance, pin = record.isolation.functional[0].rsplit("/", 1)
    changed.instances[instance].pins[pin] = record.isolation.net
    changed.connect_terminals(libraries["slow"])
    faults, _, _ = check.check_structure(changed, base, libraries["slow"], config)
    lines = [fault.line() for fault in faults]
    assert any(record.isolation.name in line and f"{instance}/{pin}" in line for line in lines), lines


def test_every_isolated_link_is_above_the_limit_with_a_functional_load(timed_facts, stitched, tmp_path, libraries):
    counts = {}
    for limit in (100.0, 20.0, 3.0, 0.0):
        _, config = config_with(tmp_path, limit)
        netlist, result = stage(timed_facts(), stitched[1], config, libraries)
        netlist.connect_terminals(libraries["slow"])
        wiring = cts.Wiring(netlist, libraries["slow"], result.design, config.prefix)
        for record in result.isolation["buffers"]:
            assert record.isolation.length > limit
            assert record.source.kind == "element"
            loads = netlist.nets[record.isolation.source_net].loads
            assert record.isolation.functional == [cts._terminal_name(load) for load in loads
                                                   if not cts.scan_load(wiring, load, config.scan_out)]
            assert record.isolation.functional
        counts[limit] = len(result.isolation["buffers"])
    assert counts[100.0] == 0 and counts[20.0] == 1 and counts[3.0] > counts[20.0] and counts[0.0] >= counts[3.0]


def test_entry_link_isolation_drives_the_entry_buffer(timed_facts, stitched, tmp_path, libraries, monkeypatch):
    keep_order(monkeypatch)
    _, config = config_with(tmp_path, 3.0)
    _, result = stage(timed_facts(), stitched[1], config, libraries)
    record = next(record for record in result.isolation["buffers"] if "lulua_sync0_entry" in record.cells)
    assert record.cells[:2] == [record.isolation.name, "lulua_sync0_entry"]
    assert record.isolation.load == ("lulua_sync0_entry", "A")
    assert ("lulua_sync0_entry", "A", record.isolation.net) in connects(result)


def test_links_that_cannot_take_a_buffer_are_left_with_their_reason(stitched, small_config, libraries, tmp_path,
                                                                    monkeypatch):
    keep_order(monkeypatch)
    _, config = config_with(tmp_path, 1.0)

    # a dont-touch sink with no link buffer, as another stitcher leaves it
    data = json.loads(Path(stitched[0]).read_text())
    for item in data["instances"]:
        if item["name"] == "core_q[1]":
            item["dont_touch"] = True
    facts = tmp_path / "held.json"
    facts.write_text(json.dumps(data))
    data["timing"] = synthetic_timing(from_design_json(facts), libraries["slow"], config, stitched[1])
    facts.write_text(json.dumps(data))

    _, result = stage(facts, stitched[1], config, libraries)
    left = {(record.source.name, record.sink.name): reason for record, _, reason in result.isolation["left"]}
    assert left[("sync_s1", "sync_s2")] == "source net is dont-touch"
    assert left[("core_q[0]", "core_q[1]")] == "sink is dont-touch"
    assert not any(record.sink.name == "core_q[1]" for record in result.isolation["buffers"])


def test_area_cap_leaves_out_the_shortest_links(timed_facts, stitched, tmp_path, libraries, monkeypatch):
    keep_order(monkeypatch)
    _, config = config_with(tmp_path, 3.0)
    _, free = stage(timed_facts(), stitched[1], config, libraries)
    lengths = sorted((record.isolation.length for record in free.isolation["buffers"]), reverse=True)
    assert len(lengths) > 2 and lengths[0] > lengths[1]

    # room for one buffer and a half above what the input already holds
    area = libraries["slow"].cell(config.link_buffer).area
    real = cts._areas
    monkeypatch.setattr(cts, "_areas", lambda netlist, library, prefix: (real(netlist, library, prefix)[1] + 1.5 * area,
                                                                        real(netlist, library, prefix)[1]))
    _, capped = stage(timed_facts(), stitched[1], config, libraries)
    assert [record.isolation.length for record in capped.isolation["buffers"]] == [lengths[0]]
    assert [length for _, length, _ in capped.isolation["left"]] == lengths[1:]
    assert {reason for _, _, reason in capped.isolation["left"]} == {"added-area cap reached"}
    assert capped.isolation["area_um2"] == pytest.approx(area)


def test_isolated_link_takes_its_hold_cells_behind_the_buffer(timed_facts, stitched, tmp_path, libraries,
                                                              monkeypatch):
    keep_order(monkeypatch)
    monkeypatch.setattr(cts, "HOLD_CELL_PENALTY_UM", 0.0)
    latency = {"core_leaf": 100.0, "core_gated": 160.0, "eg_clk": 100.0, "eg_clk_n": 100.0}
    _, plain_config = config_with(tmp_path, 100.0)
    _, plain = stage(timed_facts(latency), stitched[1], plain_config, libraries)
    _, config = config_with(tmp_path, 3.0)
    _, result = stage(timed_facts(latency), stitched[1], config, libraries)

    # core_q[2] sits behind a clock gate that is 60 ps late
    record = next(link for link in result.links if link.sink.name == "core_q[2]")
    before = next(link for link in plain.links if link.sink.name == "core_q[2]")
    assert record.isolation is not None and record.hold_cells
    delay = result.isolation["delay_ps"]
    assert delay > 0
    assert record.predicted == pytest.approx(before.predicted + delay)
    assert record.cells == [record.isolation.name] + record.hold_cells

    source_net = record.isolation.source_net
    assert [item[0] for item in connects(result, net=source_net)] == [record.isolation.name]
    assert (record.hold_cells[0], "A", record.isolation.net) in connects(result)
    last = connects(result, record.hold_cells[-1])[-1]
    assert ("core_q[2]", "SI", last[2]) in connects(result)


def test_second_run_keeps_the_isolation_buffer_with_its_source(timed_facts, stitched, tmp_path, libraries):
    _, config = config_with(tmp_path)
    netlist, first = stage(timed_facts(), stitched[1], config, libraries)
    changed = change_model.apply(first.changes, netlist)
    facts = tmp_path / "first.json"
    data = facts_of(changed)
    facts.write_text(json.dumps(data))
    scan_def = tmp_path / "first.def"
    scan_def.write_text(scandef_model.format_scandef(first.scandef))
    data["timing"] = synthetic_timing(from_design_json(facts), libraries["slow"], config, scan_def)
    facts.write_text(json.dumps(data))

    _, second = stage(facts, scan_def, config, libraries)
    assert second.isolation["buffers"] == [] and second.isolation["left"] == []
    assert not any(isinstance(item, (change_model.MoveInstance, change_model.RemoveInstance))
                   and item.name == "lulua_chain1_iso8" for item in second.changes.items)
    record = next(link for link in second.links if link.source.name == "eg_q[4]")
    assert record.cells[0] == "lulua_chain1_iso8"


def test_report_lists_each_isolation_buffer(timed_facts, stitched, tmp_path, capsys):
    path, _ = config_with(tmp_path)
    out = tmp_path / "cts"
    code = cli.main(["cts", "--config", str(path), "--facts", str(timed_facts()), "--scandef", str(stitched[1]),
                     "--out", str(out)])
    assert code == 0, capsys.readouterr().err
    report = json.loads((out / "report.json").read_text())
    section = report["isolation"]
    assert (section["limit_um"], section["master"], section["count"]) == (20.0, "BUFx2_ASAP7_75t_R", 1)
    assert section["buffers"] == [{
        "name": "lulua_chain1_iso8", "chain": "chain1", "source": "eg_q[4]/QN", "sink": "scan_out[1]",
        "length_um": pytest.approx(29.16, abs=0.01), "net": "eg_qn4", "functional_loads": ["plain_q/D"],
    }]
    assert section["area_um2"] == pytest.approx(0.0729)
    link = next(item for item in report["links"] if item["sink"] == "scan_out[1]")
    assert link["cells"][0] == "lulua_chain1_iso8"
    text = (out / "report.txt").read_text()
    assert "Isolation of links above 20.0 um" in text and "lulua_chain1_iso8" in text


def test_negative_limit_is_bad_input(tmp_path):
    path = tmp_path / "negative.toml"
    path.write_text(small_config_text("\n[cts]\nisolate_link_um = -1.0\n"))
    with pytest.raises(InputError, match="cts.isolate_link_um must be a number of at least 0"):
        config_model.load(path)


# the hold prediction

def test_prediction_drops_the_link_wire_from_the_source_and_adds_the_buffer():
    model = cts.HoldModel(None, None, {"fast": {}}, 10.0)
    model.per_um = 0.2
    source = cts.Endpoint("element", (0.0, 0.0), (0.0, 0.0), arrival=130.0, latency=100.0, branch=2.0, load=0.4)
    sink = cts.Endpoint("fixed", (30.0, 0.0), (30.0, 0.0), hold=100.0)
    assert model.slack(source, sink) == pytest.approx(130.0 + 6.0 + 0.4 * 28.0 - 100.0)
    assert model.slack(source, sink, isolated=((0.5, 0.0), 17.0)) == pytest.approx(130.0 + 6.0 - 0.4 * 1.5 + 17.0
                                                                                   - 100.0)


# later stages

def buffered_block(buffer):
    """source QN -> buffer -> hold cell -> sink SI, with a functional load
    on the source net."""
    netlist = Netlist("block", core=(0.0, 0.0, 40.0, 2.7), site={"width": 0.054, "height": ROW})
    netlist.instances["source"] = Instance("source", "SDFHx1_ASAP7_75t_R", {"QN": "source_qn"},
                                           location=(1.0, ROW), size=(1.08, ROW), status="PLACED")
    netlist.instances["logic"] = Instance("logic", "INVx1_ASAP7_75t_R", {"A": "source_qn", "Y": "logic_y"},
                                          location=(2.3, ROW), size=(0.27, ROW), status="PLACED")
    netlist.instances[buffer] = Instance(buffer, "BUFx2_ASAP7_75t_R", {"A": "source_qn", "Y": "iso_y"},
                                         location=(2.08, ROW), size=(0.27, ROW), status="PLACED")
    netlist.instances["lulua_cts_hold0"] = Instance("lulua_cts_hold0", "HB1xp67_ASAP7_75t_R",
                                                    {"A": "iso_y", "Y": "hold_y"},
                                                    location=(30.0, ROW), size=(0.27, ROW), status="PLACED")
    netlist.instances["sink"] = Instance("sink", "SDFHx1_ASAP7_75t_R", {"SI": "hold_y"},
                                         location=(31.0, ROW), size=(1.08, ROW), status="PLACED")
    return netlist


def block_wiring(netlist, library):
    netlist.connect_terminals(library)
    design = SimpleNamespace(dont_touch=set(), segments=[], elements={})
    return cts.Wiring(netlist, library, design, "lulua_")


@pytest.mark.parametrize("name", ["lulua_chain0_iso3", "lulua_chain0_iso3_1"])
def test_route_stage_takes_an_isolation_buffer_for_a_link_buffer(libraries, name):
    netlist = buffered_block(name)
    wiring = block_wiring(netlist, libraries["slow"])
    assert wiring.link_buffer(name) and wiring.isolation_buffer(name)
    assert not wiring.link_buffer("lulua_cts_hold0") and not wiring.isolation_buffer("lulua_cts_hold0")

    cells, _ = wiring.behind("hold_y")
    place = cts.attach(wiring, ("sink", "SI"), "hold_y", cells, set())
    assert (place.buffer, place.net, place.reason) == (name, "iso_y", None)

    # a route string goes between the buffer and the cts string, off the source net
    link = route.RouteLink("chain0", cts.Stop("element", "source"), cts.Stop("element", "sink"), ("sink", "SI"),
                           "sink/SI", place.net, [name, "lulua_cts_hold0"], buffer=place.buffer)
    link.hold_cells, link.masters, link.locations = ["lulua_route_hold0"], ["HB1xp67_ASAP7_75t_R"], [(2.4, ROW, "R0")]
    changes, touched = route.change_list([link], netlist, libraries["slow"], wiring, wiring.design,
                                         cts.Namer(list(netlist.instances) + list(netlist.nets)), set())
    made = [(item.instance, item.pin, item.net) for item in changes.items if isinstance(item, change_model.Connect)]
    assert made == [(name, "Y", "lulua_route_hold0_a"), ("lulua_route_hold0", "A", "lulua_route_hold0_a"),
                    ("lulua_route_hold0", "Y", "iso_y")]
    assert "source_qn" not in touched


def test_reorder_does_not_move_an_isolation_buffer_after_its_new_sink(libraries):
    netlist = buffered_block("lulua_chain0_iso3")
    netlist.instances["other"] = Instance("other", "SDFHx1_ASAP7_75t_R", {"SI": "other_si"},
                                          location=(20.0, 2 * ROW), size=(1.08, ROW), status="PLACED")
    wiring = block_wiring(netlist, libraries["slow"])
    nets = {("element", "source"): "hold_y"}
    record = cts.LinkRecord("chain0", cts.Stop("element", "source"), cts.Stop("element", "other"), ("other", "SI"),
                            [], 0.0, 0.0)
    places = {id(record): cts.Attachment(("other", "SI"), "iso_y", "lulua_chain0_iso3")}
    changes = change_model.ChangeList("cts")
    cts.follow_sinks([record], places, wiring, nets, libraries["slow"], {}, changes)
    assert changes.items == []
