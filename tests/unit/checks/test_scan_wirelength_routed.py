import json
import shutil

import pytest

from lulua_scan import cli, openroad

from check_cases import CASES

FULL = ("si", "q0", "h0", "h1", "b1", "q3", "so")
BRANCHED = ("q1", "q2")


@pytest.fixture(scope="module")
def measured(tmp_path_factory):
    """The links block placed and routed by OpenROAD, then measured."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("links")
    db = folder / "links.odb"
    openroad.run_tcl(CASES / "links.tcl", folder / "build.log", {"LULUA_TEST_ODB": db}, timeout=600, threads=2)
    report = folder / "measure.json"
    code = cli.main(["measure", "--config", str(CASES / "links.toml"), "--db", str(db), "--json", str(report)])
    assert code == 0
    routes = json.loads((folder / "measure.routes.json").read_text())
    lengths = {net["name"]: net["length"] / routes["dbu_per_micron"] for net in routes["nets"]}
    return json.loads(report.read_text()), lengths


def test_scan_only_nets_count_whole(measured):
    result, lengths = measured
    for name in FULL:
        assert result["net_wirelength_um"][name] == pytest.approx(lengths[name], abs=1e-3)


def test_nets_with_logic_count_only_their_scan_branch(measured):
    result, lengths = measured
    for name in BRANCHED:
        assert 0 < result["net_wirelength_um"][name] < 0.5 * lengths[name]


def test_totals(measured):
    result, _ = measured
    assert result["scan_nets"] == len(FULL) + len(BRANCHED)
    assert result["scan_wirelength_um"] == pytest.approx(sum(result["net_wirelength_um"].values()), abs=1e-2)
    assert result["chains"][0]["bits"] == 4
    assert result["chains"][0]["complete"]
    assert result["added_instances"] == 2
    assert result["added_area_um2"] == pytest.approx(2 * 0.05832, abs=1e-4)
