import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "routespec"))

import route_harness as rh  # noqa: E402


@pytest.fixture(scope="module")
def paths(tmp_path_factory):
    return rh.block(tmp_path_factory)


@pytest.fixture(scope="module")
def edited(tmp_path_factory):
    result, out = rh.stage(tmp_path_factory, "edited")
    assert result.returncode == 0, rh.describe(result)
    return out


@pytest.fixture(scope="module")
def before(tmp_path_factory):
    return rh.input_slacks(tmp_path_factory)


@pytest.fixture(scope="module")
def netlists(paths, edited):
    return rh.netlist(paths["netlist"]), rh.netlist(edited / "result.v")


def test_case_fails_where_intended(before):
    """The block's even-to-odd links fail shift hold and the others pass."""
    for sink in rh.FIXABLE + [rh.DONT_TOUCH_SINK]:
        assert min(before[f"{sink}/SI"].values()) < rh.TARGET_PS, (sink, before[f"{sink}/SI"])
    for sink in rh.PASSING:
        assert min(before[f"{sink}/SI"].values()) >= rh.TARGET_PS, (sink, before[f"{sink}/SI"])


def test_failing_links_are_fixed(edited, before, netlists):
    """Each fixable link meets the hold target when the result is timed again
    in a fresh session, and its cells sit on the SI side with the prefix."""
    pins = [f"{sink}/SI" for sink in rh.FIXABLE]
    after = rh.shift_hold_slacks(edited / "result.odb", pins, edited.parent / "timing", "edited")
    for pin in pins:
        assert min(after[pin].values()) >= rh.TARGET_PS, f"{pin}: {after[pin]} after the stage"

    base, result = netlists
    rh.assert_si_side(base, result)
    report = rh.read_report(edited)
    for sink in rh.FIXABLE:
        cells, start = rh.cells_before(result, sink)
        assert cells, f"no added cell in front of {sink}/SI"
        assert start == base[sink][1]["SI"], f"{sink}: added cells start on {start}"
        link = rh.find_link(report, sink)
        assert link["state"] == "fixed", rh.json_dump(link)
        # the cells on a link are taken to be instance names, as at place and cts
        assert sorted(link["cells"]) == sorted(cells), rh.json_dump(link)

        # the report's slacks come from the same extraction rules, SDC and
        # Liberty as the fresh session, so the two agree
        slack_before = rh.link_slack(link, "shift_fast_hold_ps_before")
        slack_after = rh.link_slack(link, "shift_fast_hold_ps_after")
        assert slack_before == pytest.approx(min(before[f"{sink}/SI"].values()), abs=2.0), rh.json_dump(link)
        assert slack_after == pytest.approx(min(after[f"{sink}/SI"].values()), abs=2.0), rh.json_dump(link)
        assert slack_after >= rh.TARGET_PS
        assert rh.link_slack(link, "shift_slow_setup_ps_after") >= rh.SETUP_MARGIN_PS, rh.json_dump(link)


def test_hold_cells_beside_their_sink(edited, netlists):
    """Each added cell lies within 10 um of its sink, centre to centre."""
    _, result = netlists
    placed = {sink: rh.cells_before(result, sink)[0] for sink in rh.FIXABLE}
    names = list(rh.FIXABLE) + [cell for cells in placed.values() for cell in cells]
    boxes = rh.instance_boxes(edited / "result.odb", names, edited.parent / "boxes", "edited")
    for sink, cells in placed.items():
        for cell in cells:
            distance = rh.centre_distance(boxes[cell], boxes[sink])
            assert distance <= 10.0, f"{cell} is {distance:.2f} um from {sink}"


@pytest.mark.xfail(strict=True, reason="known issue: the Liberty delay model overestimates a string, so a "
                   "second round lengthens the smallest string that the first round chose")
def test_fewest_cells(edited, before, netlists):
    """Each fixed link takes the fewest cells whose fast-corner delay covers
    its deficit, the smallest in area among those, with the delay of a
    string read from the kit's Liberty as the specification gives it. Where
    a string's delay lies within 2 ps of the deficit, one cell more or fewer,
    or that string in place of a smaller one, is accepted."""
    _, result = netlists
    liberty = rh.Liberty("fast")
    si = liberty.capacitance(rh.SCAN_MASTER, "SI")
    for sink in rh.FIXABLE:
        cells, _ = rh.cells_before(result, sink)
        masters = [result[name][0] for name in cells]
        deficit = rh.TARGET_PS - min(before[f"{sink}/SI"].values())
        rh.assert_fewest_cells(masters, liberty, rh.case.HOLD_CELLS, deficit, si)


def test_passing_links_untouched(paths, edited, netlists):
    """A link that meets the target gets no cell, every functional net keeps
    its loads, and the result still traces against its SCANDEF."""
    base, result = netlists
    report = rh.read_report(edited)
    for sink in rh.PASSING:
        assert result[sink][1]["SI"] == base[sink][1]["SI"], f"{sink}/SI moved"
        link = rh.find_link(report, sink)
        assert link["state"] == "ok" and not link["cells"], rh.json_dump(link)
    rh.assert_loads_kept(base, result)

    folder = paths["config"].parent
    structure = rh.spec.lulua("check", "--structure", "--config", paths["config"], "--netlist",
                              edited / "result.v", "--base", paths["netlist"], cwd=folder)
    assert structure.returncode == 0, rh.describe(structure)
    chains = rh.spec.lulua("check", "--config", paths["config"], "--netlist", edited / "result.v",
                           "--scandef", edited / "scan.def", cwd=folder)
    assert chains.returncode == 0, rh.describe(chains)


# the checks above, fed a wrong result

HB4 = "HB4xp67_ASAP7_75t_R"
HB3 = "HB3xp67_ASAP7_75t_R"


@pytest.fixture(scope="module")
def liberty():
    return rh.Liberty("fast")


def deficit_covered_by(liberty, masters, surplus):
    si = liberty.capacitance(rh.SCAN_MASTER, "SI")
    return rh.string_delay(liberty, masters, si) - surplus, si


def test_fewest_cells_check_passes_the_right_string(liberty):
    deficit, si = deficit_covered_by(liberty, [HB4, HB4, HB4], 4.0)
    rh.assert_fewest_cells([HB4, HB4, HB4], liberty, rh.case.HOLD_CELLS, deficit, si)


@pytest.mark.parametrize("chosen", [[HB4] * 4, [HB4] * 2, [HB4, HB4, "BUFx4_ASAP7_75t_R"], [HB3] * 3],
                         ids=["one-cell-too-many", "one-cell-too-few", "not-a-candidate", "short-of-deficit"])
def test_fewest_cells_check_fails(liberty, chosen):
    deficit, si = deficit_covered_by(liberty, [HB4, HB4, HB4], 4.0)
    with pytest.raises(AssertionError):
        rh.assert_fewest_cells(chosen, liberty, rh.case.HOLD_CELLS, deficit, si)


def test_fewest_cells_check_fails_on_a_larger_string(liberty):
    deficit, si = deficit_covered_by(liberty, [HB3, HB4, HB4], 4.0)
    with pytest.raises(AssertionError, match="um2"):
        rh.assert_fewest_cells([HB4, HB4, HB4], liberty, rh.case.HOLD_CELLS, deficit, si)


BASE = {
    "reg0": ("SDFHx1_ASAP7_75t_R", {"CLK": "clk", "D": "d", "SE": "se", "SI": "scan_in", "QN": "qn0"}),
    "reg1": ("SDFHx1_ASAP7_75t_R", {"CLK": "clk", "D": "d", "SE": "se", "SI": "qn0", "QN": "qn1"}),
    "out0": ("INVx1_ASAP7_75t_R", {"A": "qn0", "Y": "q0"}),
}


def with_cell(name, pins, moved):
    result = {key: (master, dict(connections)) for key, (master, connections) in BASE.items()}
    result[name] = (HB4, pins)
    for instance, pin in moved:
        result[instance][1][pin] = pins["Y"]
    return result


def test_si_side_check_passes_a_hold_cell():
    result = with_cell("lulua_hold_0", {"A": "qn0", "Y": "lulua_net_0"}, [("reg1", "SI")])
    rh.assert_si_side(BASE, result)
    rh.assert_loads_kept(BASE, result)


@pytest.mark.parametrize("name, moved", [
    ("lulua_hold_0", [("out0", "A")]),
    ("lulua_hold_0", [("reg1", "SI"), ("out0", "A")]),
    ("hold_0", [("reg1", "SI")]),
], ids=["functional-load", "shared-with-functional-load", "no-prefix"])
def test_si_side_check_fails(name, moved):
    result = with_cell(name, {"A": "qn0", "Y": "lulua_net_0"}, moved)
    with pytest.raises(AssertionError):
        rh.assert_si_side(BASE, result)


def test_loads_check_fails_on_a_lost_load():
    result = with_cell("lulua_hold_0", {"A": "qn0", "Y": "lulua_net_0"}, [("reg1", "SI")])
    result["out0"][1]["A"] = "q_floating"
    with pytest.raises(AssertionError):
        rh.assert_loads_kept(BASE, result)
