import json
import math
import shutil
import sys

import pytest

from lulua_scan import cli, cts, openroad
from lulua_scan.netlist import PORT, Netlist, Port, from_design_json

from cts_cases import ROOT

ROUTE_CASES = ROOT / "tests" / "cases" / "routestage"
sys.path.insert(0, str(ROUTE_CASES))
from make_routed import build_linked, dont_touch_edits  # noqa: E402

ENTRY = "u_sync.stage\\[0\\]/SI"
INSIDE = "u_sync.stage\\[1\\]/SI"
EXIT = "r1/SI"
BUFFERS = {ENTRY: "lulua_sync0_entry", INSIDE: "lulua_sync0_link1", EXIT: "lulua_sync0_exit"}
STAGES = ("u_sync.stage\\[0\\]", "u_sync.stage\\[1\\]")


@pytest.fixture(scope="module")
def linked(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return build_linked(tmp_path_factory.mktemp("linked"))


@pytest.fixture(scope="module")
def staged(linked, tmp_path_factory):
    out = tmp_path_factory.mktemp("linked_cts") / "out"
    code = cli.main(["cts", "--config", str(linked["config"]), "--db", str(linked["placed"]),
                     "--scandef", str(linked["scandef"]), "--out", str(out)])
    assert code == 0
    return out


@pytest.mark.openroad
def test_cts_closes_synchronizer_latch_and_port_links(staged, linked, tmp_path):
    report = json.loads((staged / "report.json").read_text())
    links = {link["sink"]: link for link in report["links"]}
    latch = next(link for link in report["links"] if "lockup" in link["sink"])
    port = next(link for link in report["links"] if link["sink"] == "scan_out[0]")
    for link in (links[ENTRY], links[INSIDE], links[EXIT], latch, port):
        assert link["slacks"]["shift_fast_hold_predicted_ps"] < -8.0, link
        assert link["state"] == "fixed", link
        assert link["slacks"]["shift_fast_hold_predicted_with_cells_ps"] >= 0, link
        assert any(name.startswith("lulua_cts_hold") for name in link["cells"]), link
    for sink, buffer in BUFFERS.items():
        cells = links[sink]["cells"]
        assert buffer in cells and cells.index(buffer) < min(cells.index(name) for name in cells
                                                                if name.startswith("lulua_cts_hold"))

    text = (staged / "changes.tcl").read_text()
    placed = from_design_json(openroad.dump_design(linked["placed"], tmp_path / "placed.json"))
    assert dont_touch_edits(text, placed) == []
    assert "swapMaster" not in text and text.rstrip().endswith("detailed_placement")
    result = from_design_json(openroad.dump_design(staged / "result.odb", tmp_path / "result.json"))

    # each buffer now drives its string, whose last cell drives the buffer's former net
    for sink, buffer in BUFFERS.items():
        net = placed.instances[buffer].pins["Y"]
        string = [name for name in links[sink]["cells"] if name.startswith("lulua_cts_hold")]
        assert result.instances[buffer].pins["Y"] == result.instances[string[0]].pins["A"]
        assert result.instances[string[-1]].pins["Y"] == net
        assert result.instances[buffer].master == placed.instances[buffer].master
    # the port keeps its net, and its string takes over the pin that drove it
    port_net = placed.ports["scan_out[0]"].net
    string = [name for name in port["cells"] if name.startswith("lulua_cts_hold")]
    assert result.ports["scan_out[0]"].net == port_net
    assert result.instances[string[-1]].pins["Y"] == port_net
    assert result.instances["r1"].pins["QN"] == result.instances[string[0]].pins["A"] != port_net
    for name in STAGES:
        assert result.instances[name].pins == placed.instances[name].pins
        for cell in (item for key, item in result.instances.items() if key.startswith("lulua_cts_hold")):
            assert gap(cell, result.instances[name]) >= cts.DONT_TOUCH_CLEARANCE_UM - 1e-6, (cell.name, name)
    assert cli.main(["check", "--config", str(linked["config"]), "--netlist", str(staged / "result.v"),
                     "--scandef", str(staged / "scan.def")]) == 0


def gap(first, second):
    (x0, y0), (w0, h0) = first.location, first.size
    (x1, y1), (w1, h1) = second.location, second.size
    return math.hypot(max(0.0, x1 - (x0 + w0), x0 - (x1 + w1)), max(0.0, y1 - (y0 + h0), y0 - (y1 + h1)))


def test_string_before_a_new_latch_or_a_bare_port_is_placed(libraries):
    library = libraries["slow"]
    netlist = Netlist("block", core=(1.08, 1.08, 18.9, 18.9), site={"width": 0.054, "height": 0.27})
    netlist.ports["scan_out"] = Port("scan_out", "output", "n", (0.0, 7.0))
    masters = ["HB1xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]

    # a latch made at this stage is not in the netlist yet, only in the anchors
    points = cts._string_points(netlist, library, ("lulua_chain0_cts_lockup0", "D"), masters,
                                {"lulua_chain0_cts_lockup0": (6.0, 4.32)})
    assert [point[1] for point in points] == [4.32, 4.32] and points[-1][0] < 6.0 and points[0][0] < points[-1][0]

    points = cts._string_points(netlist, library, (PORT, "scan_out"), masters, {})
    assert all(point[0] >= 1.08 - 1e-9 for point in points) and points[0][0] < points[1][0]
    assert abs((points[0][1] - 1.08) / 0.27 - round((points[0][1] - 1.08) / 0.27)) < 1e-6
    assert abs(points[0][1] + 0.135 - 7.0) <= 0.27

    netlist.ports["scan_out"].location = None
    assert cts._string_points(netlist, library, (PORT, "scan_out"), masters, {}) is None
