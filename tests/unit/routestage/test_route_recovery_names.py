import json
from pathlib import Path
from types import SimpleNamespace

from lulua_scan import liberty, route

LIBRARY = """library (flavors) {
  cell (INVx1_ASAP7_75t_R) { area : 0.1; pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (INVx1_ASAP7_75t_L) { area : 0.1; pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
}
"""


def sessions(group_slack):
    return {
        "functional_slow": {"endpoints": {}, "paths": {}, "groups": {"clk": group_slack}},
        "functional_fast": {"endpoints": {}, "paths": {}},
        "shift_slow": {"endpoints": {}, "paths": {}},
        "shift_fast": {"endpoints": {}, "paths": {}},
    }


def test_setup_swaps_come_back_under_database_names(tmp_path, monkeypatch):
    library = liberty.Library([liberty.parse(LIBRARY)])
    seen = {}

    # the recovery session answers with the timer's names
    def run_tcl(script, log, env, threads=1):
        seen["frozen"] = Path(env["LULUA_FROZEN"]).read_text().split()
        Path(env["LULUA_OUTPUT_JSON"]).write_text(json.dumps({
            "groups": {"clk": {"target_ps": 12.0, "before_ps": 5.0, "after_ps": 12.0, "stuck": False}},
            "swaps": [["u_a.buf[2]", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L", "clk"]]}))

    def apply_swaps(db, swaps, folder):
        seen["applied"] = list(swaps)
        return tmp_path / "recovered.odb"

    monkeypatch.setattr(route.openroad, "run_tcl", run_tcl)
    monkeypatch.setattr(route, "_apply_swaps", apply_swaps)
    monkeypatch.setattr(route, "time_sessions", lambda *args: sessions(12.0))
    monkeypatch.setattr(route, "_liberty_list", lambda libraries, corner, folder: tmp_path / "slow.liberty")

    config = SimpleNamespace(vt_order=["_R", "_L", "_SL"], hold_target_ps=5.0, prefix="lulua_",
                             sdc_files=lambda *keys: [])
    recovery = route.recover_setup(tmp_path / "input.odb", sessions(5.0), tmp_path, {"clk": 10.0}, config,
                                   {"slow": library, "fast": library}, None, None, {"u_b.keep\\[1\\]"},
                                   tmp_path / "recovery", {"u_a.buf[2]": "u_a.buf\\[2\\]"})

    assert "u_b.keep[1]" in seen["frozen"] and "u_b.keep\\[1\\]" in seen["frozen"]
    assert seen["applied"] == [("u_a.buf\\[2\\]", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L")]
    assert recovery.swaps == [("u_a.buf\\[2\\]", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L")]
