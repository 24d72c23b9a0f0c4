import hashlib
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "routespec"))

import route_harness as rh  # noqa: E402

# change-list lines by kind, in the order that the specification gives; the
# specification names the kinds, and the odb form is the one of the earlier stages
CHANGE_KINDS = [
    ("add instance", re.compile(r"^odb::dbInst_create \$block \[\$db findMaster \S+\] \S+$|"
                                r"^\[\$block findInst \S+\] (setOrient|setLocation|setPlacementStatus) .+$")),
    ("add net", re.compile(r"^odb::dbNet_create \$block \S+$")),
    ("disconnect", re.compile(r"^\[(\[\$block findInst \S+\] findITerm \S+|\$block findBTerm \S+)\] disconnect$")),
    ("connect", re.compile(r"^\[(\[\$block findInst \S+\] findITerm \S+|\$block findBTerm \S+)\] connect "
                           r"\[\$block findNet \S+\]$")),
    ("remove instance", re.compile(r"^odb::dbInst_destroy \[\$block findInst \S+\]$")),
    ("swap master", re.compile(r"^\[\$block findInst \S+\] swapMaster \[\$db findMaster \S+\]$")),
]
PREAMBLE = {"set db [ord::get_db]", "set block [ord::get_db_block]"}


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


@pytest.fixture(scope="module")
def paths(tmp_path_factory):
    return rh.block(tmp_path_factory)


@pytest.fixture(scope="module")
def edited(tmp_path_factory):
    result, out = rh.stage(tmp_path_factory, "edited")
    assert result.returncode == 0, rh.describe(result)
    return out


@pytest.fixture(scope="module")
def no_edit(tmp_path_factory):
    result, out = rh.stage(tmp_path_factory, "no_edit", "--no-edit")
    assert result.returncode == 0, rh.describe(result)
    return out


def change_kinds(path):
    """The kind of every change line, in file order; fails on any other line."""
    kinds = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#") or text in PREAMBLE:
            continue
        kind = next((index for index, (_, pattern) in enumerate(CHANGE_KINDS) if pattern.match(text)), None)
        assert kind is not None, f"changes.tcl line {number} is no cell change: {text!r}"
        kinds.append(kind)
    return kinds


def test_routed_check_fails_on_an_unrouted_database(paths, tmp_path):
    unrouted, _, _ = rh.placement_and_wires(paths["placed"], tmp_path, "placed")
    assert unrouted, "the check found wire on every net of a database that was never routed"


def test_stage_outputs(paths, edited):
    for name in rh.STAGE_OUTPUTS:
        assert (edited / name).is_file(), f"{name} not written"
    assert digest(paths["routed"]) == paths["routed_digest"], "input database changed"
    # the specification does not say which database's extraction these hold
    for corner in ("slow", "fast"):
        spef = edited / "parasitics" / f"{corner}.spef"
        assert spef.is_file() and spef.read_text().startswith("*SPEF"), f"{spef.name} not written"


def test_change_list_replays_to_result(paths, edited):
    """changes.tcl holds cell changes only, in the specified order and with
    the prefix, and sourcing it on the input in a fresh session gives the
    stage's result.v."""
    changes = edited / "changes.tcl"
    kinds = change_kinds(changes)
    assert kinds, "changes.tcl holds no change although links fail"
    assert kinds == sorted(kinds), "change lines out of the specified order"
    text = changes.read_text()
    for created in re.findall(r"odb::dbInst_create \$block \[\$db findMaster \S+\] (\S+)|"
                              r"odb::dbNet_create \$block (\S+)", text):
        name = (created[0] or created[1]).lstrip("{")
        assert name.startswith(rh.PREFIX), f"{name} added without the prefix"

    replayed = replayed_netlist(paths["routed"], changes, edited.parent / "replay", "replay")
    assert replayed == (edited / "result.v").read_text(), "the replayed netlist differs from result.v"


def replayed_netlist(database, changes, folder, name):
    """The netlist of the database after sourcing changes in a fresh session."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{name}.v"
    rh.spec.run_openroad(f"read_db {Path(database).resolve()}\nsource {Path(changes).resolve()}\n"
                         f"write_verilog {netlist}\n", folder, name)
    return netlist.read_text()


def test_replay_check_fails_on_a_dropped_change(paths, edited, tmp_path):
    lines = (edited / "changes.tcl").read_text().splitlines()
    connects = [index for index, line in enumerate(lines) if line.rstrip().endswith("]") and " connect " in line]
    assert connects, "changes.tcl holds no connect"
    del lines[connects[-1]]
    changes = tmp_path / "changes.tcl"
    changes.write_text("\n".join(lines) + "\n")
    assert replayed_netlist(paths["routed"], changes, tmp_path, "dropped") != (edited / "result.v").read_text()


@pytest.mark.parametrize("lines", [
    ["odb::dbNet_create $block lulua_net_0", "odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] lulua_0"],
    ["detailed_placement"],
], ids=["out-of-order", "not-a-cell-change"])
def test_change_list_check_fails(tmp_path, lines):
    changes = tmp_path / "changes.tcl"
    changes.write_text("\n".join(sorted(PREAMBLE) + lines) + "\n")
    with pytest.raises(AssertionError):
        kinds = change_kinds(changes)
        assert kinds == sorted(kinds)


def test_result_is_routed_and_filled(edited):
    """result.odb is placed, legal, filled, and every net with two or more
    pins has wire."""
    folder = (edited.parent / "routed_check").resolve()
    unrouted, unplaced, fillers = rh.placement_and_wires(edited / "result.odb", folder, "result")
    assert not unrouted, f"nets without wire: {unrouted[:10]}"
    assert not unplaced, f"instances not placed: {unplaced[:10]}"
    assert fillers > 0, "result.odb holds no filler cell"
    rh.spec.run_openroad(f"read_db {(edited / 'result.odb').resolve()}\ncheck_placement -verbose\n",
                         folder, "legal")


def test_report_route_section(paths, edited, tmp_path_factory):
    """The report keeps the keys of every stage and adds a route section with
    every figure that the specification names."""
    report = rh.read_report(edited)
    for key in ("stage", "top", "runtime_s", "inputs", "chains", "balance", "latches", "links",
                "excluded", "changes"):
        assert key in report, f"report.json has no {key}"
    assert report["stage"] == "route" and report["top"] == rh.case.TOP
    assert "route" in report, "report.json has no route section"
    section = report["route"]
    values = rh.route_values(section)

    assert values["links_before below target"] == len(rh.FIXABLE) + 1, rh.json_dump(section)
    assert values["links_after below target"] == 1, rh.json_dump(section)
    assert values["links_after below zero"] == 1, rh.json_dump(section)
    before = rh.input_slacks(tmp_path_factory)
    worst = min(min(slacks.values()) for slacks in before.values())
    assert values["links_before worst"] == pytest.approx(worst, abs=2.0)
    after = min(rh.link_slack(link, "shift_fast_hold_ps_after") for link in report["links"])
    assert values["links_after worst"] == pytest.approx(after, abs=0.01)

    # the block has no functional path near the margin, so no endpoint can
    # get worse and every functional total negative slack is zero
    assert values["endpoints_worse"] == 0 and values["worse"] == [] and values["removed_links"] == []
    for name, value in values.items():
        if name.startswith("timing") and "functional" in name and name.endswith("tns"):
            assert value == 0, f"{name} is {value}"

    assert {"no_edit", "round1"} <= set(values["eco runs"]), values["eco runs"]
    assert ("round2" in values["eco runs"]) == values["second_round"]
    assert values["rounds"] == (2 if values["second_round"] else 1)
    assert values["over_budget"] or not values["second_round"], "a second round is over the budget"
    for run in values["eco runs"]:
        assert values[f"eco {run} wirelength_um"] > 0 and values[f"eco {run} runtime_s"] >= 0

    base = rh.netlist(paths["netlist"])
    added = rh.added_instances(base, rh.netlist(edited / "result.v"))
    liberty = rh.Liberty("fast")
    area = sum(liberty.area(master) for master, _ in added.values())
    assert values["hold_cells"] == len(added)
    assert values["hold_cell_area_um2"] == pytest.approx(area, abs=1e-3)
    cell_area = sum(liberty.area(master) for master, _ in base.values())
    assert values["area_cap_um2"] == pytest.approx(cell_area, abs=1e-3), "cap of the configured fraction 1.0"
    assert values["tool_area_um2"] <= values["area_cap_um2"]
    assert (edited / "report.txt").read_text().strip(), "report.txt is empty"


def test_no_edit_run(paths, no_edit, edited):
    """--no-edit writes every stage output with an empty change list, adds
    no cell, leaves every link below the target failing, and reports the
    no-edit rerun's figures, the same as those of the edited run's own
    rerun."""
    for name in rh.STAGE_OUTPUTS:
        assert (no_edit / name).is_file(), f"{name} not written"
    assert change_kinds(no_edit / "changes.tcl") == [], "changes.tcl holds change lines"
    assert rh.netlist(no_edit / "result.v") == rh.netlist(paths["netlist"]), "result.v differs from the input"

    report = rh.read_report(no_edit)
    # counts and added_area_um2 are the keys that the earlier stages write
    assert report["changes"]["added_area_um2"] == 0
    assert all(count == 0 for count in report["changes"]["counts"].values()), report["changes"]
    for sink in rh.FIXABLE + [rh.DONT_TOUCH_SINK]:
        link = rh.find_link(report, sink)
        assert (link["state"], link["reason"]) == ("failing", "no-edit rerun"), rh.json_dump(link)

    values = rh.route_values(report["route"], moments=("before", "no_edit"))
    reference = rh.route_values(rh.read_report(edited)["route"])
    for name, value in values.items():
        if name.startswith("timing no_edit"):
            assert value == pytest.approx(reference[name], abs=1.0), name
    assert values["links_after below target"] == len(rh.FIXABLE) + 1
    assert values["hold_cells"] == 0 and values["endpoints_worse"] == 0
