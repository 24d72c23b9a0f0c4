import json
from pathlib import Path

import pytest

from lulua_scan import scan
from lulua_scan.errors import InputError
from lulua_scan.netlist import from_design_json

CASES = Path(__file__).resolve().parents[2] / "cases" / "core"


def small(tmp_path=None, edit=None):
    if edit is None:
        return from_design_json(CASES / "small.json")
    facts = json.loads((CASES / "small.json").read_text())
    edit({item["name"]: item for item in facts["instances"]}, facts)
    path = tmp_path / "edited.json"
    path.write_text(json.dumps(facts))
    return from_design_json(path)


def test_groups_edges_and_polarity(library, small_config):
    design = scan.find_scan_design(small(), library, small_config)
    members = {name: sorted(group.elements) for name, group in design.groups.items()}
    assert members == {
        "clk_core_rise": ["core_q[0]", "core_q[1]", "core_q[2]", "core_q[3]", "core_q[4]", "sync_s1", "sync_s2"],
        "clk_eg_fall": ["eg_q[0]", "eg_q[1]", "eg_q[2]"],
        "clk_eg_rise": ["eg_q[3]", "eg_q[4]"],
    }
    assert design.group_order() == ["clk_eg_fall", "clk_core_rise", "clk_eg_rise"]
    inverted = design.elements["eg_q[2]"]
    assert (inverted.edge, inverted.effective_edge, inverted.leaf_net, inverted.leaf_polarity) == \
        ("rise", "fall", "eg_clk_n", 1)
    gated = design.elements["core_q[2]"]
    assert (gated.root_net, gated.leaf_net, gated.leaf_polarity) == ("core_clk", "core_gated", 0)
    assert design.elements["eg_q[0]"].effective_edge == "fall"
    assert [segment.stages for segment in design.segments] == [["sync_s1", "sync_s2"]]
    assert design.dont_touch == {"sync_s1", "sync_s2"}
    assert [(item.name, item.reason) for item in design.excluded] == [("plain_q", "output register without a scan form")]


def test_clock_muxes_of_kit_gates(library):
    netlist = small()
    netlist.connect_terminals(library)
    for net, port in (("core_clk", "clk_core"), ("eg_clk", "clk_eg")):
        trace = scan.trace_clock(netlist, library, net)
        root = scan.classify_root(netlist, library, trace, "scan_clk", "test_mode")
        assert (root.kind, root.functional_port) == ("mux", port)
    assert scan.net_polarity(netlist, library, "eg_clk_n") == 1
    assert scan.net_polarity(netlist, library, "core_gated") == 0


def test_mux_needs_test_mode_on_its_select(tmp_path, library):
    def edit(instances, facts):
        instances["core_mux_b"]["pins"]["B"] = "d_in"
        instances["tm_inv"]["pins"]["A"] = "d_in"
    netlist = small(tmp_path, edit)
    netlist.connect_terminals(library)
    trace = scan.trace_clock(netlist, library, "core_leaf")
    assert scan.classify_root(netlist, library, trace, "scan_clk", "test_mode").kind == "other"


def test_scan_clock_port_is_a_root(tmp_path, library, small_config):
    def edit(instances, facts):
        instances["eg_q[4]"]["pins"]["CLK"] = "scan_clk"
    design = scan.find_scan_design(small(tmp_path, edit), library, small_config)
    assert design.elements["eg_q[4]"].group == "scan_clk_rise"


def test_root_that_is_not_a_mux_is_input_error(tmp_path, library, small_config):
    def edit(instances, facts):
        instances["eg_q[3]"]["pins"]["CLK"] = "d_in"
    with pytest.raises(InputError, match="neither a clock mux nor the scan clock port"):
        scan.find_scan_design(small(tmp_path, edit), library, small_config)


def test_flop_without_scan_form_must_be_excluded(library, small_config):
    config = type(small_config)(**{**small_config.__dict__, "exclude": []})
    with pytest.raises(InputError, match="plain_q: sequential instance with no scan form"):
        scan.find_scan_design(small(), library, config)


def test_segment_through_an_inverter(tmp_path, library, small_config):
    def edit(instances, facts):
        instances["sync_s2"]["pins"]["D"] = "sync_mid"
        facts["instances"].append({"name": "sync_inv", "master": "INVx1_ASAP7_75t_R", "location": [11.5, 10.8],
                                   "size": [0.324, 0.27], "orient": "R0", "status": "PLACED", "dont_touch": False,
                                   "macro": False, "pins": {"A": "sync_qn1", "Y": "sync_mid"}})
        facts["nets"].append({"name": "sync_mid", "type": "SIGNAL", "dont_touch": False})
    design = scan.find_scan_design(small(tmp_path, edit), library, small_config)
    assert [segment.stages for segment in design.segments] == [["sync_s1", "sync_s2"]]


def test_unclocked_element_is_input_error(tmp_path, library, small_config):
    def edit(instances, facts):
        instances["core_q[1]"]["pins"]["CLK"] = None
    with pytest.raises(InputError, match="core_q\\[1\\]: clock pin is not connected"):
        scan.find_scan_design(small(tmp_path, edit), library, small_config)
