import importlib.util
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]


def load_bars():
    spec = importlib.util.spec_from_file_location("bars", ROOT / "flow" / "bars.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


bars = load_bars()

UNFIXABLE = ["sink is dont-touch", "driving net is dont-touch", "port net cannot be split"]
FIXABLE = ["added-area cap reached", "no candidate meets the margins", "made failing by the reroute",
           "no legal site within reach", "functional regression removed",
           "within the estimation error, left to route"]


def scan_log(path, failing, total=7229, worst=None, untimed=0, summary=True, count=None):
    lines = ["chain 0: scan_in[0] -> scan_out[0], 1807 bits",
             "chain bits: total 7228, min 1807, max 1807",
             "scan flops in the database: 7228, on chains: 7228"]
    lines += [f"failing scan endpoint: {name} {slack:.1f} ps" for name, slack in failing]
    if summary:
        if worst is None:
            worst = min([slack for _, slack in failing], default=6.1)
        count = len(failing) if count is None else count
        lines.append(f"shift hold at the fast corner: {count} of {total} scan endpoints failing, "
                     f"worst {worst:.1f} ps, {untimed} untimed")
    lines += ["Endpoint                                  Required   Actual    Slack",
              "------------------------------------------------------------------",
              "g_b.q/SI                                  12.31      18.42     6.11"]
    path.write_text("\n".join(lines) + "\n")
    return path


def link(sink, state="failing", reason=None, chain="chain0"):
    return {"chain": chain, "source": "u_src/QN", "sink": sink, "cells": [], "state": state, "reason": reason,
            "slacks": {"shift_fast_hold_ps_before": -2.0, "shift_fast_hold_ps_after": -1.0}}


def shown(names, links):
    return sorted(bars.unfixable(names, links))


# reading the scan report

def test_no_failing_endpoint_read_as_none(tmp_path):
    assert list(bars.failing_scan_endpoints(scan_log(tmp_path / "s.log", []))) == []


def test_failing_endpoints_read_by_name(tmp_path):
    failing = [("g_a[1].q/SI", -3.2), ("lulua_lockup_0/D", -0.4), ("scan_out[2]", -8.2)]
    names = bars.failing_scan_endpoints(scan_log(tmp_path / "s.log", failing))
    assert sorted(names) == sorted(name for name, _ in failing)


def test_escaped_endpoint_name_read_whole(tmp_path):
    names = bars.failing_scan_endpoints(scan_log(tmp_path / "s.log", [(r"g_a\[1\].q/SI", -1.0)]))
    assert list(names) == [r"g_a\[1\].q/SI"]


@pytest.mark.parametrize("listed, counted", [(2, 3), (3, 2), (0, 1), (1, 0)])
def test_listed_lines_differ_from_count_fails(tmp_path, listed, counted):
    failing = [(f"g_{index}.q/SI", -1.0) for index in range(listed)]
    path = scan_log(tmp_path / "s.log", failing, worst=-1.0, count=counted)
    with pytest.raises(bars.Missing):
        bars.failing_scan_endpoints(path)


@pytest.mark.parametrize("failing", [[], [("g_a.q/SI", -1.0)]])
def test_no_summary_line_fails(tmp_path, failing):
    path = scan_log(tmp_path / "s.log", failing, summary=False)
    with pytest.raises(bars.Missing):
        bars.failing_scan_endpoints(path)


def test_absent_scan_report_fails(tmp_path):
    with pytest.raises(bars.Missing):
        bars.failing_scan_endpoints(tmp_path / "absent.log")


# matching failing endpoints to the route stage's links

def test_no_failing_endpoint_leaves_nothing_unshown():
    links = [link("g_a.q/SI", "ok"), link("g_b.q/SI", "failing", "added-area cap reached")]
    assert shown([], links) == []
    assert shown([], []) == []


@pytest.mark.parametrize("reason", UNFIXABLE)
def test_endpoint_on_unfixable_link_is_shown(reason):
    links = [link("g_a.q/SI", "ok"), link("g_b.q/SI", "failing", reason), link("g_c.q/SI", "fixed")]
    assert shown(["g_b.q/SI"], links) == []


def test_every_endpoint_on_its_own_unfixable_link_is_shown():
    links = [link("u_sync_0/SI", "failing", "sink is dont-touch"),
             link("g_b.q/SI", "failing", "driving net is dont-touch"),
             link("scan_out[3]", "failing", "port net cannot be split")]
    assert shown(["u_sync_0/SI", "g_b.q/SI", "scan_out[3]"], links) == []


@pytest.mark.parametrize("reason", FIXABLE)
def test_endpoint_on_fixable_link_is_not_shown(reason):
    links = [link("g_a.q/SI", "failing", "sink is dont-touch"), link("g_b.q/SI", "failing", reason)]
    assert shown(["g_b.q/SI"], links) == ["g_b.q/SI"]


def test_failing_link_without_reason_is_not_shown():
    assert shown(["g_b.q/SI"], [link("g_b.q/SI", "failing", None)]) == ["g_b.q/SI"]


def test_endpoint_without_link_is_not_shown_whatever_the_other_links():
    # as many unfixable links as failing endpoints, none of them into the endpoint
    links = [link("g_a.q/SI", "failing", "sink is dont-touch"),
             link("g_b.q/SI", "failing", "driving net is dont-touch")]
    assert shown(["g_a.q/SI", "g_z.q/SI"], links) == ["g_z.q/SI"]
    assert shown(["g_z.q/SI"], links) == ["g_z.q/SI"]
    assert shown(["g_z.q/SI"], []) == ["g_z.q/SI"]


@pytest.mark.parametrize("state", ["ok", "fixed"])
def test_link_not_left_failing_does_not_match(state):
    assert shown(["g_b.q/SI"], [link("g_b.q/SI", state, None)]) == ["g_b.q/SI"]
    # a stale reason on a link that is not failing shows nothing
    assert shown(["g_b.q/SI"], [link("g_b.q/SI", state, "sink is dont-touch")]) == ["g_b.q/SI"]


def test_only_unshown_endpoints_returned():
    links = [link("g_a.q/SI", "failing", "sink is dont-touch"),
             link("g_b.q/SI", "failing", "no legal site within reach"),
             link("lulua_lockup_1/D", "failing", "driving net is dont-touch"),
             link("g_c.q/SI", "fixed")]
    names = ["g_a.q/SI", "g_b.q/SI", "lulua_lockup_1/D", "g_c.q/SI", "g_d.q/SI"]
    assert shown(names, links) == ["g_b.q/SI", "g_c.q/SI", "g_d.q/SI"]


@pytest.mark.parametrize("endpoint, sink", [
    ("g_a[1].q/SI", r"g_a\[1\].q/SI"),
    (r"g_a\[1\].q/SI", "g_a[1].q/SI"),
    (r"g_a\[1\].q/SI", r"g_a\[1\].q/SI"),
    ("g_a[1].q/SI", "g_a[1].q/SI"),
    ("g_row[3].g_col[12].q_reg/SI", r"g_row\[3\].g_col\[12\].q_reg/SI"),
])
def test_escapes_before_brackets_match(endpoint, sink):
    assert shown([endpoint], [link(sink, "failing", "sink is dont-touch")]) == []


@pytest.mark.parametrize("endpoint, sink", [
    ("g_a[1].q/SI", r"g_a\[11\].q/SI"),
    ("g_a.q/SI", "g_ab.q/SI"),
    ("g_ab.q/SI", "g_a.q/SI"),
    ("g_a.q/SI", "g_a.q/D"),
    ("scan_out[1]", "scan_out[10]"),
])
def test_near_names_do_not_match(endpoint, sink):
    assert shown([endpoint], [link(sink, "failing", "sink is dont-touch")]) == [endpoint]


def test_scan_out_port_as_endpoint():
    assert shown(["scan_out[2]"], [link("scan_out[2]", "failing", "port net cannot be split")]) == []
    assert shown(["scan_out[2]"], [link("scan_out[2]", "failing", "added-area cap reached")]) == ["scan_out[2]"]
    assert shown(["so_2"], [link("so_2", "failing", "port net cannot be split")]) == []


# the bar row of the table

def write_json(path, value):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(value))


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def signoff_report(name):
    items = [{"name": f"hold/func/{corner}", "text": "0.012 ns, 0 of 9000 endpoints miss"} for corner in ("SS", "TT", "FF")]
    return {"name": name, "figures": {"router_violations": 0},
            "checks": {"slack": {"items": items}, "routing": {"status": "pass"}, "equiv": {"status": "pass"}}}


def measure(wirelength, added):
    return {"balance": {"deviation_percent": 0.5}, "group_changes": 4, "latches": 4,
            "group_changes_without_latch": 0, "chains": [{"bits": 1807}, {"bits": 1806}],
            "scan_wirelength_um": wirelength, "added_area_um2": added, "added_instances": 10}


def build_run(root, failing, links, count=None, summary=True, untimed=0):
    build = root / "build" / "pktbuf"
    results = build / "results/asap7/pktbuf"
    logs = build / "logs/asap7/pktbuf"
    reports = logs / "baseline"

    hold = {"below_zero": 0, "links": 7229, "worst_ps": 3.0}
    write_json(results / "tool/place_stage/report.json", {"runtime_s": 60.0, "links": []})
    write_json(results / "tool/cts_stage/report.json", {"runtime_s": 120.0, "hold": {
        "input_order": hold, "reordered": hold, "hold_cells": 0, "below_zero_after_hold_cells": 0}})
    write_json(results / "tool/route_stage/report.json", {"runtime_s": 600.0, "links": links,
                                                          "route": {"eco": {"round_1": {"violations": 0}}}})
    write_json(results / "tool/noedit_stage/report.json", {"runtime_s": 300.0})
    write_json(build / "measure-baseline.json", measure(100000.0, 0.0))
    write_json(build / "measure-reference.json", measure(100000.0, 0.0))
    write_json(build / "measure-tool-route.json", measure(80000.0, 10.0))
    for folder in ("base", "reference", "tool-route"):
        write_json(build.parent / f"signoff-{folder}" / "report.json", signoff_report(folder))
    for name in ("baseline", "tool"):
        write_json(logs / name / "6_report.json", {"finish__design__instance__area__stdcell": 10000.0})
        write_text(logs / name / "5_1_grt.log", "Total  1000  10  1.00%  0 /  0 /  0\n")
    write_json(build / "checks/check.json", {"result": "PASS"})
    write_json(build / "checks/structure.json", {"result": "PASS", "added_instances": 10})
    write_text(build / "checks/shiftsim.log", "shiftsim: PASS 4 chains\n")
    write_text(build / "shiftsim-full.log", "shiftsim: PASS 4 chains\n")

    reports.mkdir(parents=True, exist_ok=True)
    scan_log(reports / "scan_report_baseline.log", [("g_x.q/SI", -35.2)])
    scan_log(reports / "scan_report_reference.log", [])
    scan_log(reports / "scan_report_tool-route.log", failing, count=count, summary=summary, untimed=untimed)
    for name in ("reference", "tool-route"):
        write_text(reports / f"clock_report_{name}.log",
                   "setup by clock: clk_core period 1000 ps, worst slack 20.0 ps\n"
                   "setup of the crossings: worst slack 10.0 ps\n")
        for corner in ("SS", "FF", "TT"):
            write_text(build / f"endpoints-{name}-{corner}.txt", f"# corner {corner}\nu_x/D 10.0 5.0\n")
    return build


def run_bars(monkeypatch, build):
    out = build / "bars.md"
    monkeypatch.setattr(sys, "argv", ["bars.py", "--build", str(build), "--out", str(out)])
    status = bars.run()
    return status, out


def bar_one(out):
    rows = [line for line in out.read_text().splitlines() if line.startswith("| 1. ")]
    assert len(rows) == 1
    return rows[0].rstrip(" |").rsplit("|", 1)[1].strip()


def test_bar_met_with_no_failing_endpoint(tmp_path, monkeypatch):
    build = build_run(tmp_path, [], [link("g_a.q/SI", "fixed"), link("g_b.q/SI", "ok")])
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "met"


@pytest.mark.parametrize("reason", UNFIXABLE)
def test_bar_met_when_every_failing_endpoint_is_shown(tmp_path, monkeypatch, reason):
    links = [link("g_a.q/SI", "fixed"), link(r"g_a\[1\].q/SI", "failing", reason)]
    build = build_run(tmp_path, [("g_a[1].q/SI", -2.5)], links)
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "met"


@pytest.mark.parametrize("reason", FIXABLE)
def test_bar_not_met_on_a_fixable_reason(tmp_path, monkeypatch, reason):
    links = [link("u_sync_0/SI", "failing", "sink is dont-touch"), link("g_b.q/SI", "failing", reason)]
    build = build_run(tmp_path, [("u_sync_0/SI", -1.0), ("g_b.q/SI", -2.5)], links)
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "NOT MET"
    assert "1. shift hold" in out.read_text().split("## Not met", 1)[1]


def test_bar_not_met_for_an_endpoint_with_no_link(tmp_path, monkeypatch):
    links = [link("g_a.q/SI", "failing", "sink is dont-touch"), link("g_b.q/SI", "failing", "driving net is dont-touch")]
    build = build_run(tmp_path, [("g_a.q/SI", -1.0), ("g_z.q/SI", -2.5)], links)
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "NOT MET"


def test_bar_not_met_for_a_fixed_link(tmp_path, monkeypatch):
    build = build_run(tmp_path, [("g_b.q/SI", -0.8)], [link("g_b.q/SI", "fixed")])
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "NOT MET"


def test_bar_met_for_a_scan_out_port(tmp_path, monkeypatch):
    build = build_run(tmp_path, [("scan_out[2]", -4.0)], [link("scan_out[2]", "failing", "port net cannot be split")])
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "met"


@pytest.mark.parametrize("count, summary", [(2, True), (0, True), (None, False)])
def test_unreadable_scan_report_fails_the_table(tmp_path, monkeypatch, count, summary):
    links = [link("g_a.q/SI", "failing", "sink is dont-touch")]
    build = build_run(tmp_path, [("g_a.q/SI", -1.0)], links, count=count, summary=summary)
    status, out = run_bars(monkeypatch, build)
    assert status != 0
    assert not out.exists() or "| met |" not in out.read_text()


def test_bar_not_met_with_an_untimed_endpoint(tmp_path, monkeypatch):
    build = build_run(tmp_path, [], [link("g_a.q/SI", "fixed")], untimed=1)
    status, out = run_bars(monkeypatch, build)
    assert status == 0
    assert bar_one(out) == "NOT MET"
