import json
import shutil

import pytest

from lulua_scan import cli, cts, openroad
from lulua_scan import config as config_model
from lulua_scan import scandef as scandef_model
from lulua_scan.netlist import from_design_json
from lulua_scan.place import _load_libraries
from lulua_scan.scan import find_scan_design

from cts_cases import CASES, ROOT

pytestmark = pytest.mark.openroad


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    """The skewed block built from tests/cases/cts, stitched by the place
    stage."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("skewed")
    db = folder / "skewed.odb"
    openroad.run_tcl(CASES / "build.tcl", folder / "build.log", {"LULUA_TEST_ODB": db}, timeout=600)
    code = cli.main(["place", "--config", str(CASES / "skewed.toml"), "--db", str(db), "--out", str(folder / "place")])
    assert code == 0
    return folder / "place"


def config_with(tmp_path, sdc=None, extra=""):
    text = (CASES / "skewed.toml").read_text()
    if sdc is not None:
        text = text.replace('shift = "tests/cases/cts/skewed_shift.sdc"', f'shift = "{sdc}"')
    path = tmp_path / "skewed.toml"
    path.write_text(text + extra)
    return path


def run_cts(capsys, config, placed, out):
    code = cli.main(["cts", "--config", str(config), "--db", str(placed / "result.odb"),
                     "--scandef", str(placed / "scan.def"), "--out", str(out)])
    return code, capsys.readouterr().err


def test_cts_reorders_a_skewed_block(placed, tmp_path, capsys, monkeypatch):
    monkeypatch.chdir(ROOT)
    out = tmp_path / "cts"
    code, err = run_cts(capsys, CASES / "skewed.toml", placed, out)
    assert code == 0, err
    report = json.loads((out / "report.json").read_text())
    hold = report["hold"]
    assert hold["input_order"]["below_zero"] > 0
    assert hold["reordered"]["below_zero"] < hold["input_order"]["below_zero"]
    assert [chain["bits"] for chain in report["chains"]] == [8, 8]
    for name in ("timing_fast.json", "timing_slow.json", "result.odb", "result.v"):
        assert (out / name).is_file()
    assert cli.main(["check", "--config", str(CASES / "skewed.toml"), "--netlist", str(out / "result.v"),
                     "--scandef", str(out / "scan.def")]) == 0


def test_cts_session_reports_every_request(placed, tmp_path, capsys, monkeypatch):
    monkeypatch.chdir(ROOT)
    out = tmp_path / "cts"
    code, err = run_cts(capsys, CASES / "skewed.toml", placed, out)
    assert code == 0, err
    requests = (out / "timing_requests.txt").read_text().splitlines()
    for corner in ("fast", "slow"):
        timing = json.loads((out / f"timing_{corner}.json").read_text())
        assert timing["corner"] == corner and timing["unclocked"] == []
        counted = sum(len(timing[key]) for key in ("clock_pins", "nodes", "sources", "sinks"))
        assert counted == len(requests)
        assert all(value is not None for value in timing["clock_pins"].values())
    fast = json.loads((out / "timing_fast.json").read_text())
    slow = json.loads((out / "timing_slow.json").read_text())
    # the late leaf is two delay cells behind the early one
    early = fast["clock_pins"]["u_shift.stage\\[0\\]/CLK"]
    late = fast["clock_pins"]["u_shift.stage\\[1\\]/CLK"]
    assert late[0] > early[0] + 40.0 and early[1] > early[0]
    assert slow["clock_pins"]["u_shift.stage\\[0\\]/CLK"][0] > early[0]


def test_cts_gated_clock_fails_the_stage(placed, tmp_path, capsys, monkeypatch):
    monkeypatch.chdir(ROOT)
    config = config_with(tmp_path, "tests/cases/cts/skewed_shift_gated.sdc")
    code, err = run_cts(capsys, config, placed, tmp_path / "cts")
    assert code == 2
    assert err.count("\n") == 1 and "unclocked" in err, err
    assert not (tmp_path / "cts" / "result.odb").exists()


def test_cts_hold_cells_are_legalized_and_timed(placed, tmp_path, capsys, monkeypatch):
    # with no hold term in the cost, the place order is kept and every
    # failing link takes hold cells
    monkeypatch.chdir(ROOT)
    monkeypatch.setattr(cts, "HOLD_CELL_PENALTY_UM", 0.0)
    config = config_with(tmp_path, extra="added_area_fraction = 1.0\n")
    out = tmp_path / "cts"
    code, err = run_cts(capsys, config, placed, out)
    assert code == 0, err
    report = json.loads((out / "report.json").read_text())
    fixed = [link for link in report["links"] if link["state"] == "fixed"]
    assert fixed and report["hold"]["hold_cells"] >= len(fixed)
    assert "detailed_placement" in (out / "changes.tcl").read_text()
    assert cli.main(["check", "--config", str(config), "--netlist", str(out / "result.v"),
                     "--scandef", str(out / "scan.def")]) == 0

    script = tmp_path / "placement.tcl"
    script.write_text("read_db $::env(LULUA_INPUT_DB)\ncheck_placement -verbose\n")
    openroad.run_tcl(script, tmp_path / "placement.log", {"LULUA_INPUT_DB": out / "result.odb"})

    # a fresh session on the result times every fixed link within the
    # estimation error of its prediction
    configuration = config_model.load(config)
    libraries = _load_libraries(configuration)
    facts = openroad.dump_design(out / "result.odb", tmp_path / "after.json")
    netlist = from_design_json(facts)
    netlist.connect_terminals(libraries["slow"])
    design = find_scan_design(netlist, libraries["slow"], configuration)
    chains = cts.build_chains(scandef_model.read(out / "scan.def"), design, netlist, libraries["slow"], configuration)
    wiring = cts.Wiring(netlist, libraries["slow"], design)
    nets = cts.scan_nets(chains, wiring)
    requests = cts.timing_requests(chains, design, netlist, libraries["slow"], wiring, nets)
    timing = cts.run_sessions(out / "result.odb", configuration, libraries, requests, tmp_path / "after")
    for link in fixed:
        predicted = link["slacks"]["shift_fast_hold_predicted_with_cells_ps"]
        timed = timing["fast"]["sinks"][link["sink"]]["hold"]
        assert abs(timed - predicted) <= configuration.estimation_error_ps, link
