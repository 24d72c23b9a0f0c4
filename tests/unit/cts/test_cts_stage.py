import json
from pathlib import Path

import pytest

from lulua_scan import changes as change_model
from lulua_scan import check, cli, cts
from lulua_scan import scandef as scandef_model
from lulua_scan.netlist import from_design_json

from cts_cases import small_config_text


def run_cts(capsys, facts, scan_def, config, out):
    code = cli.main(["cts", "--config", str(config), "--facts", str(facts), "--scandef", str(scan_def),
                     "--out", str(out)])
    return code, capsys.readouterr().err


def stage(facts, scan_def, config, libraries):
    netlist = from_design_json(facts)
    timing = json.loads(Path(facts).read_text())["timing"]
    result = cts.reorder(netlist, libraries["slow"], libraries["fast"], config, scandef_model.read(scan_def), timing)
    return netlist, result


def traced_faults(netlist, result, libraries, config):
    changed = change_model.apply(result.changes, netlist)
    changed.connect_terminals(libraries["slow"])
    _, faults, _ = check.check_chains(changed, libraries["slow"], config, result.scandef)
    return [fault.line() for fault in faults]


@pytest.fixture
def config_file(tmp_path):
    path = tmp_path / "small_cts.toml"
    path.write_text(small_config_text("added_area_fraction = 1.0\n"))
    return path


def test_cts_facts_run_writes_every_output(timed_facts, stitched, config_file, tmp_path, capsys):
    out = tmp_path / "cts"
    code, err = run_cts(capsys, timed_facts(), stitched[1], config_file, out)
    assert code == 0, err
    for name in ("scan.def", "changes.tcl", "report.json", "report.txt"):
        assert (out / name).is_file()
    assert not (out / "result.odb").exists() and not (out / "result.v").exists()
    report = json.loads((out / "report.json").read_text())
    assert report["stage"] == "cts"
    assert [chain["bits"] for chain in report["chains"]] == [6, 6]
    assert len(report["links"]) == 16
    for link in report["links"]:
        assert "shift_fast_hold_predicted_ps" in link["slacks"]
        assert link["state"] in ("ok", "fixed", "failing")
        assert (link["reason"] is None) == (link["state"] != "failing")
    assert "Shift hold (fast corner, predicted)" in (out / "report.txt").read_text()
    text = (out / "scan.def").read_text()
    assert scandef_model.format_scandef(scandef_model.parse(text)) == text


def test_cts_result_traces_as_its_scandef(timed_facts, stitched, small_config, libraries):
    netlist, result = stage(timed_facts(), stitched[1], small_config, libraries)
    assert traced_faults(netlist, result, libraries, small_config) == []
    before = scandef_model.read(stitched[1])
    for old, new in zip(before.pieces, result.scandef.pieces):
        assert old.name == new.name and old.partition == new.partition
        assert [entry.instance for entry in old.ordered] == [entry.instance for entry in new.ordered]
        assert sorted(entry.instance for entry in old.floating) == sorted(entry.instance for entry in new.floating) \
            or len(old.floating) == len(new.floating)


def test_cts_skewed_leaf_is_ordered_late_first(timed_facts, stitched, small_config, libraries):
    # core_q[2] sits behind a clock gate that is 60 ps late
    latency = {"core_leaf": 100.0, "core_gated": 160.0, "eg_clk": 100.0, "eg_clk_n": 100.0}
    netlist, result = stage(timed_facts(latency), stitched[1], small_config, libraries)
    assert result.summary["input_order"]["below_zero"] > 0
    assert result.summary["reordered"]["below_zero"] < result.summary["input_order"]["below_zero"]
    assert traced_faults(netlist, result, libraries, small_config) == []


def test_cts_hold_cells_cover_the_deficit(timed_facts, stitched, small_config, libraries, monkeypatch):
    monkeypatch.setattr(cts, "HOLD_CELL_PENALTY_UM", 0.0)
    monkeypatch.setattr(cts.Reorder, "optimize", lambda self, slots=None: None)
    monkeypatch.setattr(cts.Reorder, "swap", lambda self: (0, []))
    latency = {"core_leaf": 100.0, "core_gated": 160.0, "eg_clk": 100.0, "eg_clk_n": 100.0}
    netlist, result = stage(timed_facts(latency), stitched[1], small_config, libraries)
    fixed = [link for link in result.links if link.state == "fixed"]
    assert fixed
    for link in fixed:
        assert link.predicted < -small_config.estimation_error_ps
        assert link.predicted + link.hold_delay >= 0
        assert link.hold_cells and all(name.startswith("lulua_cts_hold") for name in link.hold_cells)
    assert "detailed_placement" in cts.format_changes(result.changes, netlist)
    assert traced_faults(netlist, result, libraries, small_config) == []


def test_cts_latch_is_recreated_on_the_new_source_leaf(timed_facts, stitched, small_config, libraries, monkeypatch):
    # eg_q[2] is an SDFH on the inverted egress leaf, so a latch behind it
    # must be transparent on a high pin to be open while the mux output is low
    def last_is_inverted(self, slots=None):
        for slot in self.slots:
            if slot.piece.piece.name == "chain0_0":
                slot.commit([slot.head[-1], "eg_q[1]", "eg_q[0]", "eg_q[2]", slot.tail[0]])

    monkeypatch.setattr(cts.Reorder, "optimize", last_is_inverted)
    monkeypatch.setattr(cts.Reorder, "swap", lambda self: (0, []))
    netlist, result = stage(timed_facts(), stitched[1], small_config, libraries)
    latch = next(item for item in result.latches if item.replaces == "lulua_chain0_lockup0")
    assert latch.source == "eg_q[2]"
    assert latch.master == small_config.lockup_high
    assert latch.leaf_net == "eg_clk_n" and latch.phase == "low"
    assert result.scandef.pieces[0].stop == (latch.name, "D")
    assert result.scandef.pieces[1].start == (latch.name, "Q")
    assert any(isinstance(item, change_model.RemoveInstance) and item.name == "lulua_chain0_lockup0"
               for item in result.changes.items)
    assert traced_faults(netlist, result, libraries, small_config) == []


def test_cts_chain_lengths_and_fixed_pieces_are_kept(timed_facts, stitched, small_config, libraries):
    netlist, result = stage(timed_facts({"core_leaf": 100.0, "core_gated": 190.0}), stitched[1], small_config, libraries)
    before = scandef_model.read(stitched[1]).chains()
    after = result.scandef.chains()
    for name, pieces in before.items():
        assert sum(piece.bits for piece in pieces) == sum(piece.bits for piece in after[name])
        for old, new in zip(pieces, after[name]):
            if old.ordered:
                assert [entry.instance for entry in old.ordered] == [entry.instance for entry in new.ordered]


def _edit_scandef(path, tmp_path, old, new):
    text = Path(path).read_text()
    assert old in text
    edited = tmp_path / "edited.def"
    edited.write_text(text.replace(old, new))
    return edited


@pytest.mark.parametrize("old, new, message", [
    ("    eg_q[4] ( IN SI ) ( OUT QN )\n", "", "scan elements missing from the SCANDEF"),
    ("eg_q[4] ( IN SI )", "tm_inv ( IN SI )", "SCANDEF element is not a scan element of the design"),
    ("lulua_chain0_lockup0", "lulua_gone", "is not in the design"),
    ("    eg_q[3] ( IN SI ) ( OUT QN )\n    eg_q[4] ( IN SI ) ( OUT QN )\n",
     "    eg_q[4] ( IN SI ) ( OUT QN )\n    eg_q[3] ( IN SI ) ( OUT QN )\n", "as the SCANDEF states"),
])
def test_cts_scandef_that_does_not_match_is_bad_input(timed_facts, stitched, config_file, tmp_path, capsys,
                                                      old, new, message):
    edited = _edit_scandef(stitched[1], tmp_path, old, new)
    code, err = run_cts(capsys, timed_facts(), edited, config_file, tmp_path / "cts")
    assert code == 2
    assert err.count("\n") == 1 and err.startswith("lulua-scan: error: ") and message in err, err
    assert not (tmp_path / "cts" / "result.odb").exists()


def test_cts_unclocked_endpoint_fails_the_stage(timed_facts, stitched, config_file, tmp_path, capsys):
    def unclock(timing):
        timing["slow"]["unclocked"] = ["eg_q[4]/SI"]

    code, err = run_cts(capsys, timed_facts(edit=unclock), stitched[1], config_file, tmp_path / "cts")
    assert code == 2
    assert err.count("\n") == 1 and "eg_q[4]/SI" in err and "unclocked" in err, err


def test_cts_clock_pin_without_latency_fails_the_stage(timed_facts, stitched, config_file, tmp_path, capsys):
    def stop_clock(timing):
        timing["fast"]["clock_pins"]["core_q[2]/CLK"] = None

    code, err = run_cts(capsys, timed_facts(edit=stop_clock), stitched[1], config_file, tmp_path / "cts")
    assert code == 2 and "core_q[2]/SI" in err and "unclocked" in err, err


def test_cts_facts_without_timing_is_bad_input(stitched, config_file, tmp_path, capsys):
    code, err = run_cts(capsys, stitched[0], stitched[1], config_file, tmp_path / "cts")
    assert code == 2 and "shift timing" in err, err


def test_cts_needs_its_margins(timed_facts, stitched, tmp_path, capsys):
    config = tmp_path / "no_margins.toml"
    config.write_text(small_config_text().replace("estimation_error_ps = 8\n", ""))
    code, err = run_cts(capsys, timed_facts(), stitched[1], config, tmp_path / "cts")
    assert code == 2 and "margins.estimation_error_ps" in err, err
