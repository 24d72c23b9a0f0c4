import copy
import glob
import json
import os
import re
import shutil
import sys
import tomllib

import pytest

from lulua_scan import changes as change_model
from lulua_scan import cli, openroad
from lulua_scan.netlist import from_design_json

from routestage_cases import CASES, ROOT

sys.path.insert(0, str(CASES))
from make_routed import build_recovery  # noqa: E402

pytestmark = pytest.mark.openroad

ORDER = ["_R", "_L", "_SL"]
GROUPS = {"clk_core", "clk_eg", "path delay"}

# the cells of each group's worst path in recovery.v, launch flop first
CORE_PATH = ["a0", "path_inv0", "path_nand1", "path_keep", "lulua_path_buf", "path_nor4", "path_inv5", "path_xor6",
             "path_inv7", "path_buf8", "path_inv9", "path_nand10", "path_inv11", "a1"]
CROSS_PATH = ["a2", "cross_buf0", "cross_inv1", "cross_xor2", "cross_inv3", "e2"]
EG_PATH = ["e0", "eg_keep", "lulua_eg_buf", "e1"]
KEPT = {"path_keep", "eg_keep"}
CLOCKED = {"cross_xor2", "cross_inv3"}
FREE = {name for name in CORE_PATH + CROSS_PATH
        if not name.startswith("lulua_") and name not in KEPT | CLOCKED and not re.fullmatch(r"[ae]\d", name)}

SWAP = re.compile(r"^\[\$block findInst \{?([^}\s]+)\}?\] swapMaster \[\$db findMaster \{?([^}\s]+)\}?\]$")

GROUP_SLACKS = """read_db $::env(LULUA_INPUT_DB)
foreach library $::env(LULUA_LIBERTY) { read_liberty $library }
set ::clock_tree_built 1
read_sdc $::env(LULUA_SDC)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(LULUA_RCX_RULES)
write_spef $::env(LULUA_SPEF)
read_spef $::env(LULUA_SPEF)
foreach {instance master} $::env(LULUA_SWAPS) { replace_cell [get_cells $instance] $master }
foreach group $::env(LULUA_GROUPS) {
  foreach end [find_timing_paths -path_group [list $group] -group_path_count 1 -sort_by_slack] {
    puts "group {$group} [sta::time_sta_ui [$end slack]]"
  }
}
"""


def stem_and_suffix(master):
    for suffix in sorted(ORDER, key=len, reverse=True):
        if master.endswith(suffix):
            return master[:-len(suffix)], suffix
    return master, None


def route(*argv):
    with pytest.MonkeyPatch.context() as patch:
        patch.chdir(ROOT)
        return cli.main(["route", *[str(item) for item in argv]])


def reference(no_edit, path, shifts):
    """The no-edit report with some group figures moved, as a user could
    not write it but a test may."""
    report = copy.deepcopy(no_edit["report"])
    for group, shift in shifts.items():
        report["route"]["groups"]["no_edit"][group] += shift
    path.write_text(json.dumps(report))
    return path


def recovered_run(block, no_edit, folder, shifts, config=None):
    ref = reference(no_edit, folder / "reference.json", shifts)
    out = folder / "out"
    code = route("--config", config or block["config"], "--db", block["routed"], "--scandef", block["scandef"],
                 "--out", out, "--setup-reference", ref)
    assert code == 0
    return {"out": out, "report": json.loads((out / "report.json").read_text())}


def swaps(out):
    lines = []
    for line in (out / "changes.tcl").read_text().splitlines():
        if "swapMaster" in line:
            match = SWAP.match(line.strip())
            assert match, f"unparsed swap line: {line}"
            lines.append(match.groups())
    return lines


def netlist_masters(path):
    masters = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match:
            masters[match.group(2)] = match.group(1)
    return masters


def group_slacks(db, config_path, folder, swapped=None):
    """Worst setup slack of each group in a fresh OpenROAD session with its
    own extraction."""
    config = tomllib.loads(config_path.read_text())
    libraries = []
    for pattern in config["liberty"]["slow"]:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        assert found, f"no Liberty file for {pattern}"
        libraries.extend(found)
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "groups.tcl"
    script.write_text(GROUP_SLACKS)
    env = {"LULUA_INPUT_DB": db, "LULUA_LIBERTY": " ".join(libraries),
           "LULUA_SDC": ROOT / config["sdc"]["functional"], "LULUA_SPEF": folder / "slow.spef",
           "LULUA_RCX_RULES": os.path.expandvars(config["route"]["rcx_rules"]),
           "LULUA_SWAPS": " ".join(f"{name} {master}" for name, master in (swapped or {}).items()),
           "LULUA_GROUPS": " ".join("{" + group + "}" for group in sorted(GROUPS))}
    log = openroad.run_tcl(script, folder / "groups.log", env)
    found = {match.group(1): float(match.group(2))
             for match in re.finditer(r"^group \{([^}]*)\} (-?[\d.]+(?:e-?\d+)?)$", log, re.M)}
    assert set(found) == GROUPS, f"groups timed: {found}"
    return found


def clock_network(netlist, clock_ports):
    nets = {netlist.ports[port].net for port in clock_ports}
    members = set()
    while True:
        grown = set(nets)
        for name, instance in netlist.instances.items():
            if not any(net in nets for pin, net in instance.pins.items() if pin not in ("Y", "GCLK")):
                continue
            members.add(name)
            if not sequential(instance.master) or instance.master.startswith("ICG"):
                grown.update(net for pin, net in instance.pins.items() if pin in ("Y", "GCLK") and net)
        if grown == nets:
            return members
        nets = grown


def sequential(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    return build_recovery(tmp_path_factory.mktemp("recovery_block"))


@pytest.fixture(scope="module")
def input_facts(block, tmp_path_factory):
    return from_design_json(openroad.dump_design(block["routed"], tmp_path_factory.mktemp("facts") / "input.json"))


@pytest.fixture(scope="module")
def no_edit(block, tmp_path_factory):
    out = tmp_path_factory.mktemp("recovery_no_edit") / "out"
    assert route("--config", block["config"], "--db", block["routed"], "--out", out, "--no-edit") == 0
    return {"out": out, "report": json.loads((out / "report.json").read_text())}


@pytest.fixture(scope="module")
def raised(block, no_edit, tmp_path_factory):
    # clk_core and the crossing reachable in one step, clk_eg out of reach
    shifts = {"clk_core": 10.0, "path delay": 10.0, "clk_eg": 30.0}
    return recovered_run(block, no_edit, tmp_path_factory.mktemp("recovery_raised"), shifts)


@pytest.fixture(scope="module")
def settled(block, no_edit, tmp_path_factory):
    shifts = {"clk_core": -20.0, "path delay": -1.0, "clk_eg": 0.0}
    return recovered_run(block, no_edit, tmp_path_factory.mktemp("recovery_settled"), shifts)


@pytest.fixture(scope="module")
def limited(block, no_edit, tmp_path_factory):
    folder = tmp_path_factory.mktemp("recovery_limited")
    text = block["config"].read_text()
    line = 'vt_order = ["_R", "_L", "_SL"]'
    assert line in text
    config = folder / "limited.toml"
    config.write_text(text.replace(line, 'vt_order = ["_R", "_L"]'))

    # clk_core needs more than the L flavor gives
    shifts = {"clk_core": 100.0, "path delay": 10.0, "clk_eg": -20.0}
    return recovered_run(block, no_edit, folder, shifts, config)


def test_no_edit_report_gives_each_group_its_worst_setup_slack(no_edit, block, tmp_path):
    report = no_edit["report"]
    assert report["route"]["no_edit"] is True
    groups = report["route"]["groups"]
    assert {"before", "no_edit"} <= set(groups)
    figures = groups["no_edit"]
    assert set(figures) == GROUPS and "unconstrained" not in figures
    assert all(isinstance(value, (int, float)) for value in figures.values())

    timed = group_slacks(no_edit["out"] / "result.odb", block["config"], tmp_path / "sta")
    for group in GROUPS:
        assert figures[group] == pytest.approx(timed[group], abs=0.01), group


def test_raised_groups_are_recovered(raised, no_edit):
    reported = no_edit["report"]["route"]["groups"]["no_edit"]
    section = raised["report"]["route"]
    recovery = section["recovery"]
    last_round = max(name for name in section["groups"] if name.startswith("round"))
    for group in ("clk_core", "path delay"):
        entry = recovery["groups"][group]
        assert entry["reference_ps"] == pytest.approx(reported[group] + 10.0, abs=1e-3)
        assert entry["target_ps"] == pytest.approx(entry["reference_ps"] + 2.0, abs=1e-3)
        assert entry["before_ps"] == pytest.approx(section["groups"][last_round][group], abs=1e-3)
        assert entry["before_ps"] < entry["reference_ps"]
        assert entry["after_ps"] > entry["before_ps"] and entry["after_ps"] >= entry["target_ps"]
        assert entry["stuck"] is False
        assert entry["after_ps"] == pytest.approx(section["groups"]["recovered"][group], abs=1e-3)
    assert recovery["undone"] == 0


def test_recovered_figures_hold_in_a_fresh_session(raised, block, tmp_path):
    timed = group_slacks(raised["out"] / "result.odb", block["config"], tmp_path / "sta")
    for group, entry in raised["report"]["route"]["recovery"]["groups"].items():
        assert timed[group] == pytest.approx(entry["after_ps"], abs=0.01), group


def test_swaps_step_one_flavor_faster_and_reach_the_result(raised, input_facts, tmp_path):
    lines = swaps(raised["out"])
    assert lines
    masters = {name: item.master for name, item in input_facts.instances.items()}
    for name, master in lines:
        old_stem, old_suffix = stem_and_suffix(masters[name])
        new_stem, new_suffix = stem_and_suffix(master)
        assert new_stem == old_stem and old_suffix in ORDER, (name, masters[name], master)
        assert ORDER.index(new_suffix) == ORDER.index(old_suffix) + 1, (name, masters[name], master)
        masters[name] = master

    swapped = {name for name, _ in lines}
    in_netlist = netlist_masters(raised["out"] / "result.v")
    in_database = from_design_json(openroad.dump_design(raised["out"] / "result.odb", tmp_path / "result.json"))
    for name in swapped:
        assert in_netlist[name] == masters[name] and in_database.instances[name].master == masters[name], name

    report = raised["report"]
    assert report["changes"]["counts"]["swap_master"] == len(lines)
    assert sum(report["route"]["recovery"]["by_flavor"].values()) == len(lines)


def test_every_free_cell_of_the_worst_paths_changes_and_no_other(raised, input_facts):
    swapped = {name for name, _ in swaps(raised["out"])}
    assert FREE <= swapped
    assert swapped <= FREE | CLOCKED, swapped - FREE
    for name in swapped:
        instance = input_facts.instances[name]
        assert not sequential(instance.master), name
        assert not name.startswith("lulua_") and not instance.dont_touch and name not in KEPT, name
    assert not swapped & (set(EG_PATH) | {"out_inverter"})

    clocks = clock_network(input_facts, ["clk_core", "clk_eg", "scan_clk"])
    assert {"core_mux", "core_root", "core_gate", "eg_mux", "eg_root"} | CLOCKED <= clocks
    assert not FREE & clocks


def test_no_clock_network_cell_changes(raised, input_facts):
    clocks = clock_network(input_facts, ["clk_core", "clk_eg", "scan_clk"])
    swapped = {name for name, _ in swaps(raised["out"])}
    assert not swapped & clocks, swapped & clocks


def test_one_step_faster_reaches_each_target(raised, block, tmp_path):
    eco = raised["report"]["route"]["eco"]
    before_db = eco[max(name for name in eco if name.startswith("round"))]["odb"]
    masters = netlist_masters(raised["out"] / "result.v")
    stepped = {name: stem_and_suffix(masters[name])[0] + "_L" for name in FREE}
    timed = group_slacks(before_db, block["config"], tmp_path / "sta", stepped)
    for group in ("clk_core", "path delay"):
        assert timed[group] >= raised["report"]["route"]["recovery"]["groups"][group]["target_ps"], group


def test_each_cell_takes_only_the_next_faster_flavor(raised, input_facts):
    final = netlist_masters(raised["out"] / "result.v")
    for name in FREE:
        stem, suffix = stem_and_suffix(input_facts.instances[name].master)
        assert final[name] == stem + ORDER[ORDER.index(suffix) + 1], name


def test_recovery_changes_no_wire_and_moves_no_cell(raised, tmp_path):
    eco = raised["report"]["route"]["eco"]
    last_round = max(name for name in eco if name.startswith("round"))
    before_db = eco[last_round]["odb"]
    assert os.path.isfile(before_db), before_db

    before = from_design_json(openroad.dump_design(before_db, tmp_path / "before.json"))
    after = from_design_json(openroad.dump_design(raised["out"] / "result.odb", tmp_path / "after.json"))
    swapped = {name for name, _ in swaps(raised["out"])}
    assert all(stem_and_suffix(before.instances[name].master)[1] == "_R" for name in swapped)
    assert set(before.instances) == set(after.instances)
    for name, instance in before.instances.items():
        assert (after.instances[name].location, after.instances[name].orient) == (instance.location, instance.orient)

    wires = {}
    for label, db in (("before", before_db), ("after", raised["out"] / "result.odb")):
        routes = json.loads(openroad.dump_routes(db, tmp_path / f"{label}_routes.json").read_text())
        wires[label] = {net["name"]: (net["length"], net["segments"], net["vias"]) for net in routes["nets"]}
    assert wires["before"].keys() == wires["after"].keys()
    touched = {net for name in swapped for net in before.instances[name].pins.values() if net}
    assert touched and all(wires["before"][net][0] for net in touched)
    for net, wire in wires["before"].items():
        assert wires["after"][net] == wire, net


def test_change_list_replays_to_the_result(raised, block, tmp_path):
    out = tmp_path / "replayed"
    openroad.replay(block["routed"], raised["out"] / "changes.tcl", out / "result.odb", out / "result.v",
                    dont_touch_bracket=False)
    assert netlist_masters(out / "result.v") == netlist_masters(raised["out"] / "result.v")


def test_recovered_result_passes_the_chain_and_structure_checks(raised, block, tmp_path, capsys):
    base = tmp_path / "base"
    empty = tmp_path / "empty.tcl"
    empty.write_text(change_model.format_tcl(change_model.ChangeList("route")))
    openroad.replay(block["routed"], empty, base / "base.odb", base / "base.v", dont_touch_bracket=False)
    without_order = tmp_path / "without_order.toml"
    without_order.write_text(block["config"].read_text().replace('vt_order = ["_R", "_L", "_SL"]', ""))

    def check(*argv):
        capsys.readouterr()
        with pytest.MonkeyPatch.context() as patch:
            patch.chdir(ROOT)
            code = cli.main([str(item) for item in argv])
        return code, capsys.readouterr().out.splitlines()

    code, out = check("check", "--config", block["config"], "--netlist", raised["out"] / "result.v",
                      "--scandef", raised["out"] / "scan.def")
    assert code == 0, out

    # the two prefixed buffers that the block places on functional paths
    # fail the structure rule by construction, and nothing else may
    block_faults = {
        "lulua_eg_buf: drives e1/D, which is not a scan load",
        "lulua_path_buf: takes its input from path_nand1/Y, which is not a scan output",
        "lulua_path_buf: drives path_nor4/A, which is not a scan load",
    }
    code, out = check("check", "--structure", "--config", block["config"], "--netlist",
                      raised["out"] / "result.v", "--base", base / "base.v")
    assert code == 1 and set(out[:-1]) == block_faults, out

    code, out = check("check", "--structure", "--config", without_order, "--netlist",
                      raised["out"] / "result.v", "--base", base / "base.v")
    masters = {line.split(":")[0] for line in out[:-1] if line not in block_faults}
    assert code == 1 and masters == {name for name, _ in swaps(raised["out"])}, out


def test_group_whose_worst_path_holds_no_free_cell_is_stuck(raised):
    entry = raised["report"]["route"]["recovery"]["groups"]["clk_eg"]
    assert entry["before_ps"] < entry["reference_ps"]
    assert entry["target_ps"] == pytest.approx(entry["reference_ps"] + 2.0, abs=1e-3)
    assert entry["stuck"] is True and entry["after_ps"] == pytest.approx(entry["before_ps"], abs=1e-3)
    assert not {name for name, _ in swaps(raised["out"])} & set(EG_PATH)


def test_groups_at_or_above_the_reference_change_nothing(settled, raised, input_facts):
    recovery = settled["report"]["route"]["recovery"]
    for group, entry in recovery["groups"].items():
        assert entry["before_ps"] >= entry["reference_ps"], group
        assert entry.get("target_ps") is None and not entry.get("stuck"), group
        assert entry["after_ps"] == pytest.approx(entry["before_ps"], abs=1e-3), group
    assert recovery["groups"]["clk_eg"]["reference_ps"] == pytest.approx(
        settled["report"]["route"]["groups"]["no_edit"]["clk_eg"], abs=1e-3)
    assert not recovery["by_flavor"] and settled["report"]["changes"]["counts"]["swap_master"] == 0
    assert swaps(settled["out"]) == []

    # the hold string is the only change, as in the raised run
    kept = [line for line in (settled["out"] / "changes.tcl").read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    other = [line for line in (raised["out"] / "changes.tcl").read_text().splitlines()
             if line.strip() and not line.startswith("#") and "swapMaster" not in line]
    assert kept == other and any("lulua_route_hold" in line for line in kept)
    result = netlist_masters(settled["out"] / "result.v")
    for name, instance in input_facts.instances.items():
        if instance.pins:
            assert result[name] == instance.master, name


def test_order_without_a_faster_flavor_leaves_the_group_stuck(limited, input_facts):
    groups = limited["report"]["route"]["recovery"]["groups"]
    core = groups["clk_core"]
    assert core["stuck"] is True and core["before_ps"] < core["after_ps"] < core["target_ps"]
    assert groups["path delay"]["stuck"] is False
    assert groups["path delay"]["after_ps"] >= groups["path delay"]["target_ps"]

    final = netlist_masters(limited["out"] / "result.v")
    assert not [name for name, master in final.items() if master.endswith("_SL")]
    for name in FREE:
        stem, _ = stem_and_suffix(input_facts.instances[name].master)
        assert final[name] == stem + "_L", name


# bad input

def refused(capsys, out, *words):
    err = capsys.readouterr().err
    assert err.count("\n") == 1 and err.startswith("lulua-scan: error: "), err
    for word in words:
        assert word in err, err
    assert not (out / "result.odb").exists() and not (out / "result.v").exists()


def test_reference_with_no_edit_is_bad_input(block, no_edit, tmp_path, capsys):
    ref = reference(no_edit, tmp_path / "reference.json", {"clk_core": 10.0})
    out = tmp_path / "out"
    assert route("--config", block["config"], "--db", block["routed"], "--out", out, "--no-edit",
                 "--setup-reference", ref) == 2
    refused(capsys, out, "setup-reference")


def test_reference_with_facts_is_bad_input(block, no_edit, tmp_path, capsys):
    ref = reference(no_edit, tmp_path / "reference.json", {"clk_core": 10.0})
    out = tmp_path / "out"
    assert route("--config", block["config"], "--facts", no_edit["out"] / "design.json", "--scandef",
                 block["scandef"], "--out", out, "--setup-reference", ref) == 2
    refused(capsys, out, "setup-reference")


@pytest.mark.parametrize("order", [None, '["_R"]', '["_R", "_L", "_L"]', '["_R", "_R"]'],
                         ids=["missing", "one", "repeated", "same"])
def test_bad_vt_order_with_a_reference_is_bad_input(order, block, no_edit, tmp_path, capsys):
    line = 'vt_order = ["_R", "_L", "_SL"]'
    text = block["config"].read_text()
    assert line in text
    config = tmp_path / "config.toml"
    config.write_text(text.replace(line, "" if order is None else f"vt_order = {order}"))
    ref = reference(no_edit, tmp_path / "reference.json", {"clk_core": 10.0})
    out = tmp_path / "out"
    assert route("--config", config, "--db", block["routed"], "--scandef", block["scandef"], "--out", out,
                 "--setup-reference", ref) == 2
    refused(capsys, out, "vt_order")


def edited_report(raised, no_edit):
    return raised["report"]


def other_stage(raised, no_edit):
    report = copy.deepcopy(no_edit["report"])
    report["stage"] = "cts"
    return report


def without_groups(raised, no_edit):
    report = copy.deepcopy(no_edit["report"])
    del report["route"]["groups"]
    return report


def without_no_edit_groups(raised, no_edit):
    report = copy.deepcopy(no_edit["report"])
    del report["route"]["groups"]["no_edit"]
    return report


def with_empty_groups(raised, no_edit):
    report = copy.deepcopy(no_edit["report"])
    report["route"]["groups"]["no_edit"] = {}
    return report


@pytest.mark.parametrize("make", [edited_report, other_stage, without_groups, without_no_edit_groups,
                                  with_empty_groups, "text", "missing"],
                         ids=lambda make: make if isinstance(make, str) else make.__name__)
def test_report_that_is_not_a_no_edit_reference_is_bad_input(make, block, no_edit, raised, tmp_path, capsys):
    ref = tmp_path / "reference.json"
    if make == "text":
        ref.write_text(no_edit["out"].joinpath("report.txt").read_text())
    elif make != "missing":
        ref.write_text(json.dumps(make(raised, no_edit)))
    out = tmp_path / "out"
    assert route("--config", block["config"], "--db", block["routed"], "--scandef", block["scandef"], "--out", out,
                 "--setup-reference", ref) == 2
    refused(capsys, out, str(ref))


def test_reference_group_that_the_design_lacks_is_bad_input(block, no_edit, tmp_path, capsys):
    report = copy.deepcopy(no_edit["report"])
    report["route"]["groups"]["no_edit"]["clk_missing"] = 5.0
    ref = tmp_path / "reference.json"
    ref.write_text(json.dumps(report))
    out = tmp_path / "out"
    assert route("--config", block["config"], "--db", block["routed"], "--scandef", block["scandef"], "--out", out,
                 "--setup-reference", ref) == 2
    refused(capsys, out, "clk_missing")
