import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "routespec"))

import route_harness as rh  # noqa: E402

CAP_REACHED = "added-area cap reached"


@pytest.fixture(scope="module")
def paths(tmp_path_factory):
    return rh.block(tmp_path_factory)


def test_dont_touch_sink_left_failing(tmp_path_factory, paths):
    """The failing link into the dont-touch register keeps its wiring and is
    reported failing with its reason."""
    result, out = rh.stage(tmp_path_factory, "edited")
    assert result.returncode == 0, rh.describe(result)
    base = rh.netlist(paths["netlist"])
    edited = rh.netlist(out / "result.v")
    sink = rh.DONT_TOUCH_SINK
    assert edited[sink] == base[sink], f"{sink} changed: {base[sink]} to {edited[sink]}"
    cells, _ = rh.cells_before(edited, sink)
    assert not cells, f"cells {cells} in front of dont-touch {sink}"
    link = rh.find_link(rh.read_report(out), sink)
    assert link["state"] == "failing", rh.json_dump(link)
    assert link["reason"] == "sink is dont-touch", rh.json_dump(link)


def test_area_cap(tmp_path_factory, paths):
    """With a cap that holds one link's cells and not two, at least one link
    is left failing at the cap, no other reason appears, and the added area
    stays under the cap."""
    liberty = rh.Liberty("fast")
    base = rh.netlist(paths["netlist"])
    # the input's standard-cell area is taken without filler cells, as the
    # specification's own figure of about 5,500 um2 for the packet buffer is
    cell_area = sum(liberty.area(master) for master, _ in base.values())

    # every fixable link needs the same count of cells, and no two links fit
    # in 1.3 times the largest string of that count
    before = rh.input_slacks(tmp_path_factory)
    si = liberty.capacitance(rh.SCAN_MASTER, "SI")
    counts = set()
    for sink in rh.FIXABLE:
        counts |= rh.allowed_counts(liberty, rh.case.HOLD_CELLS, rh.TARGET_PS - min(before[f"{sink}/SI"].values()),
                                    si)
    assert len(counts) == 1, f"fixable links need {sorted(counts)} cells"
    count = counts.pop()
    least_deficit = min(rh.TARGET_PS - min(before[f"{sink}/SI"].values()) for sink in rh.FIXABLE)
    cap = 1.3 * count * max(liberty.area(master) for master in rh.case.HOLD_CELLS)
    covering = min(area for delay, area, _ in rh.strings(liberty, rh.case.HOLD_CELLS, count, si)
                   if delay >= least_deficit - rh.BOUNDARY_PS)
    assert 2 * covering > cap, f"two links of {covering:.4f} um2 would fit under {cap:.4f} um2"
    config = rh.write_config(paths["config"].parent, "capped.toml", area_fraction=round(cap / cell_area, 6))

    result, out = rh.stage(tmp_path_factory, "capped", config=config)
    assert result.returncode == 0, rh.describe(result)
    report = rh.read_report(out)
    states = {}
    for sink in rh.FIXABLE:
        link = rh.find_link(report, sink)
        states[sink] = (link["state"], link["reason"])
        assert states[sink] in (("fixed", None), ("failing", CAP_REACHED)), rh.json_dump(link)
    assert any(state == ("failing", CAP_REACHED) for state in states.values()), states
    assert any(state[0] == "fixed" for state in states.values()), states
    dont_touch = rh.find_link(report, rh.DONT_TOUCH_SINK)
    assert (dont_touch["state"], dont_touch["reason"]) == ("failing", "sink is dont-touch")

    result_cells = rh.netlist(out / "result.v")
    added = rh.added_instances(base, result_cells)
    added_area = sum(liberty.area(master) for master, _ in added.values())
    assert added_area <= cap + 1e-6, f"added {added_area:.4f} um2 under a cap of {cap:.4f} um2"
    # the key is the one that the earlier stages write
    assert report["changes"]["added_area_um2"] == pytest.approx(added_area, abs=1e-3)
    rh.assert_si_side(base, result_cells)
    assert report["route"]["area_cap_um2"] == pytest.approx(cap, abs=1e-3)
    assert report["route"]["tool_area_um2"] <= report["route"]["area_cap_um2"] + 1e-6
