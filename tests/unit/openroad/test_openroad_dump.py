import json

import pytest

from lulua_scan import openroad
from lulua_scan.errors import InputError
from lulua_scan.netlist import from_design_json

pytestmark = pytest.mark.openroad

ODD_NAME = 'odd"name\\\\x'
FLOP_NAME = "u_core.state_q\\[0\\]"


@pytest.fixture(scope="module")
def facts_path(tiny_db, tmp_path_factory):
    return openroad.dump_design(tiny_db, tmp_path_factory.mktemp("dump") / "design.json")


@pytest.fixture(scope="module")
def facts(facts_path):
    return json.loads(facts_path.read_text(encoding="utf-8"))


def test_block_frame(facts):
    assert facts["top"] == "tiny"
    assert facts["dbu_per_micron"] == 1000
    assert facts["die"] == [0.0, 0.0, 24.0, 24.0]
    assert facts["core"][:2] == [1.08, 1.08]
    assert facts["site"] == {"width": 0.054, "height": 0.27}


def test_ports(facts):
    ports = {port["name"]: port for port in facts["ports"]}
    assert set(ports) == {"clk", "scan_en", "scan_in", "scan_out", "d[0]", "d[1]", "q", "spare_in"}
    assert ports["scan_out"]["direction"] == "output"
    assert ports["clk"]["direction"] == "input"
    assert ports["d[1]"]["net"] == "d[1]"
    assert ports["spare_in"]["location"] is None
    for name, port in ports.items():
        if name != "spare_in":
            x, y = port["location"]
            assert 0 <= x <= 24 and 0 <= y <= 24


def test_instances_match_def(facts, def_components):
    instances = {inst["name"]: inst for inst in facts["instances"]}
    assert set(instances) == set(def_components)
    for name, component in def_components.items():
        inst = instances[name]
        assert inst["master"] == component["master"]
        if "status" not in component:
            assert inst["location"] is None
            assert inst["status"] == "NONE"
            continue
        assert inst["location"] == [component["x"] / 1000, component["y"] / 1000]
        assert inst["orient"] == {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}[component["orient"]]
        assert inst["status"] == {"PLACED": "PLACED", "FIXED": "FIRM"}[component["status"]]


def test_names_kept_as_stored(facts):
    names = {inst["name"] for inst in facts["instances"]}
    assert ODD_NAME in names
    assert FLOP_NAME in names
    nets = {net["name"]: net for net in facts["nets"]}
    assert "n_mux\\[0\\]" in nets
    assert [name for name, net in nets.items() if net["dont_touch"]] == ["qn_second"]


def test_pins_flags_and_macro(facts):
    instances = {inst["name"]: inst for inst in facts["instances"]}
    flop = instances[FLOP_NAME]
    assert flop["pins"] == {"CLK": "clk_leaf", "D": "n_data", "SE": "scan_en", "SI": None, "QN": "qn_first"}
    assert flop["size"] == [1.35, 0.27]
    assert instances["sync_stage"]["dont_touch"] is True
    assert not any(inst["dont_touch"] for name, inst in instances.items() if name != "sync_stage")
    assert instances["spare_buffer"]["location"] is None
    assert instances["spare_buffer"]["pins"] == {"A": None, "Y": None}
    assert instances["ram"]["macro"] is True
    assert instances["ram"]["status"] == "FIRM"
    assert not instances["clock_buffer"]["macro"]
    assert all("VDD" not in inst["pins"] and "VSS" not in inst["pins"] for inst in instances.values())


def test_blockage_is_macro_with_halo(facts, def_components):
    # ram at (14, 8), 5.51 by 11.2 um, halo 1 um left, 0.27 um below, 2 um right, 0.54 um above
    assert facts["blockages"] == [[13.0, 7.73, 21.51, 19.74]]
    left, bottom, right, top = def_components["ram"]["halo"]
    x, y = def_components["ram"]["x"], def_components["ram"]["y"]
    assert facts["blockages"][0] == [(x - left) / 1000, (y - bottom) / 1000,
                                     (x + 5510 + right) / 1000, (y + 11200 + top) / 1000]


def test_facts_load_into_netlist(facts_path):
    netlist = from_design_json(facts_path)
    assert netlist.instances[ODD_NAME].pins["QN"] == "qn_second"
    assert netlist.ports["scan_in"].net == "scan_in"
    assert netlist.nets["hand_wire"].type == "SIGNAL"


def test_missing_database_is_input_error(tmp_path):
    with pytest.raises(InputError):
        openroad.dump_design(tmp_path / "absent.odb", tmp_path / "design.json")
    assert not (tmp_path / "design.json").exists()


def test_unreadable_database_fails_and_writes_nothing(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_bytes(b"not a database\n")
    with pytest.raises(RuntimeError):
        openroad.dump_design(broken, tmp_path / "design.json")
    assert not (tmp_path / "design.json").exists()
    assert not (tmp_path / "design.json.partial").exists()


def test_session_past_its_time_out_fails(tmp_path):
    script = tmp_path / "slow.tcl"
    script.write_text("after 20000\n")
    with pytest.raises(RuntimeError, match="timed out after 1 s"):
        openroad.run_tcl(script, tmp_path / "slow.log", timeout=1)


def test_error_line_fails_a_session_that_exits_cleanly(tmp_path):
    script = tmp_path / "caught.tcl"
    script.write_text('puts "\\[ERROR STA-0001\\] caught by the script"\n')
    with pytest.raises(RuntimeError, match="STA-0001"):
        openroad.run_tcl(script, tmp_path / "caught.log")
