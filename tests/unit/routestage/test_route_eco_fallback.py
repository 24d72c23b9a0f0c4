import json
from pathlib import Path
from types import SimpleNamespace

import pytest

from lulua_scan import route

CONFIG = SimpleNamespace(filler=["FILLER*_ASAP7_75t_*"], signal_layers="M2-M7", clock_layers="M4-M7",
                         layer_adjustment=0.25, route_threads=2)
FAILURE = "route_eco.tcl: openroad exited with code 1: confined detailed route failed: guide not connected"


def session(calls, confined_fails=True, whole_fails=False, marked=True):
    """A stand-in for the OpenROAD session that writes what route_eco.tcl
    writes, failing in the confined route or on the whole die as asked."""

    def run_tcl(script, log, env, timeout, threads):
        calls.append(dict(env))
        log, route_log = Path(log), Path(env["LULUA_ROUTE_LOG"])
        whole = bool(env.get("LULUA_WHOLE_DIE"))
        if (whole and whole_fails) or (not whole and confined_fails):
            mark = f"{route.CONFINED_MARK} 1.0 2.0 3.0 4.0 um\n" if marked and not whole else ""
            log.write_text(mark + "lulua-scan error: detailed route failed\n")
            route_log.write_text("[ERROR DRT-0218] Guide is not connected to design.\n")
            raise RuntimeError(FAILURE)
        log.write_text("")
        route_log.write_text("Total wire length = 12 um.\nNumber of violations = 0.\n")
        Path(env["LULUA_OUTPUT_ODB"]).write_text("odb")
        Path(env["LULUA_OUTPUT_JSON"]).write_text(json.dumps({
            "confined": not whole, "stored_access": False, "window_um": [0, 0, 4, 4],
            "detailed_route_attempts": 1, "kept_violations": None, "kept_wirelength_um": None,
            "route_logs": [str(route_log)], "drc_reports": [], "destroyed": {"n1": "touched"}}))
        return ""

    return run_tcl


def run(tmp_path, monkeypatch, calls, **kwargs):
    monkeypatch.setattr(route.openroad, "run_tcl", session(calls, **kwargs))
    changes = tmp_path / "changes.tcl"
    changes.write_text("")
    return route.eco_route(tmp_path / "in.odb", changes, {"n1": "touched"}, CONFIG, tmp_path / "eco")


def test_failed_confined_route_is_routed_again_on_the_whole_die(tmp_path, monkeypatch):
    calls = []
    result = run(tmp_path, monkeypatch, calls)

    assert [bool(env.get("LULUA_WHOLE_DIE")) for env in calls] == [False, True]
    assert result["confined_failure"] == FAILURE
    assert result["violations"] == 0 and result["wirelength_um"] == 12.0
    folder = tmp_path / "eco"
    assert route.CONFINED_MARK in (folder / "eco_confined.log").read_text()
    assert "DRT-0218" in (folder / "detailed_route_confined.log").read_text()
    assert "DRT-0218" not in (folder / "detailed_route.log").read_text()


def test_confined_route_that_works_runs_once(tmp_path, monkeypatch):
    calls = []
    result = run(tmp_path, monkeypatch, calls, confined_fails=False)

    assert len(calls) == 1 and "LULUA_WHOLE_DIE" not in calls[0]
    assert result["confined_failure"] is None
    assert not list((tmp_path / "eco").glob("*_confined*"))


def test_failure_before_any_confined_route_is_not_retried(tmp_path, monkeypatch):
    calls = []
    with pytest.raises(RuntimeError, match="confined detailed route failed"):
        run(tmp_path, monkeypatch, calls, marked=False)
    assert len(calls) == 1


def test_whole_die_rerun_that_fails_stops_the_stage(tmp_path, monkeypatch):
    calls = []
    with pytest.raises(RuntimeError):
        run(tmp_path, monkeypatch, calls, whole_fails=True)
    assert [bool(env.get("LULUA_WHOLE_DIE")) for env in calls] == [False, True]
